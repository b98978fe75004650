# Hematite-OTC

Hematite-OTC is the optical tomography processor of a display's pen and touch controller, built as one
flat chip, `otc_chip`, in IHP SG13G2 with its own ring of 64 pads. It drives 64 emitters with
square-wave tones in eight slots a frame, demodulates the 12-bit samples of an external AFE with a
lock-in, tracks the baselines of 3,072 light paths, builds a 32 x 64 sinogram, reconstructs a 64 x 64
image by filtered backprojection and reports up to ten contacts, sized and classed as pen or finger, to
a host over SPI. The core runs at 116 MHz, with about 31,000 cells and ten SRAMs.

![otc_chip after routing](runs/2026-12-21-clean-signoff.png)

The picture is the final layout of run `clean-signoff`: the path memories along the north edge, the
I/Q memories in the south-west, the four sinogram banks around the centre channel that holds the
reconstruction (red), and the image memory in the south-east, inside the ring of 64 pads.

The RTL is frozen (the specification's section on the RTL freeze): the die is 2,603 um square with a
core of 1,879.2 x 1,882.4 um, and a later RTL change needs a reason from a report, a review or a failing
test.

## Targets

Status: **not signed off**. `make signoff` on a clean checkout of commit 5e5249d (run `clean-signoff`)
built the GDS, the hand-off views and the stage reports, ran the sign-off command in full on both modes
and every corner, and ran the project's own checks. The sign-off run ended SIGNOFF FAIL with 22
checks passed. Every miss is now listed in `signoff/pending` with its figure and what is known of its
cause; the rows that nothing failed under any more (the grid's short, slits and TopVia2 faults, the
GatPoly, Activ and density faults of the fill, the setup miss and the missing record) are gone. Two
fixes came after the run and wait for the next one: the fill lattice (commit 05ba2c8) and the
dont-use list of global placement (commit 777ca66). The figures below
name the run that gave them (records in `runs/`).

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner 1.08 V 125 C, 3% uncertainty, 5% OCV, extracted | 8.62 ns | setup met, worst +0.131 ns | `clean-signoff` |
| shift mode, 25 MHz | 40 ns | setup met, worst +2.026 ns | `clean-signoff` |
| hold, slow and fast corners | 0 with 50 ps uncertainty | -0.062 ns at the fast corner on 6 endpoints, -0.011 ns at the slow one on 1 (scan hops) | `clean-signoff` |
| AFE and SPI port budgets | 22.4 ns, min 2 ns; 45% | as the limits give them in the SDC; sdc and constrained checks pass | `clean-signoff` |
| port registers of `clk` within 0.5 ns of their mean | 0.5 ns | 1.033 ns at the slow corner (the ungated tree is not balanced) | `clean-signoff` |
| clock-pin slew at the typical corner | 150 ps | 204.5 ps on 7 of 5,454 pins (44 pins before) | `clean-signoff` |
| slew and capacitance | Liberty limits | 32 slew and 8 capacitance pins over at the slow corner, 1 SRAM pin 1.5 ps over at typical | `clean-signoff` |
| core utilization | 52% | 52.5% after placement, 54.2% final | CI on 777ca66, `clean-signoff` |
| cells | about 32,000 (limit 64,000) | 31,336 | `clean-signoff` |
| contacts ready after the last sample | 3,000 + 180,000 / lanes = 93,000 cycles | 69,511 cycles | bench `workload` |
| slot readout within its gap | 1,160 cycles | 779 cycles | bench `workload` |
| static IR drop per rail at 1.25 x backprojection power | 2% (1.6% at 1 x) | ir check passes; own maps VDD 1.53 mV (0.13%), VSS 1.76 mV (0.15%) at 1 x | `clean-signoff` |
| every supply pad feeds the grid | 10 of 10 | 10 of 10 | `clean-signoff` |
| IR run's power against the workload power | within 5% | 0.13% | `clean-signoff` |
| idle standard-cell power | 15% of full load | 15.1% on the routed layout (10.9% at the tree stage) | `clean-signoff`, `register-gating` |
| partial-load power, SRAMs included | 35% of full load | 26.7% | `clean-signoff` |
| memory BIST on the final netlist | pass | gatesim passes, 14 of 14 items, the BIST run included, on the final netlist | `clean-signoff` |
| scan shift through every chain, four-state reset | pass | four chains of 1,363 flops shift through; no control output unknown after reset | `clean-signoff` |
| DRC (the kit's deck with the extra rules) and LVS | no marker, clean | 1,112 fill-space markers (M2Fil.b to M4Fil.b, fixed after the run in commit 05ba2c8), density passes; LVS clean | `clean-signoff` |

Of the project's own checks in that run, the four-state reset, scan shift, lane, model, drop and power
match checks passed, and the power check failed on the idle figure. Power figures rest on the kit's
typical SRAM power tables and are estimates.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench `otc_chip_tb` |
| `model/` | the bit-accurate Python reference model and the case generator |
| `tests/` | own tests (LANES, four-state reset, scan shift) and the generated cases |
| `flow/` | constraints by mode, one script per flow stage, checks |
| `signoff/` | sign-off configuration, locked limits, pending items, own power and IR scripts |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv`, the figures that `signoff run --record` wrote in run `clean-signoff` |

## Building and testing

The project needs the installed tools `signoff` (the sign-off command), Yosys with `read_slang`,
OpenROAD, KLayout, Verilator, Icarus Verilog and Python 3, and the IHP SG13G2 kit in `$PDK_ROOT`. The
drop maps of `signoff/scripts/ir_rails.py` need matplotlib (`python3 -m pip install matplotlib`).

The test command is `.ci/run`, which runs `make ci`: the sign-off command's lock, design and bench
checks, the flow through placement with its report checks, the early sign-off on the placed database and
the floorplan check. Other targets:

| target | what it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | the flow up to each stage, under `build/otc_chip/` |
| `make cts`, `make route`, `make finish`, `make gds` | clock trees, routing, final database and GDS |
| `make eco` | the ECO rounds on the routed database (functional, then shift), which `make finish` includes |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC in `build/otc_chip/handoff/` |
| `make signoff` | everything from a clean build, the full sign-off run with `--record` and the project's own checks |
| `make reports` | timing per mode, design figures and the picture of the placed design |
| `make early` | `signoff run --early` on the placed database |
| `python3 model/otc_model.py --check tests/cases` | the committed cases equal the model's output |
| `tests/run_lanes.sh` | reconstruction at 2, 4 and 8 lanes against the model |
| `tests/run_xcheck.sh [netlist]` | four-state reset simulation |
| `tests/scan/run_scan.py DATABASE` | scan shift through the four chains |

Every stage reruns when the content of its inputs changes, so a fresh checkout rebuilds from the
committed files. `build/` may be a link to a scratch folder.
