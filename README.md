# Hematite-OTC

Hematite-OTC is the optical tomography processor of a display's pen and touch controller, built as one
flat chip, `otc_chip`, in IHP SG13G2 with its own ring of 64 pads. It drives 64 emitters with tones
held for a round in eight slots a frame, demodulates the 12-bit samples of an external AFE with a
lock-in, unmixes the tones of each group by least squares, tracks the baselines of 3,072 light paths,
builds a 32 x 64 sinogram, reconstructs a 64 x 64 image by filtered backprojection and reports up to
ten contacts, sized and classed as pen or finger, to a host over SPI. The core runs at 116 MHz, with
about 39,000 cells and ten SRAMs.

![otc_chip after routing](runs/2026-12-24-release-1-2b.png)

The picture is the final layout of run `release-1-2b` (release 1.2), with the legend naming each colour: the
path memories along the north edge, the I/Q memories in the south-west with the unmixing beside them,
the four sinogram banks around the centre channel that holds the reconstruction, and the image memory
in the south-east, inside the ring of 64 pads.

The RTL is frozen at release 1.2 (the specification's section on the RTL freeze): the die is 2,603 um
square with a core of 1,879.2 x 1,882.4 um, and a later RTL change needs a reason from a report, a
review or a failing test. Release 1.2 changed only `otc_clock_mux`, for idle power.

## Releases

| release | design | what changed | run of record | sign-off command | rebuild |
|---|---|---|---|---|---|
| 1.0 | commit f483b00 | first release | `release-signoff` (`runs/2026-12-22-release-signoff.rst`) | `SIGNOFF OPEN`, open only on the `tool:` row; `--release`: `SIGNOFF FAIL` on that row alone | `git checkout f483b00 && make signoff` |
| 1.1 | commit 29d172d | tone unmixing (review case S3): drive held for a round with a pause, least-squares unmixing, `UNMIX` registers, `ID` version 2; the ungated clock tree on twice the minimum spacing | `release-1-1c` (`runs/2026-12-23-release-1-1c.rst`); earlier attempts `release-1-1-signoff`, `release-1-1`, `release-1-1b` | `SIGNOFF OPEN`, open only on the `tool:` row; `--release`: `SIGNOFF FAIL` on that row alone | `git checkout 29d172d && make signoff` |
| 1.2 | commit 9fca972 | idle power: every sink of the ungated clock root in a region beside the clock pad, their register gates held there through the tree stage, and the clock muxes' test clocks gated by `test_mode` at the root (`otc_clock_mux`) | `release-1-2b` (`runs/2026-12-24-release-1-2b.rst`); first attempt `release-1-2` (commit 2a55af5, idle 13.7%, goal missed) | `SIGNOFF OPEN`, open only on the `tool:` row; `--release`: `SIGNOFF FAIL` on that row alone | `git checkout 9fca972 && make signoff` |

## Targets

Status of release 1.2: **not signed off by the sign-off command, on its `tool:` row alone**, as
releases 1.0 and 1.1. Run `release-1-2b` ran `make signoff` on a fresh clone of commit 9fca972 with an
empty build folder beside the repository, so that the lock is compared, and `signoff run
signoff/otc_chip.toml --release` on that build (record `runs/2026-12-24-release-1-2b.rst`). `make
signoff`'s own run ended `SIGNOFF OPEN otc_chip (not signed off): 28 passed; open: routing`, and wrote
`runs/signoff.csv` with `--record`; the release run
ended `SIGNOFF FAIL otc_chip (not signed off): 29 passed; failed: routing`. Under the release bars nothing may be open, and the one item that fails is the `tool:` row `otc_chip:routing:top_layer`
(see Open items); every other check passed, `record` included (22 of 22). Every own check of `make signoff` passed (`OWN CHECKS
PASS`). Later commits change only records, documents and the idle clock check's cases.

| target | limit | measured (1.2) | run |
|---|---|---|---|
| weak path's share of a touch on a stronger path of its detector, at 4 to 1 and 1 to 1 (review case S3) | +-1% | 0.00% on the model over every detector and ordered tone pair, sampled on time and a cycle late, and at full scale (1.0: -78.8% to +41.7%); 0.00% through the RTL in both groups with the sampling lag | `release-1-2b`, `make coupling-unequal`; bench `soft_afe` |
| coupling between the tones of a slot (table in `tests/cases/coupling.txt`) | 0.1% | 0.018% worst pair (1.0: 12.53%) | `model/coupling.py` |
| tone at the ADC's full scale, no saturation | none saturates | largest \|I, Q >>> 10\| 86,329 and \|a\| 86,533 of 131,071 | `make coupling-unequal`; bench `soft_afe` |
| core clock, slow corner 1.08 V 125 C, 3% uncertainty, 5% OCV, extracted | 8.62 ns | met, worst +0.142 ns (`u_seq.state[1]_reg` to `u_seq.peak_busy_reg`, a functional path; 1.1: +0.159 ns) | `release-1-2b`, `make functional-path` |
| shift mode, 25 MHz | 40 ns | met, +1.142 ns in the flow's final report (1.1: +2.310 ns) | `release-1-2b` |
| hold, every corner, func and shift | 0 with 50 ps uncertainty | met, worst +0.022 ns (sign-off figure); the flow's final report gives +0.087 slow, +0.053 typical, +0.022 fast in func and +0.062, +0.035, +0.022 in shift | `release-1-2b` |
| AFE and SPI port budgets | 22.4 ns, min 2 ns; 45% | as the limits give them in the SDC; sdc and constrained checks pass | `release-1-2b` |
| irq out of its register within the cycle, into 10 pF | 0 ns output delay | met by 0.484 ns at the slow corner (flow's final report; 1.1: 0.500 ns) | `release-1-2b` |
| AFE outputs after the `afe_clk` pad edge, into 10 pF | 12 ns | 7.623 ns at the slow corner (`emit_slot[2]`) | `release-1-2b`, `make afe-timing` |
| AFE input hold at the fast corner | 0 | met by 2.850 ns (`afe_data[3]`) | `release-1-2b`, `make afe-timing` |
| clock insertion delay and skew | the specification's clock tree bounds | `clk` spread 3.412 ns (bound 6.5) over 5,909 sinks; `afe_clk` latest sink 2.145 ns (bound 2.55), skew 0.522; `spi_sck` skew 0.455 (bound 20), at the slow corner | `release-1-2b`, `make clock-check` |
| port skew, clock-pin slew | 0.5 ns (1.2 in shift); 150 ps typical | met, clocks 16 of 16: 0.318 ns in func, 0.463 ns in shift (first attempt 1.047 ns), 123.19 ps | `release-1-2b` |
| slew, capacitance and fanout | Liberty limits | met, electrical 19 of 19 | `release-1-2b` |
| core utilization | 52% (specification; the core sized by the synthesized cells and the macros), at most 63% after placement and ECO (derived bound) | placed 56.64%, final 59.05% (1.1: 56.47% and 58.87%) | `release-1-2b`, `make utilization-check` |
| cells | about 38,500 by the plan (limit 64,000) | 39,224 at synthesis; 51,342 with the tree, repair, scan and diodes | `release-1-2b` |
| contacts ready after the last sample | 93,000 cycles | 69,521 cycles | bench `workload`, `release-1-2b` |
| slot readout within its gap | 1,000 of 1,160 cycles | 789 cycles | bench `workload`, `release-1-2b` |
| idle standard-cell power | 15% of full load (release 1.2's goal: 13.0% and 1.234 mW) | 12.3% (1.135 of 9.202 mW), goal met (1.1: 14.2%, 1.351 of 9.493 mW; first attempt 13.7%) | `release-1-2b`, `make power-check` |
| partial-load power, SRAMs included | 35% of full load, and for release 1.2 not above 1.1's 26.5% | 25.4% (3.497 of 13.771 mW; 1.1: 26.5%, 3.727 of 14.062 mW) | `release-1-2b`, `make power-check` |
| memory BIST on the final netlist, and with one stuck cell a macro | pass; the faulty macro alone | gatesim 14 of 14, BIST included; fault runs on the final netlist: 11 of 11, each stuck cell failing its own macro alone | `release-1-2b` |
| scan shift through every chain, four-state reset | pass | four chains of 1,594 flops; no control output unknown after reset | `release-1-2b`, `make scan-check`, `make xcheck` |
| LVS | clean | 26 of 26 items | `release-1-2b` |
| DRC, static IR drop and EM per rail | no marker; 2% at 1.25 x; LEF limits | DRC: main, wells and density decks pass (3 of 3; 851 `Pad.fR_*` markers of the kit's pad ring noted and not counted), and the kit's extra rules pass on the same GDS, 0 markers (run `extra-drc-1-2b`); IR check 2 of 2; own drop VDD 1.47 mV, VSS 1.98 mV (1.84 and 2.48 mV at 1.25 x, limit 24 mV); EM worst wire 12.9% VDD, 24.7% VSS of the LEF limit (37.2% on a cell pin's Metal1) | `release-1-2b`, `extra-drc-1-2b`, `make ir-check`, `make em-check` |
| signal wiring above Metal5 | none | 0 of 51,725 signal and clock nets | `release-1-2b`, `make layer-check` |
| mutants of the sign-off command's draw | 26 of 30 and 14 of 20 | mutants check 2 of 2 passed, 28 of 30 caught, control 20 of 20; survivors 16 (`u_cg_iq.enable_q` stuck at 1) and 21 (the AFE clock mux's test gate enable stuck at 1), both caught by `make idle-clock` | `release-1-2b` |

Power figures rest on the kit's typical SRAM power tables and are estimates.

### Release 1.2

Release 1.2 lowers idle power at the ungated clock tree (the specification's Power section), with every
other target of release 1.1 held. Its goal was idle cell power at most 13.0% of full load and at most
1.234 mW (13% of release 1.1's full load). The first attempt, run `release-1-2` (commit 2a55af5),
held 99 of the ungated root's 114 sinks in a region beside the clock pad and read 13.7% (1.311 mW). The
chain of repeaters that still carried `clk` 1.7 mm west to the FIFO's read side and to the AFE clock
mux's test input took about 0.29 mW. The second attempt, run `release-1-2b` (commit 9fca972), holds
the FIFO's read side in the region too and gates the clock muxes' test clocks with `test_mode` beside
the root, so no ungated wire leaves the region. It reads 12.3% (1.135 of 9.202 mW), which meets the
goal, with partial load at 25.4%. The ungated tree's wire fell from 1,147 fF in release 1.1 to 520 fF.
The kit's extra DRC rules passed, 0 markers, on release 1.1's layout (run `extra-drc-1-1`, 5,472 s),
on the first attempt's (run `extra-drc-1-2`, 6,218 s) and on release 1.2's, once beside the sign-off
command (run `extra-drc-1-2b`, 2,965 s, on a faster machine) and once alone on the machine after the
run of record had ended (run `extra-drc-1-2b-alone`, 2,630 s), not at the start of a session.

## Open items

- `otc_chip:routing:top_layer` is a `tool:` row: the check counts each port's pin as signal wiring ('ports
  count too' in its help), and this chip's 46 signal ports are its bond pads on their own TopMetal2 (tried
  again with signoff 1.6d in run `release-1-2b`: the same 46 nets). `make layer-check` stands in
  for it: 0 of 51,725 signal and clock nets of run `release-1-2b` have a wire or via above Metal5. It is
  the one item that keeps releases 1.1 and 1.2 from `SIGNOFF PASS` under `--release`.
- Two mutants of the sign-off command's draw survive the port-level testbench, and neither changes
  anything at the ports in `func`: survivor 16, `u_cg_iq.enable_q` stuck at 1, which holds the I/Q
  memories' clock gate open, and survivor 21 (new in release 1.2), `test_mode` stuck at 1 at the test
  enable of the AFE clock mux's test gate, which clocks the wire to that mux in `func` (run
  `release-1-2b`). `make idle-clock` catches both on the RTL (`make idle-clock-test`), but it cannot
  stand as an extra bench of the sign-off run, because an extra bench may not reach inside the chip
  and the mutant run simulates a flattened netlist in which its probes do not exist.
- The scan stitch moves the test enable of the clock muxes' test gates from `test_mode`, as the RTL
  has it, to `scan_en`, as on every clock gate (design review W1). The gates behave the same in every
  legal mode, and no check compares that pin, so the final netlist differs there from the RTL. The
  stitch should take only the gates whose test enable synthesis tied low; that change waits for a
  layout that is rebuilt anyway.
- The kit's extra DRC rules do not run in the release run: `signoff/otc_chip.toml` sets
  `decks.extra_rules = false`, as a release run of over 10,000 cells does, since the first extra deck
  alone ran over 80 minutes in run `release-1-1-signoff`. They run on their own with
  `signoff/otc_chip_extra_drc.toml` (`make extra-drc`), which shares every other setting through
  `signoff/otc_chip.common.toml`. On release 1.1's layout (the build of run `release-1-1c`) it passed
  3 of 3 items with 0 markers in 5,472 s (run `extra-drc-1-1`); the earlier run there with a run-time
  copy of the configuration had passed too, in 9,578 s, and was wrongly recorded as stopped. On release
  1.2's layout it passed 3 of 3 items (863 rules) with 0 markers in 2,965 s (run `extra-drc-1-2b`)
  and, alone on the machine, in 2,630 s (run `extra-drc-1-2b-alone`).
- The east region is not a fence (design review V2): placement moves the held sinks in after global
  placement and prints how many lie outside it after each placement step, and no check fails on that
  count. In run `release-1-2b` it read 0 of 114 after both steps.
- The ungated clock tree's rule of twice the minimum spacing is the project's own: the sign-off
  command notes that 'nets with a non-default rule were held to the LEF's spacing, not to that
  rule's', so it does not judge that rule. Its effect shows in the extraction (the tree's wire
  capacitance 1,266 fF against 1,954 fF in run `release-1-1b`, record of run `release-1-1c`).
- The idle figure of run `release-1-2b` counts 18.5 uW in the five wire repeaters from the `spi_sck`
  pad to the SPI clock mux, although the idle activity has no `spi_sck` edge; their pins appear to
  take the clock's own activity in the power report. It was not examined further and errs high.
- The sign-off command's notes on what it left out (run `release-1-2b`, the same as release 1.1's): equiv compares only with
  `scan_en` and `test_mode` at 0 and does not compare `scan_out[3:0]`; antenna is not checked on the
  inputs of `sg13g2_IOPadOut30mA` and `bondpad_70x70` for want of ANTENNAGATEAREA; power leaves out
  glitch power; the extraction's rules are nominal only, max and min RC being its capacitance times 1.12
  and 0.88; the router's checker skips some LEF58_ENCLOSURE rules; crossings takes Gray coding, pulse
  widths and data stability from the bench; the IR check leaves out the pads' own current and solves
  with ideal supplies at the five pad points of each rail; drc and lvs do not look inside the kit's
  SRAMs, pads and fillers. The rtl comparison of the RTL with the final netlist passed 7 of 7 items but
  is not a full proof: in its own words, '14 of 21594 compare points rest on 20000 random cycles
  (u_pathproc.power[14], u_pathproc.power[15], u_pathproc.power[16] and 11 more)', the next-state
  functions of `u_pathproc.power[14]` to `power[27]`, the squarer's upper bits. Release 1.0's run had 9
  of 18,822 such points (`u_pathproc.square[14]` and others), which its documents did not state.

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
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv`, the figures that `signoff run --record` wrote in run `release-1-2b` |

## Building and testing

The project needs the installed tools `signoff` (the sign-off command), Yosys with `read_slang`,
OpenROAD, KLayout, Verilator, Icarus Verilog and Python 3, and the IHP SG13G2 kit in `$PDK_ROOT`. The
drop maps of `signoff/scripts/ir_rails.py` need matplotlib (`python3 -m pip install matplotlib`).

The test command is `.ci/run`, which runs `make ci`: the sign-off command's lock, design, bench,
coverage and mutant checks, the flow through placement with its report checks, the early sign-off on
the placed database, the floorplan check, the memory BIST fault runs on the RTL, the idle clock check,
the unequal-strength coupling test on the model with the inputs on which it must fail, and the SPI
read-ahead test. Other targets:

| target | what it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | the flow up to each stage, under `build/otc_chip/` |
| `make cts`, `make route`, `make finish`, `make gds` | clock trees, routing, final database and GDS |
| `make eco` | the ECO rounds on the routed database (functional, shift, then hold in both modes at every corner), which `make finish` includes |
| `make handoff` | GDS, LEF, Liberty and SPEF at each corner, netlist and SDC by mode in `build/otc_chip/handoff/` |
| `make signoff` | everything from a clean build, the full sign-off run with `--record` and the project's own checks |
| `make own-checks` | the own checks of the final layout, each with the test that shows it failing on a bad input |
| `make reports` | timing per mode, design figures and the picture of the placed design |
| `make congestion-map` | the global router's usage per gcell of a placed stage (`CONGESTION_STAGE`, default `3_3_place`) as a picture |
| `make functional-path` | the worst func setup path at the slow corner beside the worst one that scan neither starts nor ends |
| `make early` | `signoff run --early` on the placed database |
| `make bist-fault`, `make bist-fault-netlist` | memory BIST with one stuck SRAM cell a run, on the RTL or the final netlist |
| `make idle-clock` | the gated clocks of the I/Q and path memories in idle and the clock muxes' test clocks in func, probed inside the chip |
| `make coupling-unequal` | the weak path's share of a touch on a stronger path of its detector, on the model, within +-1% over every detector and ordered tone pair at 4 to 1 and 1 to 1, sampled on time and a cycle late, and at full scale; `make coupling-unequal-test` requires it to fail with the release 1.0 drive, without the pause and with identity weights |
| `make spi-readahead` | the words that an SPI read fetches ahead, on the RTL of `otc_spi`, against the interface specification |
| `python3 model/otc_model.py --check tests/cases` | the committed cases equal the model's output |
| `tests/run_lanes.sh` | reconstruction at 2, 4 and 8 lanes against the model |
| `tests/run_xcheck.sh [netlist]` | four-state reset simulation |
| `tests/scan/run_scan.py DATABASE` | scan shift through the four chains |

The own checks of `make signoff` are the four-state reset (`xcheck`), scan shift (`scan-check`), lanes,
the model, idle and partial power (`power-check`), the per-rail drop and supply pads (`ir-check`),
electromigration (`em-check`), the signal layers (`layer-check`), core utilization
(`utilization-check`), clock insertion and skew (`clock-check`), the AFE output time and input hold
(`afe-timing`), the worst functional path (`functional-path`), the BIST fault runs on the final
netlist, the idle clock rule and the unequal-strength coupling. Each named check has a
`-test` target that runs it on a bad input in `tests/cases/` and requires it to fail.

Sign-off's `otc_chip:routing:top_layer` item counts the bond pads' own TopMetal2, where the ports stand,
as signal wiring above Metal5, so it stays a `tool:` row of `signoff/pending`; `make layer-check`
stands in for it and finds no signal or clock wire or via above Metal5 on the final database.

Every stage reruns when the content of its inputs changes, so a fresh checkout rebuilds from the
committed files. `build/` may be a link to a scratch folder.
