# otc_chip scan shift mode

# clocks
# In shift the clock muxes hand clk to the AFE and SPI domains, so clk is the only clock.
create_clock -name clk -period 40.0 [get_ports clk]

set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
# Shift holds both test controls high: the muxes select clk, the reset synchronizers are
# bypassed by the raw rst_n, every clock gate is open and every scan flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# scan chains, 40% of the shift period
set_input_delay -clock clk -max 16.0 [get_ports {scan_in[*]}]
set_input_delay -clock clk -min 0.0 [get_ports {scan_in[*]}]
set_output_delay -clock clk -max 16.0 [get_ports {scan_out[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {scan_out[*]}]

# functional ports, 40% of the shift period
set inputs [get_ports {afe_data[*] afe_valid afe_first}]
set outputs [get_ports {afe_conv afe_sync emit_slot[*] emit_tone[*] spi_miso irq}]
set_input_delay -clock clk -max 16.0 $inputs
set_input_delay -clock clk -min 0.0 $inputs
# The tester drives spi_mosi as a mode-0 host does, from the falling edge of the clock that the SPI
# domain runs on. A hold check against the rising edge would put delay cells on the input, where
# they cost the functional setup time that a mode-0 host leaves.
set_input_delay -clock clk -clock_fall -max 16.0 [get_ports spi_mosi]
set_input_delay -clock clk -clock_fall -min 0.0 [get_ports spi_mosi]
set_output_delay -clock clk -max 16.0 $outputs
set_output_delay -clock clk -min 0.0 $outputs

# asynchronous inputs
# rst_n, vsync and spi_cs_n stay asynchronous in shift and each enters a two-stage synchronizer,
# so we bound their delay to one core period and drop the hold and removal checks. The timer
# starts such a path only at an input delay, so the pads get one of zero on clk.
set async_inputs [get_ports {rst_n vsync spi_cs_n}]
set_input_delay -clock clk 0.0 $async_inputs
set_max_delay 8.62 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs
