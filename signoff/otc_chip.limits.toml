# Hematite-OTC chip: the specification's limits, one flat level with its pad ring.
kind = "block"
kit = "ihp-sg13g2"

# The first plan put the chip at about 32,000 cells; the ceiling is twice that,
# since synthesis settings alone move the count by half.
cells = 64000

[limits]
# Static drop at most 2% of 1.2 V at 1.25 times the backprojection-phase power.
# Static drop is linear in current, so at the measured power it is 2.0 / 1.25 = 1.6%.
ir_drop_pct = 1.6

[power]
# The workload run prints both figures around the backprojection phase of a full-load frame.
from_ns = "bp_start_ns"
to_ns = "bp_end_ns"

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[timing]
# One core clock period bounds every crossing and asynchronous input.
max_delay_ns = 8.62

# Clocks, by mode. Setup uncertainty is 3% of each period, hold uncertainty 50 ps.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.62
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "afe_clk"
modes = ["func"]
period_ns = 34.48
uncertainty_ns = [0.05, 1.035]

[[timing.clock]]
name = "spi_sck"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# AFE samples on the west edge: ADC valid time plus flex, 65% of the AFE period.
[[timing.port]]
name = ["afe_data*", "afe_valid", "afe_first"]
modes = ["func"]
input_ns = [2.0, 22.4]
driver = "sg13g2_buf_4"
against = "pin"

# AFE control and emitter drive on the north edge, into 10 pF of panel flex.
[[timing.port]]
name = ["afe_conv", "afe_sync", "emit_*"]
modes = ["func"]
output_ns = [0.0, 22.4]
load_ff = 10000
against = "pin"

# SPI host port: 45% of the SPI period each way.
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func"]
input_pct = [0, 45]
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_pct = [0, 45]
load_ff = 10000
against = "pin"

# Interrupt level, read by the host asynchronously: it must leave its register within the cycle.
[[timing.port]]
name = ["irq"]
modes = ["func"]
output_ns = [0.0, 0.0]
load_ff = 10000
against = "pin"

# Scan shift at 25 MHz on the core clock pad.
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_pct = [0, 40]
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_pct = [0, 40]
load_ff = 10000
against = "pin"

# Every other port and mode: 40% of the related clock each way, a board driver and 10 pF.
# vsync and rst_n are asynchronous inputs, bounded by set_max_delay instead.
[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

# Contacts ready at most 3,000 + 180,000 / lanes core cycles after a frame's last sample.
[[goal]]
figure = "ready_margin_cycles"
value = "bench_ready_cycles - (3000 + 180000 / bench_lanes)"
max = 0

# Slot readout within its 10 us gap, 1,160 core cycles.
[[goal]]
figure = "bench_readout_cycles"
max = 1160

# Die outline for the RTL frozen at release 1.2: about 2,690 um square, the core sized
# for 52% utilization once placement has added repair buffers and scan
# (about 2.0 mm2 of cells and macros after placement in release 1.2).
[[goal]]
figure = "die_area_um2"
min = 7100000
max = 7400000
