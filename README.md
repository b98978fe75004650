# Hematite-OTC

Hematite-OTC is the optical tomography processor of a display's pen and touch controller, built as one
flat chip, `otc_chip`, in IHP SG13G2 with its own ring of 64 pads. It drives 64 emitters with
square-wave tones in eight slots a frame, demodulates the 12-bit samples of an external AFE with a
lock-in, tracks the baselines of 3,072 light paths, builds a 32 x 64 sinogram, reconstructs a 64 x 64
image by filtered backprojection and reports up to ten contacts, sized and classed as pen or finger, to
a host over SPI. The core runs at 116 MHz, with about 31,000 cells and ten SRAMs.

![otc_chip after routing](runs/2026-12-22-release-signoff.png)

The picture is the final layout of run `release-signoff`, with the legend naming each colour: the path
memories along the north edge, the I/Q memories in the south-west, the four sinogram banks around the
centre channel that holds the reconstruction, and the image memory in the south-east, inside the ring
of 64 pads.

The RTL is frozen (the specification's section on the RTL freeze): the die is 2,603 um square with a
core of 1,879.2 x 1,882.4 um, and a later RTL change needs a reason from a report, a review or a failing
test.

## Targets

Status: **SIGNOFF OPEN, not signed off; open only on one `tool:` row**. Run `release-signoff` ran
`make signoff` on a fresh clone of commit f483b00 with an empty build folder: the flow, the sign-off
command in full on both modes and every corner, and the own checks (record
`runs/2026-12-22-release-signoff.rst`). The sign-off command ended `SIGNOFF OPEN otc_chip (not signed
off): 28 passed; open: routing`, DRC, LVS, lock and record among the passed checks; the one open item is
the `tool:` row `otc_chip:routing:top_layer` in `signoff/pending`, where the check counts the bond pads'
own TopMetal2, on which the chip's ports stand, as signal wiring. The own check `make layer-check` stands
in for it and passes. Every own check passes.

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner 1.08 V 125 C, 3% uncertainty, 5% OCV, extracted | 8.62 ns | setup met, worst +0.127 ns | `release-signoff` |
| shift mode, 25 MHz | 40 ns | setup met, worst +4.163 ns | `release-signoff` |
| hold, every corner, func | 0 with 50 ps uncertainty | met: +0.143 slow, +0.066 typical, +0.021 fast | `release-signoff` |
| hold, every corner, shift | 0 with 50 ps uncertainty | met: +0.143 slow, +0.066 typical, +0.021 fast (-0.203 ns on `scan_in[0]` in run `closure-signoff`) | `release-signoff` |
| AFE and SPI port budgets | 22.4 ns, min 2 ns; 45% | as the limits give them in the SDC; sdc and constrained checks pass | `release-signoff` |
| irq out of its register within the cycle, into 10 pF | 0 ns output delay | met by 0.413 ns at the slow corner | `release-signoff` |
| AFE outputs after the `afe_clk` pad edge, into 10 pF | 12 ns | 7.525 ns at the slow corner (`emit_tone[4]`) | `release-signoff`, `make afe-timing` |
| AFE input hold at the fast corner, against the tree's insertion delay | 0 | met by 2.790 ns (`afe_valid` into `u_afe.sample_valid_reg`, whose clock comes 0.662 ns after the pad) | `release-signoff`, `make afe-timing` |
| port registers of `clk` within 0.5 ns of the mean of `clk` (1.2 ns in shift) | 0.5 ns | 0.359 ns at the slow corner (`u_regs.irq_reg` at 2.605 against a mean of 2.965), 0.227 typical, 0.138 fast; 0.635 ns in shift at slow (1.231 ns at slow in run `closure-signoff`) | `release-signoff` |
| clock insertion delay and skew | the specification's clock tree bounds | `clk` 3.153 ns from the root gates to its latest sink (bound 6.5), skew 2.887 ns over 4,922 sinks; `afe_clk` latest sink 2.059 ns (bound 2.55), skew 0.468; `spi_sck` latest 2.163 ns (bound 20), all at the slow corner | `release-signoff`, `make clock-check` |
| clock-pin slew at the typical corner | 150 ps | 116.43 ps at `u_lockin.sum_entry[2]_reg/CLK`, 0 of 5,454 pins over (152.87 ps on 4 pins in run `final-signoff`, before fix e58057b) | `release-signoff` |
| slew and capacitance | Liberty limits | no pin over at any corner | `release-signoff` |
| core utilization | 52% sizing, at most 63% | 54.80% | `release-signoff`, `make utilization-check` |
| cells | about 32,000 (limit 64,000) | 31,336 (buffers and ties aside; 41,823 placed with the tree, repair and diodes) | `release-signoff` |
| die area | 6,775,610 um2 | 6,775,609 um2 (2,603 um square) | `release-signoff` |
| contacts ready after the last sample | 3,000 + 180,000 / lanes = 93,000 cycles | 69,511 cycles | bench `workload` |
| slot readout within its gap | 1,160 cycles | 779 cycles | bench `workload` |
| static IR drop per rail at 1.25 x backprojection power | 2% (1.6% at 1 x) | ir check: VDD 0.126%, VSS 0.162% at 1 x; own maps VDD 1.52 mV (0.13%), VSS 1.94 mV (0.16%) | `release-signoff` |
| electromigration per rail at 1.25 x backprojection power | 100% of the LEF's DC limits | worst wire VDD 14.0%, VSS 21.6% (Metal1 rails); worst via VDD 1.4% (Via1), VSS 1.4% (TopVia1) | `release-signoff`, `make em-check` |
| every supply pad feeds the grid | 10 of 10 | 10 of 10 | `release-signoff` |
| IR run's power against the workload power | within 5% | 0.24% | `release-signoff` |
| idle standard-cell power | 15% of full load | 13.9% on the routed layout (1.292 of 9.316 mW; 14.2% in run `closure-signoff`) | `release-signoff` |
| partial-load power, SRAMs included | 35% of full load | 26.0% (3.639 of 14.000 mW) | `release-signoff` |
| memory BIST on the final netlist, and with one stuck cell a macro | pass; the faulty macro alone reported | gatesim passes, 14 of 14 items, BIST included; a stuck cell in each macro in turn fails that macro alone, 11 of 11 runs on the final netlist | `release-signoff` |
| scan shift through every chain, four-state reset | pass | four chains of 1,363 flops shift through; no control output unknown after reset | `release-signoff` |
| DRC (the kit's deck with the extra rules, density) and LVS | no marker, clean | no marker (863 rules); LVS clean (173,643 instances, 42,225 nets, 50 ports) | `release-signoff` |
| signal wiring above Metal5 | none | 0 of 42,221 signal and clock nets | `release-signoff`, `make layer-check` |
| mutants of the sign-off command's draw | 85% caught | 28 of 30 (93.3%), control 20 of 20; the two survivors hold a memory group's clock gate open, which `make idle-clock` catches | `release-signoff` |

Power figures rest on the kit's typical SRAM power tables and are estimates.

## Open items

- Idle power: 13.9% of full load meets the specification's 15%, but not the 13.5% that would hold
  across runs, after three attempts (a placement region by the clk pad, which failed in the tools; an
  own ungated tree with a far trunk, 14.2%; clusters grown by merging on the far trunk, 13.9%). What
  limits it: the ungated register file and sequencer stand 1.2 mm from the clk pad, and on the far
  trunk four repeaters of `repair_clock_nets` take 87 uW, two of them (57 uW) for one register clock
  gate placed 560 um from the rest; the root and trunk buffers are `sg13g2_buf_16` (78 uW). Record
  `runs/2026-12-22-port-registers.rst`.
- `otc_chip:routing:top_layer` is a `tool:` row: the check counts each port's pin as signal wiring ('ports
  count too' in its help), and this chip's 46 signal ports are its bond pads on their own TopMetal2 (tried
  again with signoff 1.6d in run `release-signoff`: the same 46 nets). `make layer-check` stands in for
  it: 0 of 42,221 signal and clock nets have a wire or via above Metal5.
- Two mutants of the sign-off command's draw survive its testbench, which stays at the ports; the own
  check `make idle-clock` probes inside the chip and fails on both.
- Tone coupling between paths of unequal strength (review case S3): at 4 to 1 a touch on the stronger
  path moves the weaker one by -78.8% to +41.7% of its own change over every detector and tone pair
  (`make coupling-unequal`, reference model). The design is not changed for it.
- Hold margins at the fast corner are thin: +0.021 ns in both modes, against the 50 ps uncertainty
  already in.

## Release 1.0

Release 1.0 is the design of commit f483b00 (later commits change only records and documents), built
by run `release-signoff` from a fresh clone with an empty build
folder. `signoff run signoff/otc_chip.toml --release` on that build ended `SIGNOFF FAIL otc_chip (not
signed off): 29 passed; failed: routing`: under the release bars nothing may be open, and the one item
that fails is the `tool:` row `otc_chip:routing:top_layer` above; every other check passed. The release is
therefore not signed off by the sign-off command; the own layer check stands in for that row. Its
hand-off views are those of the next section, rebuilt by `make signoff` (or `make gds handoff
stage-reports`) from a clean checkout.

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
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv`, the figures that `signoff run --record` wrote in run `release-signoff` |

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
