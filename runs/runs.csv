run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
first-synthesis,2026-12-21,86330cb,1_synth,,,,,,,"34,747 cells at four lanes and 31,324 at two; LANES set to 2"
skip-io-placement,2026-12-21,db51bee,3_3_place,-15.958,-436.380,,,,,four lanes; global placement with -skip_io had no timing-driven or routability mode; clk group -3.914 ns
timing-driven-placement,2026-12-21,db51bee,3_3_place,-15.338,-15.338,-0.517,,,664090,four lanes; clk group +0.14 ns; the only miss is spi_cs_n into clk under the SPI input delay
spi-frame-select,2026-12-21,5be5ddb,3_3_place,0.000,0.000,-0.512,0,,670033,four lanes; spi_cs_n as an asynchronous input; func +1.029 ns; shift +0.353 ns
placement-two-lanes,2026-12-21,81b402c,3_3_place,0.000,0.000,-0.524,0,,628887,two lanes; func +1.107 ns; shift +1.436 ns; utilization 52.3%; centre straps rebuilt
power-after-cts,2026-12-21,66c8e5a,4_1_cts,,,,,,,"idle cells 29.5% of full load (limit 15%), partial 35.4% (35%), drop VDD 1.51 mV VSS 1.69 mV"
clock-tree,2026-12-21,8bbdc3d,4_1_cts,0.000,0.000,0.040,,,730162,"func at both corners: setup +0.047 ns slow, hold +0.040 ns fast; clk latency 2.05 to 4.59 ns slow; 1,419 hold buffers; shift not yet repaired (hold -2.469 ns slow)"
first-route,2026-12-21,8bbdc3d,5_2_route,0.026,0.000,-0.039,0,0,736057,"global-route parasitics after repair, antennas and fill; shift repaired in a session of its own (107 endpoints, 197 buffers); DRT 13 min to 0 violations; two antenna rounds (39 diodes) to 0"
first-signoff,2026-12-21,d720159,6_final,-1.672,-12.255,-0.026,0,0,736057,"sign-off extraction: func slow -1.672 ns on 25 endpoints of long u_regs nets, 150 slew and 22 cap misses; hold -0.026 ns fast on 1 endpoint; shift slow +0.674 ns; one VDD-VSS short in a grid pad join; lvs 25 of 26"
clock-tree-study,2026-12-21,f964a25,4_1_cts,0.454,0.000,0.045,,,,"own ungated tree and smaller buffers: clk arrivals 1.69 to 3.49 ns slow, idle cells 19.5% of full load (was 29.5%), partial 28.3%; placement parasitics"
first-eco,2026-12-21,835dbf2,7_eco,-0.487,-1.340,0.050,0,0,,"func slow -1.672 to -0.487 ns and hold fixed, but shift recovery -0.597 ns on rst_n and 58/15/10 slew pins; not the layout of record"
wire-estimates,2026-12-21,5e5249d,5_2_route,0.001,0.000,-0.010,0,0,,"old RTL and grid, wire capacitance scaled to the extraction: sign-off timing setup +0.001 ns, hold -0.010 ns (3), 14 slew and 18 cap pins, 93 clock pins over 150 ps; an ECO round dropped (setup -0.083 ns after it)"
register-gating,2026-12-21,172898c,4_2_shift,0.033,0.000,0.050,,,,"idle cells 10.9% of full load (was 19.5%), partial 23.9% (was 28.3%); placement parasitics; irq output -0.078 ns at the tree stage"
clean-signoff,2026-12-21,5e5249d,6_final,0.131,0.000,-0.062,0,1112,697709,"make signoff on a clean checkout: SIGNOFF FAIL, 22 passed; hold -0.062 ns fast on 6 scan hops; 32 slew and 8 cap pins; port skew 1.033 ns; 7 clock pins over 150 ps; drc only 1,112 fill-space markers (fixed after in 05ba2c8); lvs clean; own checks in the run record"
hold-eco,2026-12-21,03a93ed,6_3_eco,0.131,0.000,0.019,,0,,"hold round on the extraction, on run clean-signoff's 6_2_eco: 26 buffers; hold fast -0.062 -> +0.019, typical -0.042 -> +0.046, slow -0.011 -> +0.103 in both modes; setup unchanged"
ungated-tree,2026-12-21,51df145,5_1_grt,0.259,0.000,0.008,0,,,"trial layout at global route: ungated tree at the root plus a far trunk on a chain, leaf buffers beside their flops, repair margins 45/40; the east control region failed (RSZ-2008 in timing-driven placement, -5.419 ns without it)"
closure-signoff,2026-12-21,cf9042f,6_final,0.580,0.000,-0.203,0,0,715654,"make signoff on a clean checkout: SIGNOFF FAIL, 25 passed; shift hold -0.203 ns on scan_in[0] into u_fifo.words[147]_reg/SCD (fix fd328e6); port skew of clk 1.231 ns (fix 40436d5); drc, lvs and electrical pass; idle 14.2%, partial 26.2%; own checks pass"
port-registers,2026-12-22,7e6cd56,6_final,0.200,0.000,0.008,0,,,"trial from 668ce97 global placement: port skew of clk 0.342/0.217/0.131 ns (was 1.980), shift 0.599 of 1.2; hold met in every scene; clock-pin slew 158.15 ps on u_regs.path_men[2]_reg (fix b46e79b); signoff --only clocks,slack,electrical"
final-signoff,2026-12-22,8cec384,6_final,0.132,0.000,0.021,0,0,718062,"flow of 8cec384 from a clean clone (started on b46e79b, stopped in the hold round by DPL-0036, resumed from the tree stage) and the full sign-off run: SIGNOFF FAIL, 26 passed; clock-pin slew 152.87 ps typ on 4 pins (fix e58057b passed a --only run); port skew 0.359 ns, hold met in both modes; idle 13.9%"
release-signoff,2026-12-22,f483b00,6_final,0.127,0.000,0.021,0,0,718105,"make signoff on a clean clone (clock-pin slew fix e58057b in): SIGNOFF OPEN, 28 passed, open only on the routing tool row; clock-pin slew 116.43 ps; own checks pass; signoff --release on the same build: SIGNOFF FAIL, 29 passed, failed routing (the tool row)"
first-synthesis-1-1,2026-12-22,99f0ef6,5_1_grt,0.026,0.000,-0.098,0,,776897,"1.1 RTL: 39,211 cells at first synthesis (plan about 38,500; 1.0 31,324); placement 56.47%, +0.622 ns ideal; global route after repair +0.026 ns (sino_sum adder), hold -0.098 ns fast left to the ECO round; stopped in detailed routing"
release-1-1-signoff,2026-12-23,d36954b,6_final,0.329,0.000,0.003,0,,861766,"make signoff on a clean clone of 6a140d5, resumed at d36954b from the ECO hold round; electrical failed (fanout 16 on one clock buffer, 4 pins over slew; fix b205180), routing open on the tool row; idle 15.5% (limit 15%); partial 27.2%; utilization 58.87%"
eco-trial-1-1,2026-12-23,b205180,6_3_eco,0.329,0.000,0.019,0,,,"hold round of b205180 on the 6_2_eco database of release-1-1-signoff in a scratch build; signoff --only electrical,slack,clocks: 19/19, 42/42, 16/16"
tree-idle-trials-1-1,2026-12-23,762d671,4_1_cts,0.097,0.000,0.092,,,,"ungated tree buffer sizes on release-1-1-signoff's placement, idle cells at the tree stage with placement parasitics: old tree 1.169 mW; buf_4 branches, chain and every clock repair buffer 1.047 mW but 10 clock pins over 0.19 ns; ungated repair buffers only 1.015 mW (11510d9); AFE mux path at the old sizes 1.096 mW (762d671, figures in this row); SPI mux path too 1.112 mW (0c30c82)"
release-1-1-first-attempt,2026-12-23,11510d9,6_final,0.006,0.000,-0.389,0,0,,"make signoff on a clean clone; ECO hold round left -0.485 ns shift hold at u_afe.sample_data[0]_reg/SCD (AFE clock mux path slower); stopped after the GDS; signoff --only drc with the kit's extra rules passed 3 of 3 in 5,487 s (851 Pad.fR markers noted, not counted); density deck 0 markers"
release-1-1,2026-12-23,c9e7d16,6_final,0.236,0.000,0.020,0,0,860610,"make signoff on a clean clone of 762d671, fast-forwarded to c9e7d16 (sign-off configuration only) before the sign-off command; clocks failed (SPI port register 1.628 ns from the port mean in shift against 1.2; fix 0c30c82), routing open on the tool row, electrical 19/19, slack 42/42, drc 3/3, lvs 26/26; idle 15.1% (limit 15%); partial 27.0%; utilization 58.83%; CI passed on 11510d9 and 4b8aae9"
release-1-1b,2026-12-23,cb40db3,6_final,,,,0,0,860390,"make signoff on a clean clone; SIGNOFF FAIL on clocks alone (u_spi.wdata[31]_reg 1.381 ns from the port mean in shift against 1.2), routing open on its tool row; own checks: idle 15.3% (1.456 of 9.537 mW, missed), partial 27.1%, IR and EM pass; stopped at the clock check; no release run"
spi-gate-buffers,2026-12-23,e044145,4_2_shift,1.033,0.000,0.016,,,,"trial: sg13g2_buf_8 beside the two register gates of the SPI clock mux's tree; tree stage on release-1-1b's placement moved u_spi.wdata[31]_reg's clock from 4.076 to 3.934 ns (placement parasitics, shift slow); full run stopped at global route once release-1-1c passed clocks; reverted in 167608b"
release-1-1c,2026-12-23,29d172d,6_final,0.159,0.000,0.020,0,0,861787,"make signoff on a clean clone: SIGNOFF OPEN, open only on routing's tool row; --release: SIGNOFF FAIL on that row alone (29 passed, record 22 of 22); ungated clock tree on twice the minimum spacing: its wire 1,954 -> 1,266 fF, idle 14.2% (1.351 of 9.493 mW), partial 26.5%, clocks 16 of 16; all own checks pass; worst functional path +0.500 ns"
region-trial-1-2,2026-12-23,ab6bf50,5_1_grt,-0.091,-0.106,0.025,0,,,"first run of the ungated-sink region: the tree builder drew 20 held register gates back west and the repair hung 39 repeaters on their ungated wires; idle cells at global route 2.028 mW against 1.486 for release-1-1c (global-route parasitics, release 1.1 idle activity); stopped in detailed routing; fix 2a55af5"
extra-drc-1-1,2026-12-23,b6dd953,6_final,,,,,0,,"signoff/otc_chip_extra_drc.toml --only drc -j 4 on release 1.1 layout (build of release-1-1c, GDS sha256 7db8fc6c...): PASS drc 3 of 3 in 5,472 s, 0 markers, 851 Pad.fR markers of the pad ring noted and not counted"
compact-region-trial,2026-12-23,f88f707,5_1_grt,-0.115,-0.539,0.015,0,,,"region cut to x 2040-2241, y 960-1260 um (local edit, not committed) on release-1-2 synthesis: idle cells at global route 1.369 mW against 1.421 for release-1-2 and 1.486 for release-1-1c (global-route parasitics, release 1.1 idle activity); 17 near leaves instead of 21; setup worse"
release-1-2,2026-12-23,2a55af5,6_final,0.203,0.000,0.021,0,0,869633,"make signoff on a clean clone: SIGNOFF OPEN, open only on routing tool row; ungated sinks in the east region: idle 13.7% (1.311 of 9.582 mW, copy of power-check on the build), goal 13.0% missed; partial 26.2%; clocks 16/16, slack 42/42; own checks after power-check and the release run not made in the session"
extra-drc-1-2,2026-12-23,2a55af5,6_final,,,,,0,,"signoff/otc_chip_extra_drc.toml --only drc -j 4 on release-1-2 layout (GDS sha256 538322a3...): PASS drc 3 of 3 in 6,218 s, 0 markers, beside the sign-off run"
release-1-2b,2026-12-24,9fca972,6_final,0.142,0.000,0.022,0,0,868198,"make signoff on a clean clone, release commit of 1.2: SIGNOFF OPEN, open only on routing tool row; FIFO read side and clock muxes' test gates in the east region, test clocks gated by test_mode: idle 12.3% (1.135 of 9.202 mW), goal 13.0% met; partial 25.4%; port skew 0.463 ns in shift; ungated tree wire 520 fF; 1.199 mW idle at global route; OWN CHECKS PASS"
extra-drc-1-2b,2026-12-24,9fca972,6_final,,,,,0,,"signoff/otc_chip_extra_drc.toml --only drc -j 4 on release-1-2b layout (GDS sha256 fe410d60...): PASS drc 3 of 3 (863 rules) in 2,965 s, 0 markers, beside the sign-off run"
extra-drc-1-2b-alone,2026-12-24,9fca972,6_final,,,,,0,,"signoff/otc_chip_extra_drc.toml --only drc -j 4 on release-1-2b layout (GDS sha256 fe410d60...), alone on the machine: PASS drc 3 of 3 (863 rules) in 2,630 s, 0 markers"
eco-router-trial,2026-12-24,b0630a0,6_final_eco,,,,,0,,"ECO by incremental global and detailed route on a fresh release 1.2 build: 0 violations, but six nets rerouted (test_mode net in full, two ungated clock tree nets, sino_rdata[5]) on Metal1 to Metal5; replaced by a drawn edit (via cut and Metal1 strap): three nets, frozen 17 of 17 with Via2 to TopMetal2 held"
spi-sck-idle,2026-12-24,dea08ef,6_final,,,,,,,"make power-check on a fresh release 1.2 build: the spi_sck pad and its five repeaters took the clock's 20 MHz in every window (18.5 uW in idle); with the spi_sck clock deleted in power_phases.tcl idle 1.135 to 1.117 mW (12.3% to 12.2%), partial 25.4% to 25.3%"
release-1-2-1,2026-12-24,8e4353a,6_final_eco,0.142,0.000,0.022,0,0,868198,"make signoff on a clean clone, release commit of 1.2.1: metal-only ECO on release 1.2's final database (two Via1 cuts, two Metal1 straps, 3 nets); SIGNOFF OPEN, open only on routing tool row; release run SIGNOFF FAIL on routing alone, 30 passed, record 22 of 22; frozen 17 of 17, cells added/removed/resized/moved 0, nets rerouted 3; netlist diff 2 connections; masks changed Metal1 Via1 Metal2, front end identical; every release 1.2 figure held; OWN CHECKS PASS"
extra-drc-1-2-1,2026-12-24,8e4353a,6_final_eco,,,,,0,,"make extra-drc on release-1-2-1's ECO GDS (sha256 9ef3d19b...): PASS drc 3 of 3 (863 rules) in 3,733 s, 0 markers, beside the sign-off run, own checks and release run"
em-1-1-rebuild,2026-12-24,29d172d,6_final,,,,,,,"release 1.1 rebuilt (make finish, 8 threads) with signoff --only parasitics,power,ir and make em-check: VSS 13.8% wire and 14.7% pin as in release-1-1c; on release 1.2's worst strip (y 1357.02, x 1600-1700) 74.5 uW against 211.6 uW and 11.7% against 24.7%: the recon tree buffers that cross the sino channel sit with their parents in a 75 um span between via stacks in 1.2; the unit gate did not move"
outline-trial-2-0,2026-12-24,5b45acf,3_3_place,-0.060,-0.060,,0,,784779,"release 2.0 outline: core 1963.68 x 1965.60 on a 2,686 um die (synthesis cells x 1.278 plus macros over 0.52); first try stopped in macros (u_path2 to u_path0 179.94 um after snapping), second placed at 51.96% (release 1.2: 56.64%); global route before repair -0.123 ns (1.2: -2.335), after repair +0.043 / hold +0.119; Metal2/Metal3 mean 30.8/28.1% (1.2: 33.3/30.0%); stitch 160 gates joined, 2 kept on test_mode"
hold-round-2-0,2026-12-24,6481326,6_final,0.066,0.000,0.018,0,0,867691,"first full layout on the 2.0 outline: hold round dropped (func_slow setup -0.016 after routing its 50 buffers), sign-off FAIL on slack (hold -0.238 shift, removal -0.184) and fanout 16 on clkbuf_0__12848_; with -setup_margin 0.1 in the hold repair the round is kept (49 buffers): slack 42 of 42, electrical 19 of 19, clocks 16 of 16, setup +0.066, hold +0.018"
release-2-0,2026-12-24,5aca749,6_final,0.066,0.000,0.018,0,0,867691,"make signoff on a clean clone of the release 2.0 commit, 8 threads: SIGNOFF OPEN; release run SIGNOFF FAIL on routing alone (29 passed, record 22 of 22); make signoff, open only on the routing tool row (28 passed), OWN CHECKS PASS; die 2,686 um (7,214,596 um2), utilization 51.96% placed and 54.10% final; hold +0.018, port skew 0.313 func / 0.509 shift; idle 12.0%, partial 25.2%; IR 1.79/1.71 mV; EM 17.5/18.7%; mutants 29 of 30 (16 survives), control 20 of 20; test-enable check 2 test gates on test_mode"
extra-drc-2-0,2026-12-24,5aca749,6_final,,,,,0,,"make extra-drc on release-2-0's GDS (sha256 ebee1325...): PASS drc 3 of 3 (863 rules) in 2,620 s, 0 markers, beside the sign-off run and the release run"
release-2-0-1,2026-12-24,fc95ad4,6_final,0.066,0.000,0.018,0,0,867691,"make signoff on a clean clone of the release 2.0.1 commit (testbench power-up and four runs from random values; RTL and flow of 2.0), 8 threads, 130 min: SIGNOFF OPEN on the routing tool row alone (28 passed), OWN CHECKS PASS with random-init 273 of 273; release run SIGNOFF FAIL on routing alone (29 passed, record 22 of 22); every database and flow report has release-2-0's sha256, GDS sha256 3b560556... against ebee1325... (same elements; dates and fill order, make gds-compare); gatesim 24 of 24, mutants 29 of 30, control 20 of 20"
extra-drc-2-0-1,2026-12-24,fc95ad4,6_final,,,,,0,,"kit's extra DRC rules on release-2-0-1's GDS beside its sign-off run (signoff_extra_drc, 4 threads): PASS drc 3 of 3 (863 rules) in 3,421 s, 0 markers"
trial-mosi-2-1,2026-12-25,e4b5c2a,4_2_shift,,,,,,,"release 2.0.1's RTL with spi_mosi from the falling spi_sck edge in func.sdc alone, stopped after the tree stage: MOSI setup -2.058 ns at the slow corner through four dlygate4sd3 (2.62 ns), which the shift mode's rising-edge hold check (+0.080 ns at fast) had put there; shift.sdc then also times spi_mosi from the falling clk edge"
first-layout-2-1,2026-12-25,8be0173,6_final,0.196,0.000,0.005,0,0,870988,"first layout of the repaired RTL (bench without the four new tests), make signoff, 8 threads: SIGNOFF OPEN on the routing tool row alone (28 passed), OWN CHECKS PASS; control mutant 105 (test_rst_n inverted in u_units_rst's flop reset) survived, control 19 of 20; MOSI setup +0.702 ns with no delay cell; hand-off func SDC +0.196/+0.124 ns, flow func.sdc outside the flow -1.075/-0.413 ns; same 6_final.odb sha256 as release-2-1"
candidate-2-1,2026-12-25,2eb2dbe,6_final,0.196,0.000,0.005,0,0,870988,"make signoff on a clean clone of 47c3918 (8 threads, 144 min beside other runs): SIGNOFF OPEN on the routing tool row alone (28 passed), OWN CHECKS PASS; --record run at 31e86dc SIGNOFF OPEN, mutants 29 of 30 and control 20 of 20; random-init 273 of 273; release run at 2eb2dbe SIGNOFF FAIL on routing alone (29 passed, record 22 of 22); MOSI +0.702 ns; not the release: CI's floorplan check found 2 of 115 ungated sinks under the east region's bottom edge after legalization (fixed in the flow at 74f9d71)"
extra-drc-candidate-2-1,2026-12-25,47c3918,6_final,,,,,0,,"kit's extra DRC rules on candidate-2-1's GDS beside its sign-off runs (4 threads): PASS drc 3 of 3 (863 rules) in 3,552 s, 0 markers"
release-2-1,2026-12-25,f364ebc,6_final,0.156,0.000,0.020,0,0,870792,"make signoff on a clean clone of 74f9d71 (the placement step takes back the ungated sinks that legalization leaves outside the east region), 8 threads, 151 min: SIGNOFF OPEN on the routing tool row alone (28 passed), OWN CHECKS PASS (random-init 273 of 273, MOSI setup +0.641 ns, hand-off SDC propagated in both modes); floorplan check 115 of 115 sinks in the region; release run at f364ebc SIGNOFF FAIL on routing alone (29 passed, record 22 of 22); gatesim 24 of 24, mutants 29 of 30, control 20 of 20"
extra-drc-2-1,2026-12-25,74f9d71,6_final,,,,,0,,"kit's extra DRC rules on release-2-1's GDS beside its sign-off runs (4 threads): PASS drc 3 of 3 (863 rules) in 3,488 s, 0 markers"
tm2-space-2-1,2026-12-26,7f72173,6_final,,,,,2,,"release 2.1's flow rebuilt from 7f72173 (8 threads): make tm2-space-check (TM2.bR as the rule text gives it) 2 markers, the ring gaps at (1343.04, 342.60) and (1343.04, 2341.20); the kit's tables topmetal2, mim and npnsubstratetie 0 markers"
release-2-2,2026-12-26,b2d15ad,6_final,0.179,0.000,0.022,0,0,870878,"make signoff on a clean clone of 930a6ed (ring lines 5 um apart), 8 threads, 138 min: SIGNOFF OPEN on the routing tool row alone (28 passed); OWN CHECKS FAIL on ir-check alone (matplotlib not installed), ir-check passed on rerun (VDD 1.89, VSS 1.74 mV); tm2-space-check 0 markers and its test at b2d15ad; floorplan check 115 of 115; release run at b2d15ad SIGNOFF FAIL on routing alone (29 passed, record 22 of 22); gatesim 24 of 24, mutants 29 of 30, control 20 of 20"
extra-drc-2-2,2026-12-26,930a6ed,6_final,,,,,0,,"kit's extra DRC rules on release-2-2's GDS beside its sign-off runs (4 threads): PASS drc 3 of 3 (863 rules) in 3,248 s, 0 markers"
