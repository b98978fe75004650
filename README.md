# Hematite-OTC

Hematite-OTC is the optical tomography processor of a display's pen and touch controller, built as one
flat chip, `otc_chip`, in IHP SG13G2 with its own ring of 64 pads. It drives 64 emitters with tones
held for a round in eight slots a frame, demodulates the 12-bit samples of an external AFE with a
lock-in, unmixes the tones of each group by least squares, tracks the baselines of 3,072 light paths,
builds a 32 x 64 sinogram, reconstructs a 64 x 64 image by filtered backprojection and reports up to
ten contacts, sized and classed as pen or finger, to a host over SPI. The core runs at 116 MHz with
ten SRAMs on a die 2,603 um square. The RTL is frozen at release 1.2 (the specification's section on
the RTL freeze). Release 1.2.1 is a metal-only ECO on release 1.2's layout that puts the test enables
of both clock muxes' test gates on `test_mode`, as the RTL has them.

![otc_chip after routing, run release-1-2-1](runs/2026-12-24-release-1-2-1.png)

The final layout of run `release-1-2-1`, with the path memories along the north edge, the I/Q memories
and the unmixing in the south-west, the sinogram banks around the reconstruction in the centre, and the
image memory in the south-east.

## Releases

| release | commit | sign-off run | `make signoff` | release run (`--release`) | kit's extra DRC rules |
|---|---|---|---|---|---|
| 1.0 | f483b00 | [`release-signoff`](runs/2026-12-22-release-signoff.rst) | `SIGNOFF OPEN` (open: routing) | `SIGNOFF FAIL` (failed: routing) | in the sign-off run's own drc (863 rules), 0 markers (`release-signoff`) |
| 1.1 | 29d172d | [`release-1-1c`](runs/2026-12-23-release-1-1c.rst) | `SIGNOFF OPEN` (open: routing) | `SIGNOFF FAIL` (failed: routing) | pass, 0 markers ([`extra-drc-1-1`](runs/2026-12-23-extra-drc-1-1.rst)) |
| 1.2 | 9fca972 | [`release-1-2b`](runs/2026-12-24-release-1-2b.rst) | `SIGNOFF OPEN` (open: routing) | `SIGNOFF FAIL` (failed: routing) | pass, 0 markers ([`extra-drc-1-2b`](runs/2026-12-24-extra-drc-1-2b.rst), again in `extra-drc-1-2b-alone`) |
| 1.2.1 | 8e4353a (base 1.2 at 9fca972) | [`release-1-2-1`](runs/2026-12-24-release-1-2-1.rst) | `SIGNOFF OPEN` (open: routing) | `SIGNOFF FAIL` (failed: routing; record 22 of 22) | pass, 0 markers, 863 rules, 3,733 s (`make extra-drc` in `release-1-2-1`) |

A release is rebuilt with `git checkout COMMIT && make signoff`. No release is signed off by the
sign-off command, because `--release` allows nothing open and each release run fails on the `tool:` row
of the routing check's `top_layer` item alone (Open items). Release 1.2.1 is judged by
`signoff/otc_chip_eco.toml` and the others by `signoff/otc_chip.toml`. Every other check passed in each
run, `record` included, and so did every own check (`OWN CHECKS PASS`). The release notes in each run record tell how
the release was reached.

## Targets

Release 1.2.1 is not signed off, on its `tool:` row alone. Every figure comes from run `release-1-2-1`
(commit 8e4353a, release 1.2's layout at 9fca972 with the metal-only ECO), unless a row names another
run, and every release 1.2 figure held to the last digit printed. Power figures rest on the kit's
typical SRAM power tables and are estimates.

| target | limit | measured | run |
|---|---|---|---|
| weak path's share of a touch on a stronger path of its detector, 4 to 1 and 1 to 1 | +-1% | 0.00% on the model (`make coupling-unequal`) and through the RTL with the sampling lag (bench `soft_afe`) | `release-1-2-1` |
| coupling between the tones of a slot | 0.1% | 0.018% worst pair (`tests/cases/coupling.txt`, `make model-check`) | `release-1-2-1` |
| tone at the ADC's full scale | none saturates | largest \|I, Q >>> 10\| 86,329 and \|a\| 86,533 of 131,071 | `release-1-2-1` |
| core clock setup, slow corner, 3% uncertainty, 5% OCV, extracted | 8.62 ns | +0.142 ns (`u_seq.state[1]_reg` to `u_seq.peak_busy_reg`, a functional path) | `release-1-2-1` |
| shift setup, 25 MHz | 40 ns | +1.142 ns (flow's final report) | `release-1-2-1` |
| hold, every corner, func and shift | 0 with 50 ps uncertainty | +0.022 ns | `release-1-2-1` |
| AFE and SPI port budgets | 22.4 ns, min 2 ns, and 45% | in the SDC, sdc and constrained checks pass | `release-1-2-1` |
| `irq` out of its register within the cycle, into 10 pF | 0 ns output delay | met by 0.484 ns at the slow corner (flow's final report) | `release-1-2-1` |
| AFE outputs after the `afe_clk` pad edge, into 10 pF | 12 ns | 7.623 ns at the slow corner (`emit_slot[2]`) | `release-1-2-1` |
| AFE input hold, fast corner | 0 | met by 2.850 ns (`afe_data[3]`) | `release-1-2-1` |
| clock insertion delay and skew, slow corner | the specification's bounds | `clk` spread 3.412 ns (6.5) over 5,909 sinks, `afe_clk` latest sink 2.145 ns (2.55) and skew 0.522 ns, `spi_sck` skew 0.455 ns (20) | `release-1-2-1` |
| port skew, clock-pin slew | 0.5 ns (1.2 in shift), 150 ps typical | 0.318 ns in func, 0.463 ns in shift, 123.19 ps (clocks 16 of 16) | `release-1-2-1` |
| slew, capacitance and fanout | Liberty limits | electrical 19 of 19 | `release-1-2-1` |
| core utilization | 52% for sizing, at most 63% after placement and ECO (derived) | placed 56.64% (`release-1-2b`), final 59.05% | `release-1-2-1` |
| cells | about 38,500 by the plan (limit 64,000) | 39,224 at synthesis, 51,342 with the tree, repair, scan and diodes | `release-1-2-1` |
| contacts ready after the last sample | 93,000 cycles at 2 lanes | 69,521 cycles (bench `workload`) | `release-1-2-1` |
| slot readout within its gap | 1,000 of 1,160 cycles | 789 cycles | `release-1-2-1` |
| idle standard-cell power | 15% of full load (release 1.2's goal 13.0% and 1.234 mW) | 12.3% (1.135 of 9.202 mW), goal met | `release-1-2-1` |
| partial-load power, SRAMs included | 35% of full load (release 1.2's goal at most the 26.5% of run `release-1-1c`) | 25.4% (3.497 of 13.771 mW) | `release-1-2-1` |
| memory BIST on the final netlist, and with one stuck cell | pass, and the faulty macro alone fails | gatesim 14 of 14, 11 of 11 fault runs failing their own macro alone | `release-1-2-1` |
| scan shift through every chain, four-state reset | pass | four chains of 1,594 flops, no control output unknown after reset | `release-1-2-1` |
| LVS | clean | 26 of 26 items | `release-1-2-1` |
| DRC | no marker | 3 of 3 decks (851 `Pad.fR_*` markers of the kit's pad ring noted and not counted), extra rules 0 markers (863 rules) | `release-1-2-1` |
| static IR drop per rail | 2% (24 mV) at 1.25 x | VDD 1.47 mV, VSS 1.98 mV (1.84 and 2.48 mV at 1.25 x), IR check 2 of 2 | `release-1-2-1` |
| electromigration per rail | LEF limits | worst wire 12.9% (VDD) and 24.7% (VSS), 37.2% on a cell pin's Metal1 | `release-1-2-1` |
| signal wiring above Metal5 | none | 0 of 51,725 signal and clock nets | `release-1-2-1` |
| netlist against the RTL handed over | the clock muxes' test gates' `SCE` on `test_mode` (specification, Metal-only ECO) | both on `test_mode`; the netlist differs from release 1.2's in exactly those two connections (`make netlist-diff`) | `release-1-2-1` |
| metal-only ECO | no cell added, removed, resized or moved; front-end masks unchanged | frozen 17 of 17 (0, 0, 0, 0 cells, 3 nets rerouted, Via2 to TopMetal2 held); changed masks Metal1, Via1 and Metal2 (`make mask-xor`) | `release-1-2-1` |
| mutants of the sign-off command's draw | 26 of 30 and 14 of 20 | 28 of 30 caught, control 20 of 20, survivors 16 and 21 (Open items) | `release-1-2-1` |

## Open items

- `otc_chip*:routing:top_layer` is a `tool:` row, tried again on release 1.2.1's layout with the same
  46 nets. The check counts each port's pin as signal wiring ('ports count too' in its help), and the
  46 signal ports are bond pads on their own TopMetal2. `make layer-check` stands in for it.
- Mutants 16 (`u_cg_iq.enable_q` stuck at 1) and 21 (`test_mode` stuck at 1 at the AFE clock mux's
  test gate) change nothing at the ports in func, so they survive the testbench. `make idle-clock`
  catches both, but it probes inside the chip and cannot be an extra bench of the sign-off run.
- Release 1.2.1 moves the clock muxes' test gates' `SCE` from `scan_en` to `test_mode` by ECO (design
  review W1). The scan stitch's loop, which still joins them to `scan_en`, is fixed only at the next
  full layout.
- The ECO's `[frozen]` table lists under `layers` the layers that must not change, Via2 to TopMetal2,
  since that is what the key means to the sign-off command. The layers that the change needs (Metal1,
  Via1, Metal2) are therefore the ones left out.
- The worst EM share on VSS, 24.7% of the LEF limit on a Metal1 rail and 37.2% on a cell pin, lies under
  the `u_recon` clock tree buffers that cross the channel between `u_sino0` and `u_sino1` (run
  `release-1-2-1`), where release 1.1 put a third of the current on that rail (run `em-1-1-rebuild`).
  Why the tree builder placed them so in release 1.2 was not shown. It is far under the limit.
- The release configuration leaves the kit's extra DRC rules out (`decks.extra_rules = false`, as in a
  release run of a design over 10,000 cells). They run on their own with `make extra-drc`.
- The east region is not a fence (design review V2). The floorplan check fails when a sink of the
  ungated `clk` root lies outside it after placement (`make floorplan-region-test` in CI), and placement
  still moves the sinks in by script.
- The sign-off command holds the ungated clock tree's nets to the LEF's spacing, not to the project's
  rule of twice the minimum spacing, so it does not judge that rule.
- Release 1.2.1's idle figure (run `release-1-2-1`) still counts 18.5 uW in the five repeaters from
  the `spi_sck` pad, which our power script gave the clock's full rate. Commit dea08ef, after the release,
  fixes the script (run `spi-sck-idle`). With it, release 1.2.1's layout reads 1.117 mW idle, 12.2% of
  9.187 mW, and 25.3% partial (`make power-check` on the build of `release-1-2-1`). The drop analysis
  still gives them the clock's rate, about 0.8 uW at the backprojection power.
- In run `release-1-2-1` the sign-off command left out these checks: equivalence other than with
  `scan_en` and `test_mode` at 0 and of `scan_out[3:0]`, antenna at the inputs of `sg13g2_IOPadOut30mA`
  and `bondpad_70x70` (no ANTENNAGATEAREA), glitch power, corner extraction (max and min RC are nominal
  times 1.12 and 0.88), some LEF58_ENCLOSURE rules in the router's checker, Gray coding, pulse widths
  and data stability in crossings (taken from the bench), the pads' own current in IR (ideal supplies at
  each rail's five pads), and the inside of the kit's SRAMs, pads and fillers in DRC and LVS. The rtl
  check passed 7 of 7 but is not a full proof, since 14 of 21,594 compare points
  (`u_pathproc.power[14]` to `power[27]`) rest on 20,000 random cycles.

## Hand-off views

`make handoff` builds the GDS, the LEF abstract, Liberty and SPEF at the slow, typical and fast
corners, the netlist and the SDC of each mode from release 1.2.1's final database (`6_final_eco.odb`),
in `build/otc_chip/handoff/`. The routed database and the sign-off report stay in `build/otc_chip/` and
`build/signoff/otc_chip_eco/`. The [integration notes](doc/integration.rst) list them with the pads,
clocks, bring-up, test and the per-rail figures. None of them is committed.

## Building and testing

The project needs the sign-off command `signoff` (see `signoff help`), Yosys with `read_slang`,
OpenROAD, KLayout, Verilator, Icarus Verilog, Python 3 with matplotlib (for the drop maps) and the IHP
SG13G2 kit in `$PDK_ROOT`. Every stage reruns when the content of its inputs changes, so a fresh
checkout rebuilds from the committed files. `build/` may be a link to a scratch folder. `runs/` holds
the table of runs, a record of each run that decided something, and in `signoff.csv` the figures that
`signoff run --record` wrote in run `release-1-2-1` (rows `otc_chip_eco`) and `release-1-2b` (rows
`otc_chip`).

The test command is `.ci/run`, which runs `make ci`: the sign-off command's lock, design, bench,
coverage and mutant checks, the flow through placement with its report checks, the early sign-off on
the placed database, the floorplan check and its region test, the BIST fault runs on the RTL, the idle clock check, the
unequal-strength coupling test with the inputs on which it must fail, and the SPI read-ahead test.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish`, `gds` | release 1.2's flow up to each stage in `build/otc_chip/`, `finish` with the ECO rounds |
| `make eco` | the ECO rounds on the routed database (func, shift, then hold in both modes at every corner) |
| `make eco-final`, `eco-gds` | release 1.2.1's metal-only ECO on `6_final.odb` (`flow/scripts/eco_test_gates.py`), and its GDS |
| `make eco-strap` | Metal1, Via1 and Metal2 at the AFE mux's test gate, release 1.2 beside release 1.2.1 |
| `make handoff` | the hand-off views |
| `make signoff` | a clean build of release 1.2 and its ECO, the sign-off run on `signoff/otc_chip_eco.toml` with `--record` and the own checks of the ECO's layout |
| `make own-checks` | the own checks of the final layout (below) |
| `make extra-drc` | the kit's extra DRC rules on the final GDS |
| `make netlist-diff`, `mask-xor` | release 1.2.1's netlist and GDS against release 1.2's: exactly the two `SCE` connections differ, the front-end layers are identical and only Metal1, Via1 and Metal2 change |
| `make floorplan-check`, `floorplan-region-test` | the floorplan and the placed design against the plan, the ungated sinks inside the east region, and the test on a sink moved out |
| `make reports` | timing per mode, design figures and a picture of the placed design |
| `make congestion-map` | a picture of the global router's usage per gcell of a placed stage (`CONGESTION_STAGE`, default `3_3_place`) |
| `make functional-path` | the worst func setup path at the slow corner beside the worst that scan neither starts nor ends |
| `make early` | `signoff run --early` on the placed database |
| `make bist-fault`, `bist-fault-netlist` | memory BIST with one stuck SRAM cell a run, on the RTL or the final netlist |
| `make idle-clock` | the gated clocks of the I/Q and path memories in idle and the clock muxes' test clocks in func, probed inside the chip |
| `make coupling-unequal` | the weak path's share of a touch on a stronger path on the model, at 4 to 1, 1 to 1 and full scale, over every detector, ordered tone pair and sampling lag. Its `-test` target must fail with the release 1.0 drive, without the pause and with identity weights |
| `make spi-readahead` | the words that an SPI read fetches ahead, on the RTL of `otc_spi`, against the interface specification |
| `python3 model/otc_model.py --check tests/cases` | the committed cases equal the model's output |
| `tests/run_lanes.sh`, `tests/run_xcheck.sh [netlist]`, `tests/scan/run_scan.py DATABASE` | reconstruction at 2, 4 and 8 lanes against the model, four-state reset, scan shift through the four chains |

The own checks are `xcheck`, `scan-check`, lanes, the model, `power-check` (idle and partial load),
`ir-check` (drop per rail, supply pads), `em-check`, `layer-check`, `utilization-check`, `clock-check`
(insertion and skew), `afe-timing` (output time, input hold), `functional-path`, the BIST fault runs on
the final netlist, the idle clock rule, the unequal-strength coupling, and the netlist and mask
comparisons with release 1.2. Each named check has a `-test` target that must fail on a bad input in
`tests/cases/`.
