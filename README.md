# Hematite-OTC

Hematite-OTC is the optical tomography processor of a display's pen and touch controller, built as one
flat chip, `otc_chip`, in IHP SG13G2 with its own ring of 64 pads. It drives 64 emitters with
square-wave tones in eight slots a frame, demodulates the 12-bit samples of an external AFE with a
lock-in, tracks the baselines of 3,072 light paths, builds a 32 x 64 sinogram, reconstructs a 64 x 64
image by filtered backprojection and reports up to ten contacts, sized and classed as pen or finger, to
a host over SPI. The core runs at 116 MHz, with about 31,000 cells and ten SRAMs.

![otc_chip after routing](runs/2026-12-21-closure-signoff.png)

The picture is the final layout of run `closure-signoff`, with the legend naming each colour: the path
memories along the north edge, the I/Q memories in the south-west, the four sinogram banks around the
centre channel that holds the reconstruction, and the image memory in the south-east, inside the ring
of 64 pads.

The RTL is frozen (the specification's section on the RTL freeze): the die is 2,603 um square with a
core of 1,879.2 x 1,882.4 um, and a later RTL change needs a reason from a report, a review or a failing
test.

## Targets

Status: **not signed off**. `make signoff` on a clean checkout of commit cf9042f (run
`closure-signoff`) built the GDS, the hand-off views and the stage reports, ran the sign-off command in
full on both modes and every corner, and ran the own checks. The sign-off run ended SIGNOFF FAIL with
25 checks passed, DRC and LVS among them. Two checks failed, on rows now listed in `signoff/pending`:
hold in shift on one endpoint, and the port skew of `clk`. Both have fixes committed after the run
(fd328e6 and 40436d5) that wait for the next sign-off run. The routing check is open only on its
`tool:` row. Release 1.0 has not been cut.

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner 1.08 V 125 C, 3% uncertainty, 5% OCV, extracted | 8.62 ns | setup met, worst +0.580 ns | `closure-signoff` |
| shift mode, 25 MHz | 40 ns | setup met, worst +6.831 ns | `closure-signoff` |
| hold, every corner, func | 0 with 50 ps uncertainty | met: +0.123 slow, +0.066 typical, +0.020 fast | `closure-signoff` |
| hold, every corner, shift | 0 with 50 ps uncertainty | -0.203 slow, -0.115 typical, -0.060 fast, on 1 endpoint (`scan_in[0]` into `u_fifo.words[147]_reg/SCD`) | `closure-signoff` |
| AFE and SPI port budgets | 22.4 ns, min 2 ns; 45% | as the limits give them in the SDC; sdc and constrained checks pass | `closure-signoff` |
| AFE outputs after the `afe_clk` pad edge, into 10 pF | 12 ns | 7.526 ns at the slow corner (`emit_tone[4]`) | `closure-signoff`, `make afe-timing` |
| AFE input hold at the fast corner, against the tree's insertion delay | 0 | met by 2.912 ns (`afe_data[0]` into `u_afe.sample_data[0]_reg`, whose clock comes 0.663 ns after the pad) | `closure-signoff`, `make afe-timing` |
| port registers of `clk` within 0.5 ns of their mean (1.2 ns in shift) | 0.5 ns | 1.231 ns at the slow corner, 0.782 typical, 0.524 fast; 1.250 ns in shift at slow | `closure-signoff` |
| clock insertion delay and skew | the specification's clock tree bounds | `clk` 3.125 ns from the root gates to its latest sink (bound 6.5), skew 2.884 ns over 4,922 sinks; `afe_clk` latest sink 2.036 ns (bound 2.55), skew 0.448; `spi_sck` latest 2.180 ns (bound 20), all at the slow corner | `closure-signoff`, `make clock-check` |
| clock-pin slew at the typical corner | 150 ps | 146.6 ps worst, 0 of 5,454 pins over (7 before) | `closure-signoff` |
| slew and capacitance | Liberty limits | no pin over at any corner (40 slew and capacitance pins before) | `closure-signoff` |
| core utilization | 52% sizing, at most 63% | 54.74% (54.29% after the clock tree) | `closure-signoff`, `make utilization-check` |
| cells | about 32,000 (limit 64,000) | 31,336 | `closure-signoff` |
| die area | 6,775,610 um2 | 6,775,609 um2 (2,603 um square) | `closure-signoff` |
| contacts ready after the last sample | 3,000 + 180,000 / lanes = 93,000 cycles | 69,511 cycles | bench `workload` |
| slot readout within its gap | 1,160 cycles | 779 cycles | bench `workload` |
| static IR drop per rail at 1.25 x backprojection power | 2% (1.6% at 1 x) | ir check: VDD 0.127%, VSS 0.161% at 1 x; own maps VDD 1.53 mV (0.13%), VSS 1.94 mV (0.16%) | `closure-signoff` |
| electromigration per rail at 1.25 x backprojection power | 100% of the LEF's DC limits | worst wire VDD 11.4%, VSS 21.6% (Metal1 rails); worst via VDD 1.3% (Via4), VSS 1.4% (TopVia1) | `closure-signoff`, `make em-check` |
| every supply pad feeds the grid | 10 of 10 | 10 of 10 | `closure-signoff` |
| IR run's power against the workload power | within 5% | 0.34% | `closure-signoff` |
| idle standard-cell power | 15% of full load | 14.2% on the routed layout (1.327 of 9.333 mW; 15.1% in run `clean-signoff`) | `closure-signoff` |
| partial-load power, SRAMs included | 35% of full load | 26.2% | `closure-signoff` |
| memory BIST on the final netlist, and with one stuck cell a macro | pass; the faulty macro alone reported | gatesim passes, 14 of 14 items, BIST included; a stuck cell in each macro in turn fails that macro alone, 11 of 11 runs on the final netlist | `closure-signoff` |
| scan shift through every chain, four-state reset | pass | four chains of 1,363 flops shift through; no control output unknown after reset | `closure-signoff` |
| DRC (the kit's deck with the extra rules, density) and LVS | no marker, clean | no marker (1,112 before); LVS clean | `closure-signoff` |
| signal wiring above Metal5 | none | 0 of 42,067 signal and clock nets | `closure-signoff`, `make layer-check` |
| mutants of the sign-off command's draw | 85% caught | 28 of 30 (93.3%), control 20 of 20; the two survivors hold a memory group's clock gate open, which `make idle-clock` catches | `closure-signoff` |

Power figures rest on the kit's typical SRAM power tables and are estimates.

## Open items

- Hold in shift on `scan_in[0]` into `u_fifo.words[147]_reg/SCD`: the AFE domain's clock comes through
  the shift clock mux 3.5 ns after the pad, and the ECO's hold repair gave up on the endpoint. The hold
  round now adds delay cells sized to the pin's setup slack (commit fd328e6); on this run's database it
  met hold in every scene after routing and extraction, with func setup at +0.033 ns.
- Port skew of `clk`: `u_regs.irq_reg` sits by its pad on the root's part of the ungated tree and the
  chain heads on the far trunk, 1.85 ns later. The chains now start on the root gates' enable flops
  (commit 40436d5); a flow of that commit without a sign-off run put them at 1.037 ns against
  1.845 ns at `irq_reg`, about 0.61 ns of skew, so `irq_reg` must also come onto their leaf level. In shift, the AFE and SPI registers behind the clock muxes set the mean, and
  `irq_reg` is 1.25 ns ahead of it against 1.2.
- Idle power: 14.2% of full load meets the specification's 15%, but not the 13.5% that would hold
  across runs. Of the 1.327 mW, the ungated tree takes 0.62 mW, most of it in the far trunk that reaches
  the register file and sequencer 1.2 mm west of the clk pad. A placement region that kept them by the
  pad failed in the tools (run record `ungated-tree`); fewer, larger leaves on the far trunk are not yet
  tried.
- `otc_chip:routing:top_layer` is a `tool:` row: the check counts the bond pads' own TopMetal2 as signal
  wiring. `make layer-check` stands in for it.
- Two mutants of the sign-off command's draw survive its testbench, which stays at the ports; the own
  check `make idle-clock` probes inside the chip and fails on both.
- Tone coupling between paths of unequal strength (review case S3): at 4 to 1 a touch on the stronger
  path moves the weaker one by -78.8% to +41.7% of its own change over every detector and tone pair
  (`make coupling-unequal`, reference model). The design is not changed for it.

## Hand-off views

`make handoff` builds, from the final post-ECO database, the GDS, the LEF abstract, Liberty and SPEF at
the slow, typical and fast corners, the netlist and the SDC of each mode in `build/otc_chip/handoff/`;
the routed database and the sign-off report stand beside them in `build/otc_chip/` and
`build/signoff/otc_chip/`. `doc/integration.rst` lists them with the pads, clocks, bring-up, test and
the per-rail figures. None of them is committed.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench `otc_chip_tb` |
| `model/` | the bit-accurate Python reference model and the case generator |
| `tests/` | own tests (lanes, four-state reset, scan shift, BIST faults, idle clock) and their cases |
| `flow/` | constraints by mode, one script per flow stage, checks |
| `signoff/` | sign-off configuration, locked limits, pending items, own power and IR scripts |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv`, the figures that `signoff run --record` wrote in run `closure-signoff` |

## Building and testing

The project needs the installed tools `signoff` (the sign-off command), Yosys with `read_slang`,
OpenROAD, KLayout, Verilator, Icarus Verilog and Python 3, and the IHP SG13G2 kit in `$PDK_ROOT`. The
drop maps of `signoff/scripts/ir_rails.py` need matplotlib (`python3 -m pip install matplotlib`).

The test command is `.ci/run`, which runs `make ci`: the sign-off command's lock, design, bench,
coverage and mutant checks, the flow through placement with its report checks, the early sign-off on
the placed database, the floorplan check, the memory BIST fault runs on the RTL, the idle clock check,
the coupling probe and the SPI read-ahead test. Other targets:

| target | what it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | the flow up to each stage, under `build/otc_chip/` |
| `make cts`, `make route`, `make finish`, `make gds` | clock trees, routing, final database and GDS |
| `make eco` | the ECO rounds on the routed database (functional, shift, then hold in both modes at every corner), which `make finish` includes |
| `make handoff` | GDS, LEF, Liberty and SPEF at each corner, netlist and SDC by mode in `build/otc_chip/handoff/` |
| `make signoff` | everything from a clean build, the full sign-off run with `--record` and the project's own checks |
| `make own-checks` | the own checks of the final layout, each with the test that shows it failing on a bad input |
| `make reports` | timing per mode, design figures and the picture of the placed design |
| `make early` | `signoff run --early` on the placed database |
| `make bist-fault`, `make bist-fault-netlist` | memory BIST with one stuck SRAM cell a run, on the RTL or the final netlist |
| `make idle-clock` | the gated clocks of the I/Q and path memories in idle, probed inside the chip |
| `make coupling-unequal` | the reference model's coupling between paths of unequal strength |
| `make spi-readahead` | the words that an SPI read fetches ahead, on the RTL of `otc_spi`, against the interface specification |
| `python3 model/otc_model.py --check tests/cases` | the committed cases equal the model's output |
| `tests/run_lanes.sh` | reconstruction at 2, 4 and 8 lanes against the model |
| `tests/run_xcheck.sh [netlist]` | four-state reset simulation |
| `tests/scan/run_scan.py DATABASE` | scan shift through the four chains |

The own checks of `make signoff` are the four-state reset (`xcheck`), scan shift (`scan-check`), lanes,
the model, idle and partial power (`power-check`), the per-rail drop and supply pads (`ir-check`),
electromigration (`em-check`), the signal layers (`layer-check`), core utilization
(`utilization-check`), clock insertion and skew (`clock-check`), the AFE output time and input hold
(`afe-timing`), the BIST fault runs on the final netlist and the idle clock rule. Each named check has a
`-test` target that runs it on a bad input in `tests/cases/` and requires it to fail.

Sign-off's `otc_chip:routing:top_layer` item counts the bond pads' own TopMetal2, where the ports stand,
as signal wiring above Metal5, so it stays a `tool:` row of `signoff/pending`; `make layer-check`
stands in for it and finds no signal or clock wire or via above Metal5 on the final database.

Every stage reruns when the content of its inputs changes, so a fresh checkout rebuilds from the
committed files. `build/` may be a link to a scratch folder.
