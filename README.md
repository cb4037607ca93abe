# Kafue-CORR

Kafue-CORR is the warped local correlation unit of an optical-flow and stereo
NPU. At each pyramid level it upsamples the coarse flow, warps the second
feature map by it through a tile cache, and correlates every first-map pixel
against a 7x7 window of the warped map in seven dot-product lanes. The 49 costs
of a pixel leave as INT8 on the east edge. The block is `kafue_corr`, one flat
partition in ASAP7 with 18 SRAM macros, clocked at 943 ps.

![routed layout](doc/layout_routed.png)

The picture is the routed layout of the first full sign-off run (the route of
commit a2955f8 through the stages of c0d73bb, final stage and views of
f084081), without the supply grid, drawn by `flow/routed_picture.tcl`.
`doc/layout.png` is the cell density of the placed database of commit
93aabd7, drawn by `flow/picture.tcl`.

## Status

The design is **not signed off**. The first full pass has run every stage,
from the netlist through scan, spares, the clock trees, global and detailed
routing, the final database, GDS and the hand-off views, and `signoff run`
has been made in full on it twice. The first run (commit ce302ec records it)
gave **SIGNOFF FAIL** with 19 checks passing, where `drc`, `lvs` and
`routing` failed only because their pending rows from before routing were
still listed. With those rows removed, a second full run on the same
database at commit 2adf0ad gave **SIGNOFF OPEN**: 23 checks pass, `record`
among them, and every miss stands in `signoff/pending`: setup and hold
slack, clock port skew and one clock pin's slew, data slew at 63 pins,
static IR drop, the register pairing of the `rtl` check, and the throughput
goal that the locked limit states for 8 multipliers a lane.

| item | state |
| --- | --- |
| specification, interface, review table | written (`doc/`), cases R11 and R12 in the review |
| reference model and testbench | 12 runs pass on the RTL; mutants meet both bars; coverage 99.9% of lines, 99.8% of branches |
| RTL | frozen at commit c10d071, `LANE_MULTS = 4` |
| synthesis, floorplan, grid, scan, spares, placement | scripted and run |
| clock trees | gates and macros on trunks of their own (`flow/clock_balance.tcl`); the register tree's sparse east leaves still late |
| global routing | run with timing repair, no overflow |
| detailed routing | run to 0 violations in 38 minutes |
| final stage, GDS, views | run; Liberty for both corners, LEF, netlist, SPEF, SDC |
| ECO repair on the routed database | scripted, not yet working: the third run's detailed router met 779,002 violations at 30% of its first pass and was stopped (record Routing on the trunk clock tree) |
| full `signoff run` | SIGNOFF OPEN at 2adf0ad: 23 checks pass, six open rows in `signoff/pending` |
| metal-only respin | open |

## Results

Figures from the full sign-off run are sign-off's own; the others come from
the stage reports named in the last column, each recorded in `runs/` with its
commit. Placement is at commit 93aabd7, the clock tree at c846366, the
global route at a2955f8, detailed routing at c0d73bb, the final stage and
views at f084081, the sign-off runs at ce302ec and 2adf0ad; the bench and
coverage at c3a4430.

| target | required | measured | run |
| --- | --- | --- | --- |
| core clock, setup at SS with 5% derates | 943 ps, WNS >= 0 | -29.6 ps (41 endpoints) at sign-off; +20.0 ps at placement, -15.1 ps after the clock tree, -81.4 ps on global-route parasitics | `signoff run`; records Spares, Clock trunks, Routing on the trunk clock tree |
| hold | WNS >= 0 | -65.3 ps at SS, -56.9 ps at FF (most on scan inputs) | `signoff run` |
| AXI4-Lite clock | 1,886 ps | +441.0 ps setup on the routed database | `make final` |
| clock trees | insertion and skew measured | on extracted parasitics: clk 409.5 to 552.4 ps (mean 465.1), axil_clk 374.9 to 476.6 ps, means 55 ps apart; port registers up to 70.6 ps from the mean against 47.2 | `make clock-report`, `signoff run` |
| throughput | 7 x 16 / M cycles a vector (14 at M = 8) | 28.0 at M = 4; the locked 14 stands in `signoff/pending` | bench `workload`, `scripts/check_figures.py` |
| latency, first beat after the completing beat | <= 36 cycles | 26 (worst of 12 runs) | `signoff run`, `scripts/check_figures.py` |
| placed cells | about 48,000 | 63,504 at placement with 1,634 spares; 73,046 routed | records Spares, `make check-targets` |
| SLVT share of cells | <= 28% | 24.4% at placement, 21.8% routed | `make check-targets` |
| spare cells | >= 2% of cell area, every cell within 30 um | 2.40% at placement, 2.17% routed; worst cell 28.2 um from a cluster | `make check-targets` |
| outline | about 2.2:1, 48% at the floorplan | core 318.4 x 146.9 um (2.17:1), 48.6% | `make check-floorplan` |
| scan | 16 chains, 15 on clk within 10% | 15 of 393 to 394 flops, one of 121 on axil_clk; all 16 shift correctly on the clock-tree netlist | `make check-floorplan`, `scripts/scan_shift.sh` |
| routing layers | M1 to M7, M8 and M9 for power | signal routing on M2 to M7, no overflow, 0 violations after detailed routing | record Routing on the trunk clock tree |
| DRC, LVS, antennas | clean | drc and lvs pass (the deck on 106 of 528 windows; ASAP7 has no LVS deck, so pins are traced); the kit gives no antenna rules to sign-off, and the router's own check found none | `signoff run` |
| mutants | 85% of 30, 70% of 20 in control | pass | `signoff run` |
| coverage of the RTL | 90% of lines and branches | 99.9% and 99.8% | `make ci` |
| static IR drop | <= 3% per rail | 6.8% VDD, 6.6% VSS at a line-buffer macro | `signoff run` |
| power | measured | 145.7 mW on the workload | `signoff run` |
| I/O budgets | 380 / 330 / 900 ps | in the SDC; timed in the sign-off run's slack | `signoff run` |

## Known weaknesses

- Frame heights of 2046 to 2048 rows fail, although the interface allows up
  to 2048: at 2048 `warp_seq` reads the strip fill from `cfg_height[10:0]`,
  which is 0, and the level hangs; at 2046 and 2047 the row sum
  `walk_row + k` in `corr_sched` overflows 11 bits and rows 2045 and 2046
  come out as 0. The bench's long level shows it by hand
  (`+test=long +long_width=8 +long_height=2046`, wrong cost at pixel
  16,336; 2045 passes). It is not among the listed runs, which are at the
  tool's limit of 12, and the RTL is not fixed: a fix needs a new synthesis
  and layout.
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
- The clock balance made on one set of parasitics does not hold on the next:
  the tree stage balanced every branch within 17 ps on the wire estimate,
  the global route found them up to 107 ps apart, its trim rounds delayed the
  register trees and raised the insertion from 466 to 589 ps, and the full
  route after hold repair moved the clock nets again. The trim on the
  extracted wires of the routed design (`ECO_STEPS=clock`) crashed OpenROAD
  in `make_instance` and is not part of the flow.
- The repair on the routed database routes only the nets it changed, but the
  router does not keep the corner spacing of M2 and M3 against the wires it
  holds: a 39-buffer repair of the first pass left 24 markers in sign-off's
  deck, and the respin dry run 11. `repair_design` there stops on RSZ-0074.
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
| `make cts`, `make route`, `make eco`, `make final`, `make gds`, `make views` | clock trees, routing, repair on the routed database, the final database and reports, GDS, and the hand-off views |
| `make signoff` | every stage from a clean checkout, `signoff run` in full, then the project's own scripts; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make check-floorplan`, `make check-flow`, `make check-targets`, `make xcheck`, `make scan-shift`, `make clock-report`, `make check-figures` | the project's own checks |

`.ci/run` installs what is missing and runs `make ci`, which also runs
coverage, the figure check, the spare clusters and the target check. A full
run from a clean clone of commit cf4d8be with an empty HOME passed in 21.5
minutes and gave the placement figures of the record "Spares" (setup +20.0
ps); the commits after it change documentation and the ECO script only,
which `make ci` does not run.

## The project's own checks

Each was run once on a bad input and failed on it, by hand and not as a
committed test:

| check | bad inputs that failed it |
| --- | --- |
| `scripts/check_floorplan.tcl` | a database with one tile-cache macro moved; a maximum routing layer of M8; a missing and a corrupt database |
| `scripts/check_flow.sh` | an SDC line naming a port that does not exist; a macro moved onto another; one cell's VDD pin disconnected |
| `scripts/xcheck.sh` | a syntax error in the RTL; a ready register without reset; a harness that ends before its verdict; a missing root; a simulation that hangs |
| `scripts/scan_shift.sh` | the netlist of a placement whose scan outputs kept a second driver (all 16 chains failed); one flop's SI tied low; one flop's SE tied low; a missing, a corrupt and a truncated input |
| `scripts/check_targets.sh` | 2,500 cells swapped to SLVT (28.4%); a spare cluster moved 41.5 um from its cells; a spare flop's SI cut; a spare flop clocked from a tie; no spare flops on axil_clk; a cluster cut to three functions; the two clusters of `axil_regs` moved away; a missing or corrupt database |
| `scripts/check_figures.py` | a latency of 40 cycles; a missing run log; a run without its FIGURE line; an unparsed FIGURE line; 28.6 cycles a vector; the specification's bound changed to 40; `LANE_MULTS = 8` |
| `scripts/clock_report.tcl` | a clock tree database with seven clock gates and two macros left off the trees (992 unclocked registers) |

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
