# ============================================================================
# ternion_shift.sdc : scan shift and capture at 25 MHz
# ============================================================================

source [file join [file dirname [info script]] ternion_common.sdc]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set shift_period 40.0

create_clock -name clk -period $shift_period [get_ports clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# test_mode is held high, so every clock mux passes clk and every domain
# runs from it. scan_en stays free, so the shift paths and the capture paths
# between the functional domains are both timed.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Tester ports (clk)
# ----------------------------------------------------------------------------
set tester_inputs [get_ports {adc_data* adc_frame adc_pixel spi_mosi spi_cs_n scan_en}]
set tester_outputs [all_outputs]

set_input_delay  -clock clk -max 10.0 $tester_inputs
set_input_delay  -clock clk -min  0.0 $tester_inputs
set_output_delay -clock clk -max 10.0 $tester_outputs
set_output_delay -clock clk -min  0.0 $tester_outputs
