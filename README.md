# Hematite-OTC

Hematite-OTC is the optical tomography processor of a display's pen and touch controller, built as one
flat chip, `otc_chip`, in IHP SG13G2 with its own ring of 64 pads. It drives 64 emitters with tones
held for a round in eight slots a frame, demodulates the 12-bit samples of an external AFE with a
lock-in, unmixes the tones of each group by least squares, tracks the baselines of 3,072 light paths,
builds a 32 x 64 sinogram, reconstructs a 64 x 64 image by filtered backprojection and reports up to
ten contacts, sized and classed as pen or finger, to a host over SPI. The core runs at 116 MHz, with
about 39,000 cells and ten SRAMs.

![otc_chip after routing](runs/2026-12-23-release-1-1-signoff.png)

The picture is the final layout of run `release-1-1-signoff`, with the legend naming each colour: the
path memories along the north edge, the I/Q memories in the south-west with the unmixing beside them,
the four sinogram banks around the centre channel that holds the reconstruction, and the image memory
in the south-east, inside the ring of 64 pads.

The RTL is frozen again at release 1.1 (the specification's section on the RTL freeze): the die is
2,603 um square with a core of 1,879.2 x 1,882.4 um, and a later RTL change needs a reason from a
report, a review or a failing test.

## Releases

| release | design | what changed | run of record | sign-off command | rebuild |
|---|---|---|---|---|---|
| 1.0 | commit f483b00 | first release | `release-signoff` (`runs/2026-12-22-release-signoff.rst`) | `SIGNOFF OPEN`, open only on the `tool:` row; `--release`: `SIGNOFF FAIL` on that row alone | `git checkout f483b00 && make signoff` |
| 1.1 | commit d36954b | tone unmixing (review case S3): drive held for a round with a pause, least-squares unmixing, `UNMIX` registers, `ID` version 2 | `release-1-1-signoff` (`runs/2026-12-23-release-1-1-signoff.rst`) | not signed off: electrical failed (fix b205180), DRC density markers, the `tool:` row open, and the run ended before its verdict | `git checkout d36954b && make signoff` |

## Targets

Status of release 1.1: **not signed off**; the sign-off command failed electrical and did not reach its verdict. Run `release-1-1-signoff` ran `make signoff`
on a fresh clone of commit 6a140d5, with an empty build folder beside the repository so that the lock is
compared (record `runs/2026-12-23-release-1-1-signoff.rst`). The flow stopped in the ECO's hold round on
a clock-pin slew that a larger buffer could not mend; the round was fixed in commit d36954b (a far clock
driver moves to its flops), the clone was fast-forwarded to it, and the flow went on from the changed
stage (`make gds handoff stage-reports`, the stages depend on their inputs' content). The sign-off
command and the own checks then ran on that build as `make signoff` runs them. So the release run is
not one uninterrupted `make signoff`, and d36954b is the release commit.

The sign-off command failed `electrical` (11 of 19: one clock buffer at fanout 16 against 8, and two
320 um nets at 2.78 ns against a slew limit of 2.51 ns at the slow corner), and the `tool:` row of
`routing` stays open. The ECO fix for the electrical misses (commit b205180) was run on the same
hold-round input: electrical 19 of 19, slack 42 of 42 and clocks 16 of 16 in a `--only` run
(`eco-trial-1-1`), but no full sign-off run has been made with it. The own checks found one miss: idle
power at 15.5% of full load against the specification's 15%.

| target | limit | measured (1.1) | run |
|---|---|---|---|
| weak path's share of a touch on a stronger path of its detector, at 4 to 1 and 1 to 1 (review case S3) | +-1% | 0.00% on the model over every detector and ordered tone pair, sampled on time and a cycle late, and at full scale (1.0: -78.8% to +41.7%); 0.00% through the RTL in both groups with the sampling lag | `make coupling-unequal`; bench `soft_afe` |
| coupling between the tones of a slot (table in `tests/cases/coupling.txt`) | 0.1% | 0.018% worst pair (1.0: 12.53%) | `model/coupling.py` |
| tone at the ADC's full scale, no saturation | none saturates | largest \|I, Q >>> 10\| 86,329 and \|a\| 86,533 of 131,071 | `make coupling-unequal`; bench `soft_afe` |
| core clock, slow corner 1.08 V 125 C, 3% uncertainty, 5% OCV, extracted | 8.62 ns | met, worst +0.329 ns (`scan_in[0]` into `u_afe.sample_data[0]_reg/SCD`, which `scan_en` at 0 never selects); worst functional path +0.442 ns (`u_regs.irq_reg` to `irq`), worst between registers +0.762 ns (`u_peak`) | `release-1-1-signoff`, `make functional-path` |
| shift mode, 25 MHz | 40 ns | met, worst +0.902 ns | `release-1-1-signoff` |
| hold, every corner, func and shift | 0 with 50 ps uncertainty | met: +0.065 slow, +0.040 typical, +0.003 fast (+0.019 fast with fix b205180) | `release-1-1-signoff` |
| AFE and SPI port budgets | 22.4 ns, min 2 ns; 45% | as the limits give them in the SDC; sdc and constrained checks pass | `release-1-1-signoff` |
| irq out of its register within the cycle, into 10 pF | 0 ns output delay | met by 0.442 ns at the slow corner | `release-1-1-signoff` |
| AFE outputs after the `afe_clk` pad edge, into 10 pF | 12 ns | 7.573 ns at the slow corner (`emit_tone[5]`) | `release-1-1-signoff`, `make afe-timing` |
| AFE input hold at the fast corner | 0 | met by 2.938 ns (`afe_data[10]`) | `release-1-1-signoff`, `make afe-timing` |
| clock insertion delay and skew | the specification's clock tree bounds | `clk` spread 3.432 ns (bound 6.5) over 5,909 sinks; `afe_clk` latest sink 2.080 ns (bound 2.55), skew 0.475, at the slow corner | `release-1-1-signoff`, `make clock-check` |
| port skew, clock-pin slew | 0.5 ns (1.2 in shift); 150 ps typical | clocks check 16 of 16 passed | `release-1-1-signoff` |
| slew, capacitance and fanout | Liberty limits | **missed**: 4 pins over slew (2.784 ns against 2.507), one clock buffer at fanout 16 against 8; 19 of 19 with fix b205180 (`eco-trial-1-1`) | `release-1-1-signoff` |
| core utilization | at most 63% | 58.87% (1.0: 54.80%) | `release-1-1-signoff`, `make utilization-check` |
| cells | about 38,500 by the plan (limit 64,000) | 39,211 at the first synthesis; 51,022 placed with the tree, repair, scan and diodes | `first-synthesis-1-1`, `release-1-1-signoff` |
| contacts ready after the last sample | 93,000 cycles | 69,521 cycles | bench `workload` |
| slot readout within its gap | 1,000 of 1,160 cycles | 789 cycles | bench `workload` |
| idle standard-cell power | 15% of full load | **missed**: 15.5% (1.491 of 9.610 mW; 1.0: 13.9%) | `release-1-1-signoff`, `make power-check` |
| partial-load power, SRAMs included | 35% of full load | 27.2% (3.862 of 14.179 mW) | `release-1-1-signoff`, `make power-check` |
| memory BIST on the final netlist, and with one stuck cell a macro | pass; the faulty macro alone | gatesim 14 of 14, BIST included; 11 of 11 fault runs on the final netlist | `release-1-1-signoff` |
| scan shift through every chain, four-state reset | pass | four chains of 1,594 flops; no control output unknown after reset | `release-1-1-signoff` |
| LVS | clean | 26 of 26 items | `release-1-1-signoff` |
| DRC, static IR drop and EM per rail | no marker; 2% at 1.25 x; LEF limits | **DRC missed**: the kit's density deck marks four 800 um windows (Metal2 24.7% and Metal5 23.3% to 24.8% against 25%, x 400 to 1,600, y 800 to 2,000 um); the front, back, wells and five extra decks had finished, the sixth extra deck had not when the session ended, so the drc check gave no verdict. IR check of the sign-off command passed (2 of 2 items); the own drop maps and EM did not run | `release-1-1-signoff` |
| signal wiring above Metal5 | none | 0 of 51,449 signal and clock nets | `release-1-1-signoff`, `make layer-check` |
| mutants of the sign-off command's draw | 26 of 30 and 14 of 20 | 28 of 30, control 18 of 20 at d36954b; 29 of 30 and 20 of 20 with the tests of commit f9d0d7b (`--only` run) | `release-1-1-signoff` |

Power figures rest on the kit's typical SRAM power tables and are estimates.

## Open items

- Electrical: the release layout has one clock buffer at fanout 16 (the tree builder hung 16 leaf
  buffers of one register gate on its root buffer) and two 320 um nets driven by `sg13g2_o21ai_1` at
  2.78 ns, which the ECO's earlier rounds missed because they repair on estimated parasitics. Fix
  b205180 splits and buffers them in the hold round on the extraction; it passed electrical, slack and
  clocks in a `--only` run, and a full sign-off run with it is the next step.
- Idle power: 15.5% of full load against 15% (release 1.0: 13.9%). The weight file sits behind its own
  gate, but the idle cells rose by 0.2 mW: the clock tree takes 0.636 mW of the 1.491 mW in idle,
  `u_seq` 0.173 mW and `u_regs` 0.119 mW. The register file now stands in the west beside the
  unmixing, farther from the clk pad, and its ungated part grew; the split by cell has not been made
  yet. Listed in `signoff/pending` as `idle_power`.
- `otc_chip:routing:top_layer` is a `tool:` row: the check counts each port's pin as signal wiring ('ports
  count too' in its help), and this chip's 46 signal ports are its bond pads on their own TopMetal2 (tried
  again with signoff 1.6d in run `release-1-1-signoff`: the same 46 nets). `make layer-check` stands in
  for it: 0 of 51,449 signal and clock nets have a wire or via above Metal5.
- One mutant of the sign-off command's draw survives the port-level testbench: `u_cg_iq.enable_q` stuck at
  1, which holds the I/Q memories' clock gate open. The idle-clock testbench that catches it (`make
  idle-clock`) cannot stand as an extra bench of the sign-off run, because an extra bench may not reach
  inside the chip and the mutant run simulates a flattened netlist in which its probes do not exist.
- The sign-off command's notes on what it left out: equiv compares only with `scan_en` and `test_mode` at
  0 and does not compare `scan_out[3:0]`; antenna is not checked on the inputs of `sg13g2_IOPadOut30mA`
  and `bondpad_70x70` for want of ANTENNAGATEAREA; power leaves out glitch power; the router's checker
  skips some LEF58_ENCLOSURE rules; crossings takes Gray coding and data stability from the bench;
  the IR check leaves out the pads' own current and solves with ideal supplies at the five pad points of
  each rail. The rtl comparison of the RTL with the final netlist passed 7 of 7 items but is not a full
  proof: in its own words, '14 of 21594 compare points rest on 20000 random cycles (u_pathproc.power[14],
  u_pathproc.power[15], u_pathproc.power[16] and 11 more)'. The undecided points are the next-state
  functions of `u_pathproc.power[14]` to `power[27]`, the squarer's upper bits (`rtl/points.txt` of the
  run). Release 1.0's run had 9 of 18,822 such points (`u_pathproc.square[14]` and others), which its
  documents did not state.
- DRC density: the fill leaves Metal2 at 24.7% and Metal5 at 23.3% to 24.8% in four 800 um windows over
  the west and centre (the unmixing and the register file now fill the west), against the kit's 25%.
  `flow/scripts/fill.py` adds its own fill on Metal2 to Metal4 only, since Metal5 met the minimum with
  the kit's fill in release 1.0. Own Metal5 fill, and denser Metal2 fill in those windows, are the next
  step. The back deck also lists 851 `Pad.fR_*` items of the pad ring; the sign-off verdict on them was
  not reached in this run.
- The run did not finish: the session ended while the last extra DRC deck ran, so the sign-off
  command's verdict line, its `--record` figures (`runs/signoff.csv` is still release 1.0's),
  `make ir-check` and `make em-check` are missing for release 1.1.
- Hold margin at the fast corner is thin: +0.003 ns in both modes on the release layout, against the
  50 ps uncertainty already in.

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
| `make idle-clock` | the gated clocks of the I/Q and path memories in idle, probed inside the chip |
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
