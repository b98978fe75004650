# otc_chip functional mode

# clocks
create_clock -name clk -period 8.62 [get_ports clk]
create_clock -name afe_clk -period 34.48 [get_ports afe_clk]
create_clock -name spi_sck -period 50.0 [get_ports spi_sck]

set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -setup 1.035 [get_clocks afe_clk]
set_clock_uncertainty -setup 1.5 [get_clocks spi_sck]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
# Functional use holds both test controls low, so the clock muxes pass the pad clocks,
# the reset synchronizers are in circuit and every clock gate follows its own enable.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# AFE, afe_clk
set afe_inputs [get_ports {afe_data[*] afe_valid afe_first}]
set afe_outputs [get_ports {afe_conv afe_sync emit_slot[*] emit_tone[*]}]
set_input_delay -clock afe_clk -max 22.4 $afe_inputs
set_input_delay -clock afe_clk -min 2.0 $afe_inputs
set_output_delay -clock afe_clk -max 22.4 $afe_outputs
set_output_delay -clock afe_clk -min 0.0 $afe_outputs

# SPI host, spi_sck
# Mode 0: the host launches each MOSI bit on the falling edge of spi_sck and the chip samples it
# on the next rising edge, so the input budget of 45% of the period counts from the falling edge.
set_input_delay -clock spi_sck -clock_fall -max 22.5 [get_ports spi_mosi]
set_input_delay -clock spi_sck -clock_fall -min 0.0 [get_ports spi_mosi]
set_output_delay -clock spi_sck -max 22.5 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# interrupt and scan ports, clk
set_output_delay -clock clk -max 0.0 [get_ports irq]
set_output_delay -clock clk -min 0.0 [get_ports irq]
set_input_delay -clock clk -max 3.448 [get_ports {scan_in[*]}]
set_input_delay -clock clk -min 0.0 [get_ports {scan_in[*]}]
set_output_delay -clock clk -max 3.448 [get_ports {scan_out[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {scan_out[*]}]

# asynchronous inputs
# rst_n, vsync and spi_cs_n are asynchronous to every clock that samples them: each enters a
# two-stage synchronizer, and rst_n and spi_cs_n also reset flops asynchronously. So we bound
# their delay to one core period and drop the hold and removal checks. spi_cs_n has no SPI input
# budget here, since it is never sampled on spi_sck. The timer starts such a path only at an input
# delay, so the pads get one of zero on clk.
set async_inputs [get_ports {rst_n vsync spi_cs_n}]
set_input_delay -clock clk 0.0 $async_inputs
set_max_delay 8.62 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# crossings between afe_clk and clk
# Samples cross in the Gray-pointer FIFO and the AFE controls through two-stage synchronizers,
# so each path is bounded to one core period and its hold check is meaningless.
set_max_delay 8.62 -ignore_clock_latency -from [get_clocks afe_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks afe_clk] -to [get_clocks clk]
# The frame run level and the held tone bins cross into the AFE domain behind a synchronizer,
# so the bound is one core period and hold does not apply.
set_max_delay 8.62 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks afe_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks afe_clk]

# crossings between spi_sck and clk
# SPI commands cross as a toggle with held address and data, so each path is bounded to one
# core period and its hold check is meaningless.
set_max_delay 8.62 -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk]
# The answer toggle and its held read data cross back through a synchronizer on spi_sck,
# so the bound is one core period and hold does not apply.
set_max_delay 8.62 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sck]
