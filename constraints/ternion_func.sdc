# ============================================================================
# ternion_func.sdc : functional mode, every clock at speed
# ============================================================================

source [file join [file dirname [info script]] ternion_common.sdc]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk     -period $core_period [get_ports clk]
create_clock -name adc_clk -period 20.0         [get_ports adc_clk]
create_clock -name spi_sck -period 50.0         [get_ports spi_sck]

# The divided clock is defined at the output of its clock mux, behind the
# divider flop, because a clock on the flop's own output stops the tree builder.
set half_mux [ternion_leaf u_mux_half.u_cell]
create_generated_clock -name clk_half -source [get_ports clk] -divide_by 2 \
    [get_pins -of_objects $half_mux -filter "direction == output"]

# out_clk_q loads ~div_q on the falling edge of clk, so the forwarded clock
# rises 1.5 core periods after each clk_half edge that changes the bytes.
create_generated_clock -name out_clk -source [get_ports clk] -edges {4 6 8} \
    [get_ports out_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Both test inputs are held low, so the clock muxes pass the functional
# clocks, the divider drives clk_half and the reset synchronizers are used.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# ADC bus (adc_clk, both edges)
# ----------------------------------------------------------------------------
# Every port sits behind a pad and is timed against its clock at the clock's
# own pin, so the delays below name the clock alone.
set adc_inputs [get_ports {adc_data* adc_frame adc_pixel}]

set_input_delay -clock adc_clk             -max 4.0           $adc_inputs
set_input_delay -clock adc_clk             -min 0.8           $adc_inputs
set_input_delay -clock adc_clk -clock_fall -max 4.0 -add_delay $adc_inputs
set_input_delay -clock adc_clk -clock_fall -min 0.8 -add_delay $adc_inputs

# ----------------------------------------------------------------------------
# Output bus (out_clk)
# ----------------------------------------------------------------------------
set output_bus [get_ports {out_data* out_valid}]

set_output_delay -clock out_clk -max  7.7 $output_bus
set_output_delay -clock out_clk -min -1.0 $output_bus

# ----------------------------------------------------------------------------
# SPI target (spi_sck)
# ----------------------------------------------------------------------------
set spi_inputs [get_ports {spi_mosi spi_cs_n}]

set_input_delay  -clock spi_sck -max 20.0 $spi_inputs
set_input_delay  -clock spi_sck -min  0.0 $spi_inputs
set_output_delay -clock spi_sck -max 25.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min  0.0 [get_ports spi_miso]

# ----------------------------------------------------------------------------
# Status outputs (clk)
# ----------------------------------------------------------------------------
set status_outputs [get_ports {irq bist_done bist_fail}]

set_output_delay -clock clk -max 1.0 $status_outputs
set_output_delay -clock clk -min 0.0 $status_outputs

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# adc_clk and spi_sck have no phase relation to clk. Every path between them
# ends in a synchronizer or in data that a synchronized pointer or toggle
# qualifies, so each is bounded to one core period and its hold is not timed.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk]     -to [get_clocks adc_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk]     -to [get_clocks spi_sck]
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]     -to [get_clocks adc_clk]
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]     -to [get_clocks spi_sck]
