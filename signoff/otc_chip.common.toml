# The part of the sign-off configuration that both top files share: the layout, files, modes, corners,
# macros, crossings and scan. Read through signoff/otc_chip.toml (every run, the release) and
# signoff/otc_chip_extra_drc.toml (the kit's extra DRC rules on their own); it is not run by itself.

# $layout, the layout under judgement, is set by each top file; early runs name a placed database
# instead.
[files]
synth = "build/otc_chip/synth.v"
odb = "build/otc_chip/$layout.odb"
gds = "build/otc_chip/$layout.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# The pad ring's own Liberty, at each corner of the cells
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# SRAMs
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The platform's copy of this Liberty limits DOUT to 6.4e-14 pF; the kit's own copy, otherwise
# equal, states 0.064 pF, the end of its delay tables.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Output pads drive 10 pF of flex and board, which their delay tables cover (to 10 to 30 pF) and
# their Liberty load limits (0.7 to 2.6 pF) do not.
[[timing.macro_pin]]
name = ["u_pad_afe_sync/pad", "u_pad_afe_conv/pad", "u_pad_emit_*/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_scan_out_*/pad"]
reason = "the pads drive the specified 10 pF board load, inside their delay tables"

# Crossings. Registers go by their instance names in the netlist: the Gray pointer registers
# take the name of the synchronizer input that they drive.

# crossings, AFE and core
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.g_write_gray_sync[*].u_sync.d_reg", "u_fifo.g_read_gray_sync[*].u_sync.d_reg"]
reason = "Gray pointers of the sample FIFO, one two-stage synchronizer a bit"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.words[*]_reg"]
reason = "FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_seq.frame_run_reg"]
reason = "frame run level into the AFE domain"

[[crossing]]
scheme = "qualified"
from = ["u_seq.frame_bins[*]_reg"]
reason = "held frame tone bins, loaded by the AFE domain only after the synchronized frame run rises"

[[crossing]]
scheme = "synchroniser"
from = ["u_afe.afe_busy_reg", "u_afe.afe_error_reg"]
reason = "AFE busy and error levels into the core domain"

# crossings, SPI and core
[[crossing]]
scheme = "synchroniser"
from = ["u_spi.request_reg"]
reason = "SPI request toggle into the core domain"

[[crossing]]
scheme = "qualified"
from = ["u_spi.write_reg", "u_spi.address[*]_reg", "u_spi.wdata[*]_reg"]
reason = "SPI command, address and data, held from before the request toggle until the next one"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.spi_answer_reg"]
reason = "answer toggle into the SPI domain"

[[crossing]]
scheme = "qualified"
from = ["u_regs.spi_rdata[*]_reg"]
reason = "read data held from before the answer toggle until the next request"

# resets
[[crossing]]
scheme = "other"
from = ["rst_n", "spi_cs_n"]
to = ["u_spi.*"]
modes = ["func"]
reason = "the SPI frame logic is reset asynchronously while rst_n is low or spi_cs_n is high, and released while SCK is idle, so the first SCK edge of a frame comes long after the release"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "chip reset, asserted asynchronously and released through a reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift the raw reset bypasses every reset synchronizer and is held inactive by the tester"

[[crossing]]
scheme = "reset"
from = ["u_regs.soft_afe_reg", "u_regs.soft_units_reg"]
reason = "soft resets of the AFE domain and the FIFO, released through their reset synchronizers"

# asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n", "vsync"]
reason = "outside pins, each through a two-stage synchronizer into the core domain"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains, lockup latches and the gated scan outputs are added by the flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold the shift data half a cycle where a chain passes from one clock domain to another"
