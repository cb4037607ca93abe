# Kafue-CORR

Kafue-CORR is the warped local correlation unit of an optical-flow and stereo
NPU. At each pyramid level it upsamples the coarse flow, warps the second
feature map by it through a tile cache, and correlates every first-map pixel
against a 7x7 window of the warped map in seven dot-product lanes. The 49 costs
of a pixel leave as INT8 on the east edge. The block is `kafue_corr`, one flat
partition in ASAP7 with 18 SRAM macros, clocked at 943 ps.

![routed layout](doc/layout_routed.png)

*Routed layout of the base signed off at 5f2f946, units coloured and supply grid left out, drawn by `flow/routed_picture.tcl`.*

## Releases

| release | commit | state |
| --- | --- | --- |
| 1.0 | d896327, which is 1bba274 plus the README's own commit | released, base **SIGNOFF PASS** with 29 checks including `lock`, B stepping **SIGNOFF PASS** with 30 checks |
| 1.1 | none yet | in progress, not released (see below) |

### Release 1.0

The release run, one uninterrupted `make signoff` from an empty build folder,
gave SIGNOFF PASS for both steppings (record Respin marker rounds under
routing blockages, Release run, and row `22_respin_rounds, release` of Runs).
The base's figures equal those of the earlier build of the same flow at
5f2f946. The B stepping's marker rounds went 13, 5, 3, 2, 0, and it signed
off with setup +3.8 ps at SS and hold +11.0 ps at FF. `.ci/run` on a clean
clone of 1bba274 passed in 14.4 minutes (details in Project notes, Release 1.0).

### Release 1.1 (in progress)

Release 1.1 rebuilds the base's clock network (specification, Clock trees).
It is not released, and no database of it has been signed off. The figures
below come from build m5: the stages of build m4 (c231d86) up to the routed
database, on the placement of release 1.0, then the repair rounds of the
flow at 8f24708 and the final stage at 44590ec (record Clock trim on
extracted wires). Later commits change the tree stage's port nets (build
m6, routed only) and the documents.

| part | state | record |
| --- | --- | --- |
| specification, Clock trees and Floorplan | written: top tree, taps, gates cloned by tap area, trims, targets and their derivation; macro offsets not yet derived | |
| review rows C1 to C5 | in the review table | |
| clock report | holds every row of the Clock trees table and fails on a miss; on release 1.0's database it misses 9 | Clock network of release 1.0, measured |
| common part, clock census, clock points | `scripts/clock_common.tcl`, `scripts/clock_census.tcl`, `scripts/clock_points.tcl` with `scripts/clock_points_diff.py` | Clock network of release 1.0, measured; Clock trim on extracted wires |
| where the balance moved | on m4 the top tree's wide nets came 17 to 48 ps later at the taps on extracted wires than on the global route, unevenly by quadrant; the gates' and taps' own trees moved by less than 14 ps | Clock trim on extracted wires |
| clock trim on extracted wires | both repair rounds trim taps, gates and macro pins on extracted wires, in whole pads and RVT or SLVT pads (`flow/clock_fine.tcl`); the second round moves or splits far register clock pins | Clock trim on extracted wires |
| m5, second repair round, and final | **clock rows met but one**: `clk` mean 405.0 ps, sinks -13.9 / +14.9 ps, 0 of 83 gated branches beyond 12 ps, means 0.6 ps apart; clock pin slew **61.0 ps** at two bank registers (limit 60) | Clock trim on extracted wires |
| m5, final (from the second round) | `signoff run` without the function group: **SIGNOFF FAIL** on routing (3 Rect Only markers where the five-track wire of `clk` meets its pin) and electrical (slew on three tile-cache nets, which the last fixes would have repaired); 19 checks pass. Setup +7.0 ps at SS with no last fix, hold +2.6 ps at FF, 144.4 mW, clock power **6.33 mW** (1.0: 7.94, target 5.55), skew 30.4 ps, common part 0.573, 1,418 clock cells (1.0: 2,096), **4,921 hold buffers** (target 3,854) | Clock trim on extracted wires |
| last fixes on m5 | **stopped**: markers after four reroute rounds (20, 6, 4, 2, 2) in the west column | Clock trim on extracted wires |
| port nets at minimum width | the tree stage no longer puts the five-track rule on `clk` and `axil_clk` (7d2200a); build m6 routed it with no router violation, where m4 and m5 left three; no repair round on m6 yet | Clock trim on extracted wires |
| repair rounds | one corner a session, parasitics first; routed on the new tree (m5) | Repair rounds one corner a session |
| one marker check | `flow/marker_check.tcl` for the last fixes and the respin | |

## Results of release 1.0

Every figure comes from the base in the release run. Sign-off's figures are
its own, and the others come from the report that the last column names.

| target | required | measured | run |
| --- | --- | --- | --- |
| core clock, setup at SS with 5% derates | 943 ps, WNS >= 0 | +3.9 ps at sign-off (+115.5 ps at TT, +163.0 ps at FF) | `signoff run` |
| hold | WNS >= 0 | +11.0 ps at FF, +15.8 ps at TT, +15.1 ps at SS | `signoff run` |
| AXI4-Lite clock | 1,886 ps | +458.6 ps setup at SS on the final database | `make final` |
| clock trees | specification, Clock trees, as it stood at release 1.0: mean at most 500 ps, every sink within 47 ps of its clock's mean, gated branches within 12 ps of the registers' mean, the two means within 12 ps, clock pin slew at most 60 ps | **five rows missed** on the flow's SPEF at SS (late-derated arrivals): `clk` mean 535.9 ps (484.7 to 603.7), sinks -51.2 / +67.8 ps from the mean, 15 of 42 gated branches beyond 12 ps (worst `u_rotator/u_select_gate` +33.2 ps against the ungated registers' 531.2 ps), means 32.1 ps apart (`axil_clk` 496.7 to 508.9 ps). Clock pin slew 120.0 ps at the clock pin of tile-cache macro `g_macro[5]` (record Clock network of release 1.0, measured); sign-off's `clocks` check, which reported 35.0 ps, passes. At sign-off every clock check of sign-off passes (skew 91.2 ps, port registers within 42.1 ps of the mean) | `make signoff` (clock report, which in this release failed only on unclocked sinks and did not check the table), `signoff run` |
| throughput | 7 x 16 / M cycles a vector | 28.0 at M = 4, the locked 28 | bench `workload`, `scripts/check_figures.py` |
| latency, first beat after the completing beat | <= 36 cycles | 26 (worst of 12 runs) | `signoff run`, `scripts/check_figures.py` |
| placed cells | about 48,000 | 73,516 routed (57,336 logic cells) | `signoff run` |
| SLVT share of cells | <= 28% | 22.2% routed | `scripts/check_targets.sh` on the final database |
| spare cells | >= 2% of cell area, every cell within 30 um | 2.17% routed, worst cell 27.9 um from a cluster | `scripts/check_targets.sh` on the final database |
| outline | fixed, die at most 48,800 um2 | die 322.704 x 151.2 um (48,792.8 um2), core 318.384 x 146.88 um, 51.3% utilisation routed | `make check-floorplan`, `signoff run` |
| scan | 16 chains, 15 on clk within 10% | all 16 shift correctly on the final netlist (6,022 scan flops) | `scripts/scan_shift.sh` in `make signoff` |
| routing layers | M1 to M7, M8 and M9 for power | signal routing on M2 to M7, 0 violations, 653,255 um | `signoff run` |
| DRC, LVS, antennas | clean | drc, lvs and routing pass (ASAP7 has no LVS deck, so pins are traced). The kit gives no antenna rules to sign-off, and the router's own check found none | `signoff run` |
| slew | 320 ps | no pin over it at any corner (`electrical`) | `signoff run` |
| mutants | 85% of 30, 70% of 20 in control | pass (90%, 80%) | `signoff run` |
| coverage of the RTL | 90% of lines and branches | 99.9% and 99.8% | `signoff run` |
| static IR drop | <= 3% per rail | 1.54% (10.8 mV) | `signoff run`, record Power grid over the macros |
| power | measured | 146.2 mW on the workload, 120.1 mW of it in the macros (typical-only SRAM views, an estimate) | `signoff run` |
| I/O budgets | 380 / 330 / 900 ps | in the SDC, and as numbers in the hand-off SDC of each mode and corner, timed in the sign-off run's slack | `signoff run`, `make views` |

## What is closed and what is open

Release 1.0 closed sign-off of both steppings, the pending list (empty) and
the test command on a clean clone. The clock trees miss five rows above, and
the placed cells exceed the planned 48,000. The other open items are the
known weaknesses below, explained in Project notes, Known weaknesses.
Release 1.1 has closed the clock report, the common-part, census and
clock-points scripts, the single marker check and the clock trim on
extracted wires, which on m5 meets the mean, spread, gated-branch and
two-clock rows on routed wires. Open for release 1.1: the clock pin slew
(61.0 ps at two pins), the last-fixes stage on the new tree (it stopped on
corner-spacing markers), setup margin, hold buffers and clock power against
the specification's targets, the macro offsets, the bank registers by their
macros, the B stepping on the new base and a full `make signoff` of both
steppings from one commit.

## Known weaknesses

- The clock trees of release 1.0 miss five rows of the specification's Clock trees table (figures above), since a balance made on one set of parasitics does not hold on the next. The clock report measured them but failed only on an unclocked sink.
- The new trees of release 1.1 are balanced at the tree stage and the global route on estimates that take every clock wire as a minimum-width track, which misjudge the top tree by 17 to 48 ps at the taps. Only the repair rounds' trim on extracted wires brings the branches within 12 ps (m5), so the balance before routing is not a measure of the result.
- On m4 and m5 the five-track rule also covered the port net `clk`, and where its wide wire met the 24 nm pin the router left three `Rect Only` violations on M5, which sign-off's `routing` check counts. The tree stage now keeps the port nets at the minimum width, and m6's route has no violation; no repaired database with this change exists yet.
- The tree builder's dummy loads stay in the gates' trees; one (`clkload216`, 4.4 to 6.0 fF) sits on the leaf whose two bank registers see 61.0 ps of clock slew on m5.
- The last-fixes stage routes its fixes among held wires and, on m5, left two corner-spacing markers after four rounds in the congested west column. The respin's rounds put routing blockages over markers; the base's stage does not.
- The repair's hold-chain step finds hold buffers with `get_cells hold*`, which misses the 925 of release 1.0's tree stage whose names lie inside a module (such as `u_warp/u_fill_in/hold9467`).
- Setup closes with only +3.9 ps at SS. The bank registers' placement by their macros (review class 3) was not done, and the `u_cache/lower_taken` to `bank_word` paths carry about 90 ps of clock skew.
- The repair rounds of release 1.0 timed both corners at once and read the constraints before the parasitics. They now time one corner a session with the parasitics first, under a setup guard in the hold session that holds for each endpoint's worst fast-corner path only; the new rounds were routed on m5, whose final database has not passed sign-off (records Repair rounds one corner a session, Clock trim on extracted wires).
- Each repair round routes the whole block again (about 40 minutes and 30 GB on 8 threads), because the router does not keep M2 and M3 corner spacing against held wires.
- Seven mutants survive, with the bars met. Three are proved equivalent and two are killed only by the long level run by hand.
- The lost resets of `coordinate_valid` and `first_half` are neither killed nor proved. They act only on a one-cycle core reset during a sample in flight.
- Whether the detailed route and the repair rounds repeat exactly is not shown. The tree stage stopped mirroring at 9da8251 and repeats.
- The database of 9f5329e carries bank-clock names that the flow's timing read without parasitics until ca8d2b1. Sign-off timed them in full.
- The release run's checkout moved from e2b8fbf to 6b386ea while the base's stages ran, so it is not a run of one commit.
- `repair_timing` stops on a net routed to one pin (RSZ-0074) and the stage retries. `repair_design` is not run for the same reason.
- `DONE` can come one `axil_clk` cycle later when a level ends on an input beat. The interface allows both.
- Strips of four columns or fewer run slower than one pixel every 28 cycles.
- The `rst_n` paths to the ready registers meet their 470 ps budget only by tens of picoseconds at placement.
- The B stepping's port-level bench repeats the stream drivers and level loading of the other two benches (about 150 lines each). The global-route stage writes its trim round out twice.
- Timing repair inside an incremental global route crashed the detailed placer, so the stage legalises on its own and routes the whole design again.

## Building and testing

The tools must be on `PATH`. They are the project's sign-off command `signoff`
(only its SIGNOFF PASS counts as sign-off), OpenROAD with OpenSTA,
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout and Python 3 with NumPy.

| command | does |
| --- | --- |
| `make ci` | the test command, from the bench and mutants to the early sign-off run on the placed database |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final`, `make gds`, `make views` | the flow stages, each saving its outputs under `build/kafue_corr/` |
| `make signoff` | every stage, `signoff run` in full on the base and the project's own scripts, then the B stepping built and signed off |
| `make respin`, `make b-checks`, `make signoff-b` | the B stepping alone, into `build/kafue_corr_b` |
| `make check-floorplan`, `make check-flow`, `make check-targets`, `make xcheck`, `make scan-shift`, `make clock-report`, `make check-figures` | the project's own checks |
| `make adopt-hashes` | takes over a build folder kept from an earlier checkout |

`make ci` is the test command, and `.ci/run` installs what is missing and
runs it. Project notes holds the full commands table, the own checks with
the bad inputs that failed them, and the layout of the repository.

## Documents

| document | path |
| --- | --- |
| Kafue-CORR specification | `doc/specification.rst` |
| Interface | `doc/interface.rst` |
| Integration | `doc/integration.rst` |
| Design review | `doc/design_review.rst` |
| Project notes | `doc/notes.rst` |
| Physical design flow | `flow/README.rst` |
| B stepping, functional side | `eco/README.rst` |
| Runs, with a record of each run that decided something | `runs/README.rst` |
