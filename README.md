# Kafue-CORR

Kafue-CORR is the warped local correlation unit of an optical-flow and stereo
NPU. At each pyramid level it upsamples the coarse flow, warps the second
feature map by it through a tile cache, and correlates every first-map pixel
against a 7x7 window of the warped map in seven dot-product lanes. The 49 costs
of a pixel leave as INT8 on the east edge. The block is `kafue_corr`, one flat
partition in ASAP7 with 18 SRAM macros, clocked at 943 ps.

![routed layout](doc/layout_routed.png)

The picture is the routed layout of the fourth pass's second repair round
(RTL of ba93efa, the third pass's stages through routing, then the repair
rounds of `make eco` with the scripts of 2a1f7f7), with units coloured and
the supply grid left out, drawn by `flow/routed_picture.tcl`.
`doc/layout.png` is the placement of the same run (`flow/picture.tcl`), and
`runs/clock_tree.png` its clock trees on the same database
(`flow/clock_picture.tcl`).

## Status

**The design is not signed off today, and release 1.0 is not made.**

The base (A stepping) was signed off on the fourth pass's final database:
`signoff run` in full gave **SIGNOFF PASS** (29 checks pass, 5 not
applicable) with the configuration and pending list of e2cb1e5, and
`scripts/check_figures.py` passed on it (record Fourth pass). That database,
with every build folder, was lost when the machine was replaced, and the
flow does not build it again: on the new machine `make signoff` from a clean
checkout reproduced synthesis, placement and the clock tree exactly but not
the global route (954 hold buffers against 836, 784,388 um against 777,261),
although the global route repeats itself on the new machine at 12 and at 4
threads; the cause was not found (record B stepping on the base of record,
and the flow from a clean checkout). Sign-off of the database that it built
(commit 5e4eec1) gave **SIGNOFF FAIL**: 26 checks pass, `record` among them;
setup -10.4 ps at SS on one tile-cache bank path and six pins over the
slew limit (worst 477.5 ps) fail. The last fixes by name
(`flow/eco_last.txt`) now name that database's pins as well (1d8e95e);
with them the last stage routes cleanly, and `make final` on its database
gives setup +9.8 ps at SS and hold +11.7 ps at FF, with two pins still over
the slew limit: the scan-enable pins of spare cluster 13 (323.7 ps at SS,
325.3 ps at FF), whose fix failed to route cleanly. `make signoff` on it
gave **SIGNOFF FAIL** with 27 checks passing, `slack` (setup +9.8 ps, hold
+3.5 ps) and `record` among them; only `electrical` fails, on those two
pins, so the base is open.

The B stepping was signed off on neither base. Built on the base of record
by `make respin`, it left two corner-spacing markers after four rounds, one
against a held axil_clk leaf wire; the read strobe now drives the other
input of that NOR2 and the rounds go up to six (28801a1), which has not been
run to the end.

| item | state |
| --- | --- |
| specification, interface, review table | written (`doc/`); the specification derives the grid, states the outline as fixed numbers and the clock targets, and describes the B stepping |
| reference model and testbench | 12 listed runs pass; 7 mutants survive, 3 of them proved equivalent; `tests/long_levels.sh` (in `make ci`) runs the long level at heights 2045 to 2048 and width 2048 |
| RTL | frozen at c10d071, with the register-bit change of c94589c for the `rtl` check and the frame-height fix of ba93efa (specification, RTL freeze) |
| synthesis, floorplan, grid, scan, spares, placement | run; outline fixed at 322.704 x 151.2 um; macro grids on M5 to M7 |
| clock trees | trunks from the register trees' root buffers, balanced on the estimate and trimmed on global-route wires, last after the final full route, then mended on extracted wires by the repair (late sinks, far leaves); skew 109.3 ps on the final SPEF of the second repair round (112.8 in the third pass), every clock check of sign-off passes |
| global and detailed routing | no overflow, 0 violations |
| repair on the routed database | `make eco`: steps at the causes and setup and hold repair on extracted wires, then the whole block routed again from its guides (5_eco, 5_eco2); the last fixes by name route only their nets, with marker rounds (5_eco3); 0 router violations, sign-off's `routing` and `drc` pass on the second round |
| final stage, GDS, views | run; Liberty for both corners, each in a session of its own, LEF, netlist, SPEF, and a stand-alone SDC for each mode and corner |
| full `signoff run` | base of record: second repair round 25 checks pass; last fixes by name **SIGNOFF PASS**, 29 checks (database lost with its machine); rebuilt from a clean checkout on the new machine (5e4eec1): **SIGNOFF FAIL**, 26 pass, slack (setup -10.4 ps) and electrical (six pins) fail |
| metal-only respin (B stepping) | `make respin`, `make b-checks`, `make signoff-b`; signed off with three open rows on the second repair round's database; rebuilt on the base of record with two markers left; not signed off; see B stepping below |

## Results

Figures from the full sign-off run are sign-off's own; the others come from
the stage reports named in the last column, each recorded in `runs/` with its
commit. The flow run is the fourth pass (record Fourth pass): the third
pass's stages through routing (RTL of ba93efa, scripts of ba93efa through
the tree stage and of 9e37335 for routing), the repair rounds on the routed
database with the scripts of 8cbe5fd and 2a1f7f7, the last fixes by name of
5b092ca, and the sign-off runs with the configuration of 5b092ca (first run
`--record`); the bench and coverage are those of the sign-off run. That
database was lost with its machine; the database rebuilt from a clean
checkout on the new machine has its own figures in record B stepping on the
base of record, and the flow from a clean checkout (setup -10.4 ps at SS,
hold +3.5 ps at FF, 72,765 cells, 651,276 um of wire, 145.9 mW, IR drop
1.54%).

| target | required | measured | run |
| --- | --- | --- | --- |
| core clock, setup at SS with 5% derates | 943 ps, WNS >= 0 | +0.22 ps at sign-off (+127.6 ps at TT); -56.9 ps on 135 endpoints in the third pass | `signoff run`; record Fourth pass |
| hold | WNS >= 0 | +9.1 ps at FF, +15.6 ps at TT, +14.8 ps at SS | `signoff run` |
| AXI4-Lite clock | 1,886 ps | +462.1 ps setup on the final database | `make final` |
| clock trees | targets in the specification (Clock trees) | on extracted parasitics: clk 462.3 to 571.6 ps (mean 511.9, skew 109.3), axil_clk 477.4 to 489.0 ps, means 28.0 ps apart (second repair round); at sign-off port registers within 44.3 ps of the mean against 47.2, clock pin slew 51.6 ps at TT against 60, skew 93.6 ps | `make clock-report`, `signoff run` |
| throughput | 7 x 16 / M cycles a vector | 28.0 at M = 4, the locked 28 | bench `workload`, `scripts/check_figures.py` |
| latency, first beat after the completing beat | <= 36 cycles | 26 (worst of 12 runs) | `signoff run`, `scripts/check_figures.py` |
| placed cells | about 48,000 | 73,301 routed (57,336 logic cells) | `signoff run` |
| SLVT share of cells | <= 28% | 22.3% routed | `make check-targets CHECK_STAGE=6_final` |
| spare cells | >= 2% of cell area, every cell within 30 um | 2.17% routed; worst cell 27.9 um from a cluster | `make check-targets CHECK_STAGE=6_final` |
| outline | fixed, die at most 48,800 um2 | die 322.704 x 151.2 um (48,792.8 um2), core 318.384 x 146.88 um, 51.2% utilisation routed | `make check-floorplan`, `signoff run` |
| scan | 16 chains, 15 on clk within 10% | all 16 shift correctly on the final netlist (6,022 scan flops) | `make scan-shift` |
| routing layers | M1 to M7, M8 and M9 for power | signal routing on M2 to M7, 0 violations, 644,780 um | `signoff run` |
| DRC, LVS, antennas | clean | drc, lvs and routing pass (ASAP7 has no LVS deck, so pins are traced); the kit gives no antenna rules to sign-off, and the router's own check found none | `signoff run` |
| mutants | 85% of 30, 70% of 20 in control | pass (90%, 80%) | `signoff run` |
| coverage of the RTL | 90% of lines and branches | 99.9% and 99.8% | `signoff run` |
| static IR drop | <= 3% per rail | 1.54% (10.8 mV) | `signoff run`, record Power grid over the macros |
| power | measured | 146.0 mW on the workload, 120.0 mW of it in the macros (typical-only SRAM views, an estimate) | `signoff run` |
| I/O budgets | 380 / 330 / 900 ps | in the SDC, and as numbers in the hand-off SDC of each mode and corner; timed in the sign-off run's slack | `signoff run`, `make views` |

## B stepping

The metal-only respin (specification, B stepping) was built by `make respin`
from the fourth pass's second repair round (the database signed off just
before the last fixes by name), with the scripts of e230f44 (record Fourth
pass). Its own checks (`make b-checks`) on that build:

| check | result |
| --- | --- |
| gates a change, at most 30 | rounding 4, clamp flag 17 |
| cells added, removed, moved or resized; clock nets changed | none of 811,298; none of 1,705 |
| changed cones against the RTL functions | pass (19 of 19 coordinate flops, 4,096 vectors for the flag and its read) |
| layer XOR against the base GDS | 11 routing and via layers differ (M1 to M6, V1 to V5), no base layer |
| spare cells used | 18 in 7 of 38 clusters (`runs/spare_map_b.rst`) |
| corner-spacing markers around the routed nets | 1 after four reroute rounds (7, 3, 5, 2 before them), against a held clock net: fails |

`signoff run signoff/kafue_corr_b.toml` in full on it (`--record`):
24 checks pass, `frozen` (base layers, placement, clock trees, pins and
outline against the second round's database), `equiv` against the patched
RTL, `lvs`, `drc`, `clocks` and the port-level bench among them. Open:
`routing` (the one corner-spacing marker above, between a rerouted net and
a held clock net), and `slack` and `electrical` with the second round's two
misses (hold -1.2 ps, one pin 0.13 ps over the slew limit), which the last
fixes by name mend in the base but which the B stepping, built before them,
still carries. `drc` and `clocks` were reported failed only because their
pending rows had nothing under them; the rows are gone.

Rebuilt on the base of record (scripts of 9e8a6a6), the respin changed the
same 4 and 17 cells and routed 40 nets with no router violation, but the
marker rounds went 7, 3, 5, 2 and 2, leaving the marker against the held
axil_clk leaf at pin A of the read path's NOR2 and one between two signal
nets. Since 28801a1 the read strobe drives that NOR2's pin B and the rounds
go up to six; the repeat had 10 markers between signal nets only at its
first check when its machine was shut down, and it has not been run to the
end (record B stepping on the base of record, and the flow from a clean
checkout). Release 1.0 is not made: the B stepping is not signed off.

## Known weaknesses

- Seven mutants survive the bench (the bars are met). Three are proved
  equivalent by `tests/mutants/prove.py` (the inverted `row_odd`, the reset
  value of `low_load`, the `width_last` condition). The two fill-counter bits
  are killed only by the long level run by hand (59.9 million cycles). The
  lost resets of `coordinate_valid` and `first_half` are neither killed nor
  proved: they act only after a one-cycle core reset that catches a sample in
  flight, and no run found an output difference.
- Where a level ends on an input beat rather than a cost beat, `DONE` can come
  one `axil_clk` cycle later than after a cost beat; the interface allows both.
- Strips of four columns or fewer run slower than one pixel every 28 cycles,
  because the fill stream of 112 beats a row serves so few pixels.
- The clock balance made on one set of parasitics does not hold on the next.
  The global route's trims follow its last full route, and the repair on
  the routed database then mends what the extracted wires show (late sinks
  moved to leaves at the mean, far leaves fed through repeaters or moved to
  a nearer parent, far sinks given a leaf of their own); the skew on the
  final SPEF is still 109.3 ps (record Fourth pass). The trim on the
  extracted wires (`ECO_STEPS=clock`) is not part of the flow: on the third
  pass it took setup from -56.9 to -135.3 ps, because the fill stream's long
  paths into the tile-cache macros had lived on the macros' late clock.
- The repair on the routed database routes the whole block again from its
  guides (about 50 minutes and 30 GB on 8 threads a round), because the
  router does not keep the corner spacing of M2 and M3 against the wires it
  holds; two routers at once exceed the machine's 47 GB, and one such route
  was killed. The last fixes by name and the respin route only their nets
  among held wires, and rely on the marker rounds: the base's last stage
  needed none, the respin's rounds are described under B stepping.
- The last fixes by name (`flow/eco_last.txt`) come from sign-off runs'
  reports; a change upstream of them needs a new list. The flow does not
  give the same database on every machine (below), so the list had to grow
  for the new machine's database, and one of its misses (3.7 ps of slew on
  the scan enable of spare cluster 13) has no fix that routes cleanly yet.
- On the new machine the global route and everything after it differ from
  the base of record's, while synthesis, placement and the clock tree
  repeat exactly; the global route repeats itself there at 12 and 4
  threads. The cause is not known; the stage hashes cover the platform's
  path but not its files.
- Setup closes with +0.22 ps at SS, on the tile-cache paths of the bank
  registers (`u_cache/lower_taken` to `bank_word`), which still cross 100 um
  of wire buffers: the bank registers' placement by their macros (review
  class 3) was not done, and any change of extraction or tool can open it.
  On the database rebuilt on the new machine it opened: -10.4 ps.
- `make signoff` ran from a clean checkout on the new machine with one
  restart (at the start of detailed routing, to take a Makefile that only
  reorders the sign-off steps) and reached the base's verdict in 4.6 hours
  (synthesis to clock tree 30 minutes, global route 33, detailed route 44,
  the two repair rounds 62 and 52, last fixes 5, final stage and views 20,
  sign-off 23); the B stepping's part was stopped as it began. The base of
  record itself was built by target on a kept build folder. A clone outside
  the project's home has no locked limits beside it, so sign-off's `lock`
  check is not applicable there.
- `repair_timing` on the routed database stops on a net whose global route
  reaches only one of its pins (RSZ-0074); the stage now connects that net
  again so that the incremental route makes it anew, and retries, with
  placement estimates as the last resort. `repair_design` stops the same
  way and is not run; slew is mended by the repeaters of the repair's steps.
- The B stepping's port-level bench repeats the stream drivers and level
  loading of the white-box bench and of the main bench (about 150 lines
  each) instead of sharing them, and the global-route stage writes its
  incremental trim round out twice.
- The `rst_n` paths to the ready registers meet their 470 ps budget only by
  tens of picoseconds at placement.
- Timing repair inside an incremental global route crashed OpenROAD's
  detailed placer, so the global-route stage legalises on its own and routes
  the whole design again.

## Building and testing

Required tools, all found on `PATH`: the project's sign-off command
`signoff` (only its SIGNOFF PASS counts as sign-off), OpenROAD with OpenSTA,
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout and Python 3 with NumPy.

| command | does |
| --- | --- |
| `make ci` | the test command: lock, design, bench and mutants, the four-state check, synthesis through placement, the flow and floorplan checks, and the early sign-off run |
| `make synth`, `make floorplan`, `make place` | the flow stages, each saving a database under `build/kafue_corr/` |
| `make early` | `signoff run --early` on the placed database |
| `make cts`, `make route`, `make eco`, `make final`, `make gds`, `make views` | clock trees, routing, repair on the routed database (two rounds, each routed again in full, and the last fixes by name: `5_eco`, `5_eco2`, `5_eco3`), the final database and reports, GDS, and the hand-off views |
| `make signoff` | every stage from a clean checkout, `signoff run` in full on the base, then the project's own scripts; then the B stepping is built on the base's database and signed off with its own checks; it fails if either stepping fails; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make check-floorplan`, `make check-flow`, `make check-targets`, `make xcheck`, `make scan-shift`, `make clock-report`, `make check-figures` | the project's own checks |
| `make adopt-hashes` | records the input hashes of a kept build folder's outputs, so that nothing runs again |
| `eco/apply.sh DIR`, `eco/run_bench.sh` | the B-stepping RTL (the frozen RTL with the patches of `eco/`) and its benches (the port-level one that sign-off runs and the white-box one), with `--bad` each check on its bad input |
| `make respin`, `make b-checks`, `make signoff-b` | the B stepping from the base's final database into `build/kafue_corr_b` (patched RTL and its synthesis, the respin by `flow/respin.tcl` with up to four rounds against corner-spacing markers, final stage, GDS and views), its own checks (`scripts/respin_check.py`, `scripts/layer_xor.py`, `flow/respin_markers.tcl`, `scripts/spare_map.py`) and `signoff run signoff/kafue_corr_b.toml`; `make signoff` runs all three after the base's sign-off |

`.ci/run` installs what is missing and runs `make ci`, which also runs
coverage, the long levels, the figure check, the spare clusters and the
target check. A full run from a clean clone of commit 28801a1 with an empty
HOME passed in 23 minutes on the new machine (placement setup +18.4 ps and
hold -9.6 ps, as in the third pass); the commits after it change the
sign-off order of `make signoff`, the last fixes by name and the records,
none of which `make ci` runs.

A build folder kept from an earlier checkout is adopted with
`make adopt-hashes` (flow documentation), after which only stages whose
inputs changed in content run again.

## The project's own checks

Each was run once on a bad input and failed on it, by hand unless the table
names a committed test:

| check | bad inputs that failed it |
| --- | --- |
| `scripts/check_floorplan.tcl` | a database with one tile-cache macro moved; a maximum routing layer of M8; a missing and a corrupt database |
| `scripts/check_flow.sh` | an SDC line naming a port that does not exist; a macro moved onto another; one cell's VDD pin disconnected |
| `scripts/xcheck.sh` | a syntax error in the RTL; a ready register without reset; a harness that ends before its verdict; a missing root; a simulation that hangs |
| `scripts/scan_shift.sh` | the netlist of a placement whose scan outputs kept a second driver (all 16 chains failed); one flop's SI tied low; one flop's SE tied low; a missing, a corrupt and a truncated input |
| `scripts/check_targets.sh` | 2,500 cells swapped to SLVT (28.4%); a spare cluster moved 41.5 um from its cells; a spare flop's SI cut; a spare flop clocked from a tie; no spare flops on axil_clk; a cluster cut to three functions; the two clusters of `axil_regs` moved away; a missing or corrupt database |
| `tests/long_levels.sh` | the RTL of c94589c, where the levels of 2046, 2047 and 2048 rows fail (`tests/long_levels.sh DIR OLD_RTL_DIR`) |
| `scripts/check_figures.py` | a latency of 40 cycles; a missing run log; a run without its FIGURE line; an unparsed FIGURE line; 28.6 cycles a vector; the specification's bound changed to 40; `LANE_MULTS = 8` |
| `scripts/clock_report.tcl` | a clock tree database with seven clock gates and two macros left off the trees (992 unclocked registers) |
| `scripts/eco_compare.py` | a run without the list of nets the repair changed (3 unexpected nets); a truncated DEF; ten cases of its own (`--self-test`) |
| `scripts/respin_check.py` | 31 gates in one change; a moved, an added, a resized and a removed cell; two changes to clock nets (`tests/cases/respin_check/`); the base netlist and six mutants against the B-stepping cones |
| `scripts/layer_xor.py` | one cell moved 0.054 um; one cell added; a corrupt and a missing GDS (`tests/layer_xor_test.sh`, which also passes a GDS with only a wire and a via added) |
| `scripts/check_handoff_sdc.py` | both flow SDC files; a generated file without one `-min`, without `set_propagated_clock`, with a misspelt port and with a `set` line; a missing SDC or LEF |
| `tests/mutants/prove.py` | a control for each proof that must fail, and does |

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file, SRAMs and clock gates behind wrappers |
| `tb/` | the self-checking testbench and the macro and cell simulation models |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings and the OpenROAD stages |
| `scripts/` | the floorplan, flow and four-state checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | the run table and a record of each run that decided something |
