// ============================================================================
// pin_ratings_pkg.sv : pin timing ratings of the interface specification
// ============================================================================

package pin_ratings;

  // --------------------------------------------------------------------------
  // Core clock and test mode (sections 1 and 11)
  // --------------------------------------------------------------------------

  localparam real CLK_PERIOD_MIN_NS    = 7.6923;
  localparam real TEST_PERIOD_NS       = 40.0;
  localparam real TEST_INPUT_MIN_NS    = 0.0;
  localparam real TEST_INPUT_MAX_NS    = 10.0;
  localparam real TEST_OUTPUT_SETUP_NS = 10.0;
  localparam real TEST_OUTPUT_HOLD_NS  = 0.0;

  // --------------------------------------------------------------------------
  // ADC bus (section 2.1)
  // --------------------------------------------------------------------------

  localparam real ADC_PERIOD_NS    = 20.0;
  localparam real ADC_DELAY_MIN_NS = 0.8;
  localparam real ADC_DELAY_MAX_NS = 4.0;

  // --------------------------------------------------------------------------
  // Output bus (section 3.3)
  // --------------------------------------------------------------------------

  localparam real HOST_SETUP_NS = 7.7;
  localparam real HOST_HOLD_NS  = 1.0;

  // --------------------------------------------------------------------------
  // SPI target (sections 4.4 and 9.2)
  // --------------------------------------------------------------------------

  localparam real SPI_PERIOD_NS     = 50.0;
  localparam real SPI_INPUT_MAX_NS  = 20.0;
  localparam real SPI_OUTPUT_MAX_NS = 25.0;
  localparam real SPI_CS_LEAD_NS    = 25.0;
  localparam real SPI_CS_LAG_NS     = 25.0;
  localparam real SPI_CS_HIGH_NS    = 50.0;
  localparam int  SPI_ARM_CYCLES    = 6;

  // --------------------------------------------------------------------------
  // Resets (section 9.2)
  // --------------------------------------------------------------------------

  localparam real RESET_MIN_NS = 100.0;

  // The simulator rounds times to its precision, so times at the pins are
  // compared to within 1 ps.
  localparam real RATING_TOLERANCE_NS = 0.001;

endpackage
