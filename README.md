# Hematite-OTC

Hematite-OTC is the optical tomography processor of a display's pen and touch controller, built as one
flat chip, `otc_chip`, in IHP SG13G2 with its own ring of 64 pads. It drives 64 emitters with tones
held for a round in eight slots a frame, demodulates the 12-bit samples of an external AFE with a
lock-in, unmixes the tones of each group by least squares, tracks the baselines of 3,072 light paths,
builds a 32 x 64 sinogram, reconstructs a 64 x 64 image by filtered backprojection and reports up to
ten contacts, sized and classed as pen or finger, to a host over SPI. The core runs at 116 MHz with
ten SRAMs on a die 2,686 um square. Release 2.2 lays release 2.1's RTL out again with the core ring's
two TopMetal2 lines 5 um apart, the space that the kit recommends beside a TopMetal2 line wider than
5 um over a run of more than 50 um (TM2.bR), where release 2.1 left 3 um; its testbench adds a test of
the engine's timing after a dropped frame. Release 2.1 was a new layout, on release 2.0's floorplan and
flow, of the RTL with four repairs at the AFE and BIST controls: an AFE domain reset late in a frame leaves
the AFE pins idle, a BIST start that meets a frame start is refused, a BIST start that waits for a clear
or a drain reads busy, and the last BIST result survives a units reset (the interface specification's
Resets, Registers and Conflicts and order sections). `spi_mosi` is timed from the falling `spi_sck` edge
on which a mode-0 host launches it, and the hand-off SDC files propagate their clocks on their own.
Release 2.0 laid out the RTL frozen at release 1.2 on the outline that gives 52% utilization after
placement (the specification's Floorplan section).

![otc_chip after routing, run release-2-2](runs/2026-12-26-release-2-2.png)

The final layout of run `release-2-2`, with the path memories along the
north edge, the I/Q memories and the unmixing in the south-west, the sinogram banks around the
reconstruction in the 546 um centre channel and the wider east strip, and the image memory in the
south-east.

## Releases

| release | commit | sign-off run | `make signoff` | release run (`--release`) | kit's extra DRC rules |
|---|---|---|---|---|---|
| 2.2 | b2d15ad (layout built at 930a6ed) | [`release-2-2`](runs/2026-12-26-release-2-2.rst) | `SIGNOFF OPEN` (open: routing) | `SIGNOFF FAIL` (failed: routing; record 22 of 22) | pass, 0 markers, 863 rules, 3,248 s (`make extra-drc`'s run in `release-2-2`) |
| 2.1 | f364ebc (layout built at 74f9d71) | [`release-2-1`](runs/2026-12-25-release-2-1.rst) | `SIGNOFF OPEN` (open: routing) | `SIGNOFF FAIL` (failed: routing; record 22 of 22) | pass, 0 markers, 863 rules, 3,488 s (`make extra-drc`'s run in `release-2-1`) |
| 2.1 candidate | 2eb2dbe (layout built at 47c3918) | [`candidate-2-1`](runs/2026-12-25-candidate-2-1.rst) | `SIGNOFF OPEN` (open: routing) | `SIGNOFF FAIL` (failed: routing; record 22 of 22) | pass, 0 markers, 863 rules, 3,552 s (`make extra-drc`'s run in `candidate-2-1`) |
| 2.0.1 | fc95ad4 (layout of 2.0) | [`release-2-0-1`](runs/2026-12-24-release-2-0-1.rst) | `SIGNOFF OPEN` (open: routing) | `SIGNOFF FAIL` (failed: routing; record 22 of 22) | pass, 0 markers, 863 rules, 3,421 s (`make extra-drc`'s run in `release-2-0-1`) |
| 2.0 | 5aca749 | [`release-2-0`](runs/2026-12-24-release-2-0.rst) | `SIGNOFF OPEN` (open: routing) | `SIGNOFF FAIL` (failed: routing; record 22 of 22) | pass, 0 markers, 863 rules, 2,620 s (`make extra-drc` in `release-2-0`) |
| 1.2.1 | 8e4353a (base 1.2 at 9fca972) | [`release-1-2-1`](runs/2026-12-24-release-1-2-1.rst) | `SIGNOFF OPEN` (open: routing) | `SIGNOFF FAIL` (failed: routing; record 22 of 22) | pass, 0 markers, 863 rules, 3,733 s (`make extra-drc` in `release-1-2-1`) |
| 1.2 | 9fca972 | [`release-1-2b`](runs/2026-12-24-release-1-2b.rst) | `SIGNOFF OPEN` (open: routing) | `SIGNOFF FAIL` (failed: routing) | pass, 0 markers ([`extra-drc-1-2b`](runs/2026-12-24-extra-drc-1-2b.rst), again in `extra-drc-1-2b-alone`) |
| 1.1 | 29d172d | [`release-1-1c`](runs/2026-12-23-release-1-1c.rst) | `SIGNOFF OPEN` (open: routing) | `SIGNOFF FAIL` (failed: routing) | pass, 0 markers ([`extra-drc-1-1`](runs/2026-12-23-extra-drc-1-1.rst)) |
| 1.0 | f483b00 | [`release-signoff`](runs/2026-12-22-release-signoff.rst) | `SIGNOFF OPEN` (open: routing) | `SIGNOFF FAIL` (failed: routing) | in the sign-off run's own drc (863 rules), 0 markers (`release-signoff`) |

A release is rebuilt with `git checkout COMMIT && make signoff`. The rows of 1.0 to 2.1 are those
runs' results on their own commits and were not run again for release 2.2. Release 2.2 changes the
power grid's ring spacing (`flow/scripts/pdn.tcl`) and nothing else in the flow or the RTL; placement
and routing follow from it. Its testbench adds `afe_drop_ready`, after `bist_pending_status` in the
`reset_spi` run, and `make tm2-space-check` checks TM2.bR as the kit's rule text gives it (Open
items). In run `release-2-2` the own checks of `make signoff` (commit 930a6ed) ended `OWN CHECKS FAIL:
ir-check`, because matplotlib was not installed on the machine; `make ir-check` passed once it was, on
the same build, and every other own check passed. Commit 930a6ed still had the kit-table check that
`make tm2-space-check` replaced, so `tm2-space-check` and its test ran on that build at commit b2d15ad.
Release 2.1 changed `u_seq`, `u_regs` and `otc_chip` (the specification's RTL freeze section), the SPI input constraint of
both modes and the hand-off SDC files. Its testbench adds four tests that fail on release 2.0.1, each run
after an existing test (`+then=`), since the sign-off command takes at most twelve runs. Release 2.0.1
changed the testbench alone: its power-up gives every asynchronous reset a falling edge in a two-state
simulation, and four of its runs start from random values. Release 2.1's first full layout (run
`candidate-2-1`, commit 2eb2dbe) failed the floorplan check in CI: legalization left two of the 115
ungated clock sinks under the east region's bottom edge. From commit 74f9d71 the flow moves such sinks
back in and legalizes again, and run `release-2-1` is that layout. No release is signed off by
the sign-off command, because `--release` allows nothing open and each release run fails on the
`tool:` row of the routing check's `top_layer` item alone (Open items). Every other check passed in
each run, `record` included, and so did every own check (`OWN CHECKS PASS`; in `release-2-2` after the
rerun of `ir-check` given above). Release 1.2.1 was a
metal-only ECO on release 1.2's final database that moved the clock muxes' test-gate enables from
`scan_en` to `test_mode`. Its script, its sign-off configuration, the netlist and mask comparisons and
`make eco-strap` work on release 1.2's database only and are kept at commit 8e4353a, which rebuilds
release 1.2 and applies the ECO. Release 2.0 takes the fix in the flow's scan stitch, so main no longer
carries the ECO. The release notes in each run record tell how the release was reached.

## Targets

Release 2.2 is not signed off, on its `tool:` row alone. Every figure comes from run `release-2-2`
(`make signoff` from a clean checkout of commit 930a6ed with an empty build folder, and the release run
at commit b2d15ad on that build, which adds `runs/signoff.csv`) unless a row names another run. Power figures rest on the kit's typical SRAM power tables and are estimates.

| target | limit | measured | run |
|---|---|---|---|
| weak path's share of a touch on a stronger path of its detector, 4 to 1 and 1 to 1 | +-1% | 0.00% on the model (`make coupling-unequal`) and through the RTL with the sampling lag (bench `soft_afe`) | `release-2-2` |
| coupling between the tones of a slot | 0.1% | 0.018% worst pair (`tests/cases/coupling.txt`, `make model-check`) | `release-2-2` |
| core clock setup, slow corner, 3% uncertainty, 5% OCV, extracted | 8.62 ns | +0.179 ns (`scan_in[0]` to `u_afe.sample_data[0]_reg/SCD`); worst functional path +0.546 ns (`u_regs.irq_reg` to `irq`) | `release-2-2` |
| SPI input setup, slow corner, from the falling `spi_sck` edge | 50 ns, 45% input budget | +0.640 ns (`spi_mosi` to `u_spi.reading_reg`, `make mosi-report`), no delay cell on the input | `release-2-2` |
| shift setup, 25 MHz | 40 ns | +2.386 ns | `release-2-2` |
| hold, every corner, func and shift | 0 with 50 ps uncertainty | +0.022 ns (fast corner) | `release-2-2` |
| AFE and SPI port budgets | 22.4 ns, min 2 ns, and 45% | in the SDC, sdc and constrained checks pass | `release-2-2` |
| AFE outputs after the `afe_clk` pad edge, into 10 pF | 12 ns | 7.579 ns at the slow corner (`emit_slot[0]`) | `release-2-2` |
| AFE input hold, fast corner | 0 | met by 2.844 ns (`afe_data[10]`) | `release-2-2` |
| clock insertion delay and skew, slow corner | the specification's bounds | `clk` spread 3.656 ns (6.5) over 5,921 sinks, `afe_clk` skew 0.421 ns (2.55), `spi_sck` skew 0.333 ns | `release-2-2` |
| port skew, clock-pin slew | 0.5 ns (1.2 in shift), 150 ps typical | 0.322 ns in func, 0.437 ns in shift, 120.41 ps (clocks 16 of 16) | `release-2-2` |
| slew, capacitance and fanout | Liberty limits | electrical 19 of 19 | `release-2-2` |
| hand-off constraints on the routed netlist | every clock propagated without the flow | both modes' SDC in a fresh timer on the hand-off netlist and SPEF, func setup +0.179 ns (`make handoff-sdc-check`, which fails on the flow's own SDC) | `release-2-2` |
| die | 7,100,000 to 7,400,000 um2 (locked goal) | 2,686 um square, 7,214,596 um2 | `release-2-2` |
| ungated clock sinks in the east region beside the clock pad | every one | 115 of 115 (`make floorplan-check` on this placement; run `candidate-2-1`: 113 of 115) | `release-2-2` |
| core utilization | 52% after placement (51.5% to 52.5%), at most 62% final (derived) | 47.5% at the floorplan, 51.98% after placement, 54.17% final | `release-2-2` |
| cells | about 38,500 by the plan (limit 64,000) | 39,249 at synthesis, 51,449 with the tree, repair, scan and diodes | `release-2-2` |
| netlist against the RTL | both clock muxes' test gates' `SCE` on `test_mode` | 161 register gates on `scan_en`, 10 unit gates kept on `scan_en`, 2 test gates kept on `test_mode` (`make test-enable-check`, which fails on release 1.2's netlist) | `release-2-2` |
| contacts ready after the last sample | 93,000 cycles at 2 lanes | 69,521 cycles (bench `workload`) | `release-2-2` |
| slot readout within its gap | 1,000 of 1,160 cycles | 789 cycles | `release-2-2` |
| idle standard-cell power | 15% of full load (release 1.2's goal 13.0%) | 12.0% (1.120 of 9.318 mW) | `release-2-2` |
| partial-load power, SRAMs included | 35% of full load (release 1.2's goal 26.5%) | 25.2% (3.506 of 13.887 mW) | `release-2-2` |
| memory BIST on the final netlist, and with one stuck cell | pass, and the faulty macro alone fails | gatesim 24 of 24, 11 of 11 fault runs failing their own macro alone | `release-2-2` |
| scan shift through every chain, four-state reset | pass | four chains of 1,597 flops, no control output unknown after reset | `release-2-2` |
| LVS | clean | 26 of 26 items | `release-2-2` |
| DRC | no marker | 3 of 3 decks (851 `Pad.fR_*` markers of the kit's pad ring noted and not counted), extra rules 0 markers (863 rules, 3,248 s); TM2.bR as the kit's rule text gives it 0 markers (`make tm2-space-check`; 2 on release 2.1's layout, rebuilt from 7f72173) | `release-2-2` |
| static IR drop per rail | 2% (24 mV) at 1.25 x | VDD 1.89 mV, VSS 1.74 mV (2.36 and 2.17 mV at 1.25 x), IR check 2 of 2 | `release-2-2` |
| electromigration per rail | LEF limits | worst wire 15.4% (VDD) and 18.4% (VSS), 18.9% on a cell pin's Metal1 | `release-2-2` |
| signal wiring above Metal5 | none | 0 of 51,824 signal and clock nets (`make layer-check`) | `release-2-2` |
| power-up from random initial values | every run passes, every asynchronous reset falls with `rst_n` | 273 of 273 runs from seeds 1 to 20 and all ones (`make random-init`); sign-off bench 17 of 17 with four runs from random values, gatesim 24 of 24 | `release-2-2` |
| mutants of the sign-off command's draw | 26 of 30 and 14 of 20 | 29 of 30 caught, control 20 of 20 (105 by bench `reset_spi`), survivor 16 (Open items) | `release-2-2` |

## Open items

- `otc_chip:routing:top_layer` is a `tool:` row, tried again by run `release-2-2` with the same 46
  nets. The check counts each port's pin as signal wiring ('ports count too' in its help), and the 46
  signal ports are bond pads on their own TopMetal2. `make layer-check` stands in for it.
- Mutant 16 (`u_cg_iq.enable_q` stuck at 1) survives the testbench. It holds the I/Q memories' clock
  open in idle and changes nothing at the ports (specification, Verification), and the sign-off
  command refuses a bench that reaches inside the chip (`bench/inside`). `make idle-clock` catches it.
  The top-level testbench therefore does not check the idle clock rules themselves; it catches mutant
  21 through the test gate's effect when test mode is entered (bench `test_entry`).
- The sign-off command's DRC shows no marker of TM2.bR (5 um beside a TopMetal2 line wider than 5 um
  over a run of more than 50 um) where two wide lines face each other: the kit's deck measures the rule
  only from every line to the wide lines. Release 2.1's ring lines, 10 um wide and 3 um apart, broke it
  at `otc_chip:drc:rule/TM2.bR`, (1343.04, 342.60) and (1343.04, 2341.20), with every sign-off run
  passing. `make tm2-space-check` checks the rule as its text gives it and stands in: 0 markers on
  release 2.2 (run `release-2-2`), the same two markers on release 2.1's layout rebuilt from 7f72173.
  It covers TM2.bR alone, not the kit's other rules.
- Release 2.2's worst setup path is a scan path timed in func (`scan_in[0]` into the head of chain 0,
  +0.179 ns), where the hold repair's buffers sit. The hold round keeps 0.1 ns of setup in its own view
  since run `hold-round-2-0`. Hold is met by 22 ps at the fast corner.
- The four tests of release 2.1's repairs run at 2 lanes only, at nominal clocks. The late AFE reset is
  tested in the filter phase only, not in backprojection or the peak finder, and the BIST start after a
  drop only after a drop in slot 1, not after one in backprojection. The `vsync` sweep after an idle AFE
  reset allows a dropped frame only for an edge before the reset takes hold (about 5 cycles).
- `afe_drop_ready` times the engine after a drop in slot 0 by `SOFT_RESET.afe` alone, at 2 lanes and
  nominal clocks; a drop by an AFE framing error, in a readout or after a units reset is not timed
  against `vsync`.
- A frame that starts in the last few cycles of an AFE domain reset (a `vsync` edge 18 or more cycles
  after the `SOFT_RESET` write's last SCK edge) reaches `u_afe` as a rise of `frame_run` when the reset
  ends. Its slot 0 can then start up to one AFE cycle later than after an idle AFE domain.
- The worst EM shares lie on a VDD Metal1 rail in the centre channel under `u_sino1` (1,664.1,
  1,444.0), loaded by 15 tie cells of the bank's wrapper, a read register and six buffers, three of
  them in the `clk_recon` and `clk_sino` trees, and on a VSS rail at
  the core's east edge between the last strap and the ring (2,324.1, 578.3), loaded by seven image read
  registers. Both are far under the limit.
- The release configuration leaves the kit's extra DRC rules out (`decks.extra_rules = false`, as in a
  release run of a design over 10,000 cells). They run on their own with `make extra-drc`.
- The east region is not a fence (design review V2). The floorplan check fails when a sink of the
  ungated `clk` root lies outside it after placement, or when the region leaves the core's east edge or
  the clock pad's height (`make floorplan-region-test` in CI).
- The sign-off command holds the ungated clock tree's nets to the LEF's spacing, not to the project's
  rule of twice the minimum spacing, so it does not judge that rule.
- In run `release-2-2` the sign-off command left out these checks: equivalence other than with
  `scan_en` and `test_mode` at 0 and of `scan_out[3:0]`, antenna at the inputs of `sg13g2_IOPadOut30mA`
  and `bondpad_70x70` (no ANTENNAGATEAREA), glitch power, corner extraction (max and min RC are nominal
  times 1.12 and 0.88), some LEF58_ENCLOSURE rules in the router's checker, Gray coding, pulse widths
  and data stability in crossings (taken from the bench), the pads' own current in IR (ideal supplies at
  each rail's five pads), and the inside of the kit's SRAMs, pads and fillers in DRC and LVS.

## Hand-off views

`make handoff` builds the GDS, the LEF abstract, Liberty and SPEF at the slow, typical and fast
corners, the netlist and the SDC of each mode (every clock propagated) from the final database (`6_final.odb`), in
`build/otc_chip/handoff/`. The routed database and the sign-off report stay in `build/otc_chip/` and
`build/signoff/otc_chip/`. The [integration notes](doc/integration.rst) list them with the pads and
their places, clocks, bring-up, test and the per-rail figures. None of them is committed.

## Building and testing

The project needs the sign-off command `signoff` (see `signoff help`), Yosys with `read_slang`,
OpenROAD, KLayout, Verilator, Icarus Verilog, Python 3 with matplotlib (for the drop maps) and the IHP
SG13G2 kit in `$PDK_ROOT`. Every stage reruns when the content of its inputs changes, so a fresh
checkout rebuilds from the committed files. `build/` may be a link to a scratch folder. `runs/` holds
the table of runs, a record of each run that decided something, and in `signoff.csv` the figures that
`signoff run --record` wrote in run `release-2-2`.

The test command is `.ci/run`, which runs `make ci`: the sign-off command's lock, design, bench,
coverage and mutant checks, the flow through placement with its report checks, the early sign-off on
the placed database, the floorplan check and its region test, the placed utilization band and its
test, the BIST fault runs on the RTL, the idle clock check, the unequal-strength coupling test with the
inputs on which it must fail, the SPI read-ahead test, and every bench run from random initial values
with the reset edge check (`make random-init`) and its test on release 2.0's bench.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish`, `gds` | the flow up to each stage in `build/otc_chip/`, `finish` with the ECO rounds |
| `make eco` | the ECO rounds on the routed database (func, shift, then hold in both modes at every corner) |
| `make handoff` | the hand-off views |
| `make signoff` | a clean build, the sign-off run on `signoff/otc_chip.toml` with `--record`, and the own checks |
| `make own-checks` | the own checks of the final layout (below) |
| `make extra-drc` | the kit's extra DRC rules on the final GDS |
| `make floorplan-check`, `floorplan-region-test` | the floorplan and the placed design against the plan, the ungated sinks inside the east region beside the clock pad, and the test on a sink moved out |
| `make utilization-placed`, `utilization-check` | utilization after placement within 51.5% to 52.5%, and the final layout under 62% with the placed figure beside it |
| `make test-enable-check` | every clock gate's test enable in the final netlist traced through the repair's buffers to its pad, against the synthesis netlist |
| `make gds-compare GDS_REF=...` | the final GDS against another stream of the same layout: the same structures and elements, with the dates and the order of elements set aside (the fill runs in parallel tiles). Its `-test` target must fail on the stream before the fill |
| `make reports` | timing per mode, design figures and a picture of the placed design |
| `make congestion-map` | a picture of the global router's usage per gcell of a placed stage (`CONGESTION_STAGE`, default `3_3_place`) |
| `make functional-path` | the worst func setup path at the slow corner beside the worst that scan neither starts nor ends |
| `make early` | `signoff run --early` on the placed database |
| `make bist-fault`, `bist-fault-netlist` | memory BIST with one stuck SRAM cell a run, on the RTL or the final netlist |
| `make idle-clock` | the gated clocks of the I/Q and path memories in idle and the clock muxes' test clocks in func, probed inside the chip |
| `make coupling-unequal` | the weak path's share of a touch on a stronger path on the model, at 4 to 1, 1 to 1 and full scale, over every detector, ordered tone pair and sampling lag. Its `-test` target must fail with the release 1.0 drive, without the pause and with identity weights |
| `make random-init` | every run of the testbench on the RTL from seeds 1 to 20 of random initial values and from all ones, and around the unchanged bench a check that each of the chip's twelve asynchronous reset nets falls after time 0 with `rst_n`. Its `-test` target must fail on release 2.0's bench (`tests/cases/random_init/bench_2_0.patch`) |
| `make handoff-sdc-check` | each mode's hand-off SDC in a fresh OpenSTA session on the hand-off netlist and slow SPEF: every clock must be propagated. Its `-test` target must fail on the flow's own `func.sdc` |
| `make mosi-report` | the `spi_mosi` setup path at the slow corner on the final layout, from the falling `spi_sck` edge |
| `make tm2-space-check` | TM2.bR as the kit's rule text gives it on the final GDS (`flow/checks/tm2_wide_space.drc`): the space beside every TopMetal2 line wider than 5 um, wide lines included, over a run of more than 50 um. Its `-test` target must fail on both pairs of `tests/cases/tm2_space_bad.py` |
| `make reset-trace` | the reset nets and the SPI frame state of one run from one seed (`RESET_TRACE_SEED`, optionally `RESET_TRACE_PATCH`), for run records |
| `make spi-readahead` | the words that an SPI read fetches ahead, on the RTL of `otc_spi`, against the interface specification |
| `python3 model/otc_model.py --check tests/cases` | the committed cases equal the model's output |
| `tests/run_lanes.sh`, `tests/run_xcheck.sh [netlist]`, `tests/scan/run_scan.py DATABASE` | reconstruction at 2, 4 and 8 lanes against the model, four-state reset, scan shift through the four chains |

The own checks are `xcheck`, `scan-check`, lanes, the model, `power-check` (idle and partial load),
`ir-check` (drop per rail, supply pads), `em-check`, `layer-check`, `utilization-placed`,
`utilization-check`, `test-enable-check`, `clock-check` (insertion and skew), `afe-timing` (output time,
input hold), `functional-path`, the BIST fault runs on the final netlist, the idle clock rule and the
unequal-strength coupling, the runs from random initial values, `handoff-sdc-check`, the MOSI report and
`tm2-space-check`.
Each named check has a `-test` target that must fail on a bad input in
`tests/cases/`.
