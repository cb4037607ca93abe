# Kafue-CORR

Kafue-CORR is the warped local correlation unit of an optical-flow and stereo
NPU. At each pyramid level it upsamples the coarse flow, warps the second
feature map by it through a tile cache, and correlates every first-map pixel
against a 7x7 window of the warped map in seven dot-product lanes. The 49 costs
of a pixel leave as INT8 on the east edge. The block is `kafue_corr`, one flat
partition in ASAP7 with 18 SRAM macros, clocked at 943 ps.

![routed layout](doc/layout_routed.png)

*Routed layout of build r15's base, started at 41d5f3a (record Port skew of the bank gate branch), units coloured and supply grid left out, drawn by `flow/routed_picture.tcl`.*

## Releases

| release | commit | state |
| --- | --- | --- |
| 1.0 | d896327 | released: one `make signoff` from an empty build folder gave **SIGNOFF PASS** for the base (29 checks) and the B stepping (30 checks); its RTL has two faults and `scan_en` was untimed, mended on main (record RTL fixes and scan-enable timing) |
| fixes of 1.0 | none yet | not released: the RTL also keeps the stream readies known in four-state simulation (29faf6d), and the repair rounds trim and split no net that their own session changed (41d5f3a). Build r15, one `make signoff` started at 41d5f3a in an empty build folder and judged with the pending list of 78b7581, gave **SIGNOFF FAIL** for the base (26 checks passed; `clocks` on port skew and `electrical` on data slew, both on the tile-cache bank clock); and **SIGNOFF FAIL** for the B stepping built on it (27 checks passed; the same two misses). The layout is not signed off. Build r13, the RTL before the four-state mend, gave at dd202c2 **SIGNOFF PASS** for both steppings |
| 1.1 | none yet | not released: build r11, one `make signoff` at db2b45b from an empty build folder, gave **SIGNOFF FAIL** for the base (26 checks passed; `clocks`, `electrical`, `record` failed); its B stepping left one marker after eight rounds and was stopped before sign-off |

Release 1.1 rebuilds the base's clock network (specification, Clock trees):
a top tree of strong buffers on M6 and M7 to taps with one arrival, local
trees under each tap, trims on the extracted wires in the repair rounds, and
scheduled offsets for tile-cache macros 6 and 7.

## Results

Figures of 1.0 come from its release run (record Respin marker rounds under
routing blockages), those of 1.1 from build r11, one `make signoff` at
db2b45b from an empty build folder (record Release 1.1 candidate), those of
r13 from its sign-off at dd202c2 (record Leaf split by place), and those of
r15 from one `make signoff` started at 41d5f3a in an empty build folder
(record Port skew of the bank gate branch). Sign-off's figures are its own; the
clock rows come from `scripts/clock_report.tcl` on the final SPEF at SS,
late-derated.

Build r13 laid out the mended RTL of 1.0 before the four-state mend and
gave **SIGNOFF PASS** for both steppings at dd202c2. Build r15 lays out the
RTL with the four-state mend. Its repair rounds time the nets that an
earlier session changed on their global routes and trim no net that their
own session changed; the second round's trim read the tile-cache bank
gate's branch as the latest of its 123 groups and set the taps to 449.0 ps
(build r14, with the trim in the session that had split the branch, read it
at 367.3 ps and left it 63.6 ps late). Its base's sign-off gave **SIGNOFF
FAIL** (26 checks passed) on two misses of one net: the second round's
split hangs each far-sink leaf from the input net of the leaf it relieves,
and on the bank clock that is one level-2 net carrying eight such leaves
across the tile cache. Their inputs see up to 338.4 ps of slew at SS
against 320 (`electrical`), and three bank registers under them stand up
to 59.1 ps from the port registers' mean at SS, 67.6 ps at FF, against
47.15 (`clocks`, port skew). Setup is +3.5 ps at SS, hold +1.3 ps at FF,
144.7 mW (6.59 mW in the clock network), 71,030 cells and 632,266 um of
wire; the base's own checks pass, with the clock report's five release 1.1
misses held by the pending list.

| target | required | 1.0 | 1.1 (r11) | r13 (dd202c2) | r15 (41d5f3a) |
| --- | --- | --- | --- | --- | --- |
| sign-off | SIGNOFF PASS of both steppings | base and B stepping pass | base fails: clock pin slew 71.0 ps at TT on two spare flops, 22 pins over 320 ps at FF in `u_fm_in`, cell area against 1.0's figures file; B stepping not signed off (one M2 marker left) | base and B stepping pass | **base fails**: port skew (`clocks`, 59.1 ps at SS) and data slew (`electrical`, 338.4 ps) on the bank clock; B stepping fails on the same two |
| setup at SS | >= 0; 1.1: >= +15 ps with no VT swap in the last fixes | +3.9 ps after four SLVT swaps | **+6.3 ps**, no swap for setup (two SLVT swaps for slew) | **+10.6 ps**, no swap for setup (two SLVT swaps for slew) | +3.5 ps, no swap for setup |
| hold | >= 0 at every corner | +11.0 ps at FF | +7.3 ps at FF | +11.3 ps at FF | +1.3 ps at FF |
| `clk` insertion mean | 1.1: <= 450 ps (1.0: 500) | 535.9 ps | 405.7 ps | 408.8 ps | 444.0 ps |
| sinks from their clock's mean | within 47 ps | -51.2 / +67.8 ps | -15.6 / +14.0 ps | **-62.7** / +28.3 ps | **-50.5 / +64.0 ps** |
| gated branches against ungated registers | within 12 ps | 15 of 42 beyond, worst +33.2 ps | **1 beyond**, `u_rotator/u_data_gate/u_icg_tap9` -17.4 ps | **2 beyond**, `u_rotator/u_data_gate/u_icg_tap10` -62.2 ps | **1 beyond**, `u_fm_delay/u_operand_gate/u_icg_tap10` +12.9 ps |
| the two clocks' means | within 12 ps | 32.1 ps apart | 2.1 ps apart | 0.1 ps apart | 1.5 ps apart |
| clock pin slew | <= 60 ps | 120.0 ps at macro `g_macro[5]` (clock report); sign-off's check 35.0 ps | **74.5 ps** at `spare_5_sdfhx1_1` (clock report, SS), 71.0 ps at TT (sign-off) | **62.5 ps** at `spare_4_sdfhx1_1` (clock report, SS), 58.2 ps at TT (sign-off) | 50.6 ps at `u_sched/pace_limit[10]` (clock report, SS), 44.5 ps at TT (sign-off) |
| common part over capture insertion | 1.1: average >= 0.50 | 0.507 | 0.572 over 23 region pairs | 0.543 over 23 region pairs | **0.485** over 23 region pairs |
| clock-network power | 1.1: <= 5.55 mW | 7.94 mW | **6.32 mW** | **6.28 mW** | **6.59 mW** |
| hold buffers | 1.1: <= 3,854 | 7,708 | **4,903** | **5,192** | **5,602** |
| clock buffers and inverters | | 2,096 | 1,412 | 1,492 | 1,683 |
| data slew | <= 320 ps | none over | **22 pins over at FF**, worst 339.1 ps | none over, worst 318.6 ps at SS | **5 pins over at SS**, worst 338.4 ps on the bank clock |
| throughput, latency | 28 cycles a vector at M = 4, <= 36 cycles | 28, 26 | 28, 26 | 28, 26 | 28, 26 |
| placed cells | about 48,000 | 73,516 | 70,120 | 70,333 | 71,030 |
| SLVT share, spares | <= 28%, >= 2% within 30 um | 22.2%, 2.17% | 23.3%, 2.22% (worst 28.4 um) | 22.5%, 2.22% (worst 27.8 um) | 21.3%, 2.21% (worst 28.4 um) |
| outline | die at most 48,800 um2 | 322.704 x 151.2 um | same | same | same |
| routing, DRC, LVS | M2 to M7, clean | pass, 653,255 um | pass, 639,599 um | pass, 636,664 um | pass, 632,266 um |
| static IR drop | <= 3% | 1.54% | 1.55% | 1.54% | 1.54% |
| power on the workload | measured | 146.2 mW | 144.5 mW | 144.4 mW | 144.7 mW |
| scan | 16 chains shift | pass | pass | pass | pass |
| mutants, coverage | 85% and 70%, 90% lines and branches | 90%, 80%; 99.9%, 99.8% | same | 90%, 80%; 99.9%, 99.8% | 90%, 80%; 99.9%, 99.8% |

## What is closed and what is open

Release 1.0 is closed: both steppings signed off, an empty pending list and
the test command passing on a clean clone (Project notes, Release 1.0).

For release 1.1 these are closed: the clock report holds the Clock trees
table and fails on a miss that the pending list does not hold, the common-part, census and clock-points
scripts, one marker check and one marker-round script for the base and the
respin, repair rounds of one corner a session, the clock trim on extracted
wires, and the tile-cache macro offsets (specification, Clock trees). On
r11 the mean, sink, two-clock and common-part rows are met.

Release 1.1's clock-network work is deferred. Its open targets, with
r15's figures, are the five clock report rows in the pending list (the
earliest and latest sinks, -50.5 and +64.0 ps, the line and correlation
regions, and `u_fm_delay/u_operand_gate/u_icg_tap10` at 12.9 ps), setup
margin (+3.5 ps against +15 ps), the common part (0.485 against 0.50),
clock power (6.59 mW against 5.55 mW), hold buffers (5,602 against 3,854)
and the bank registers by their macros.

Closed for the fixes of 1.0: the first map runs ahead into the delay line
while the lanes wait for the warp, `STATUS.BUSY` reads 1 on the edge that
sets DONE after a register reset and a start there is refused, `scan_en`
is timed as data in the shift mode, and the stream readies stay known in
four-state simulation from the first level after power-up. The bench has a
test for each RTL fault that fails on 1.0's RTL, the four-state check runs
four levels with the streams offered before the start and fails on the RTL
before 29faf6d, and the whole bench passes at 28 cycles a pixel and 26
cycles of latency. The repair rounds run five sessions of one corner each
and no trim or split reads a net that its own session changed; on r15 the
trim read the bank gate's branch 81 ps later than r14's had, and the branch
is no longer late as a whole. The clock report's misses are judged against
the pending list under keys without a colon (`scripts/clock_pending.py`).

Open for the fixes of 1.0: sign-off of both steppings on a layout of the
current RTL. Build r15's base fails port skew and data slew on the bank
clock's level-2 net, which carries eight far-sink leaves of the second
round's split; both misses stand in the pending list with their figures
and cause. The mend is in the split (a driver near each far-sink leaf),
and it needs a new layout (record Port skew of the bank gate branch).
The B stepping, built on that base in the same run, fails the same two
checks with the same figures (27 passed), and its own checks pass.

## Known weaknesses

- An M2 marker found in two rounds running gets a blockage on M3 over it; whether that clears the one that r11's B stepping kept for four rounds is not yet seen (in r13 neither stepping's rounds found an M2 marker twice).
- The far step reads clock pin slew on the second round's wires before its route; its leaf split groups far sinks by place since r13 (r12 put one buffer 127 um from `bank_word[1][77]`, 96.4 ps at TT). The last fixes list clock pin slew and fix none: on r13 both `spare_4` flops are at 62.4 ps at SS and 58.2 ps at TT, 1.8 ps under sign-off's limit.
- Setup closes with +3.5 ps at SS on r15 (+10.6 on r13) and hold with +1.3 ps at FF. The worst paths are the fill path from the west column to tile-cache macros 6 and 7, which already carry a 30 ps offset.
- The second round's split hangs each far-sink leaf from the input net of the leaf that it relieves; on the bank clock of r15 that is one level-2 net with eight such leaves across the tile cache, 338.4 ps of slew at their inputs at SS and their registers up to 64.0 ps after the clock's mean. The last fixes list slew on clock nets and fix none. Ten bank-clock leaves whose sinks all went to split leaves stay in place with no load (record Port skew of the bank gate branch).
- In a repair round's edit session a leaf whose net an earlier step changed (a dropped dummy load) is not read again, so its far sinks go to the split instead of a nearer leaf: on r15 4 far sinks moved where r14 moved 13.
- The trim pads every tap to the latest group's arrival: on r15 the bank gate's branch set the taps to 449.0 ps and the clock's insertion mean is 444.0 ps at SS, 6 ps under release 1.1's 450.
- Hold repair works to 15 ps at the tree stage and in the repair rounds. On r12 and r13 the tree stage inserted 4,189 hold buffers and on r14 and r15 4,826 (r11: 2,177) for about the same number of endpoints (the worst, -70.7 ps, at a scan input), and the count on r15 is 5,602; the cause is not examined.
- The trees are balanced before routing on estimates that take each clock wire as a minimum-width track, which misjudge the top tree by 17 to 48 ps at the taps; only the repair rounds' trim on extracted wires brings the branches together.
- The leaf steps of the first repair round look for release 1.0's leaf names and find none on the new trees.
- Each repair round routes the whole block again (about 25 to 45 minutes and 29 GB), because the router does not keep M2 and M3 corner spacing against held wires.
- Seven mutants survive, with the bars met; three are proved equivalent and two are killed only by the long level run by hand. The lost resets of `coordinate_valid` and `first_half` are neither killed nor proved.
- Whether the detailed route and the repair rounds repeat exactly is not shown; synthesis, placement and the tree stage do.
- `repair_timing` stops on a net routed to one pin (RSZ-0074) and the stage retries; `repair_design` is not run on the routed database for the same reason.
- `DONE` can come one `axil_clk` cycle later when the last input beat is taken on the edge before the last cost beat or later, which the interface allows. Strips of four columns or fewer run slower than one pixel every 28 cycles.
- The `rst_n` paths to the ready registers meet their 470 ps budget only by tens of picoseconds at placement.
- The main bench runs under Verilator only. Under Icarus three of its runs stop on an unknown cost byte at a level's first pixel: padding samples take interpolation weights from coarse-flow taps that have no reset, and a four-state model multiplies the unknown weight by the padding's zero taps. No control output depends on them, and the bench passes under Verilator with random power-up state (record Stream readies known from the first level). The `ahead` test bounds the delay line's waiting pixels from below only.
- The B stepping's port-level bench repeats about 150 lines of the other two benches, and the global-route stage writes its trim round out twice.

Each is explained at length in Project notes, Known weaknesses, and in the records that it names.

## Building and testing

The tools must be on `PATH`. They are the project's sign-off command `signoff`
(only its SIGNOFF PASS counts as sign-off), OpenROAD with OpenSTA,
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout and Python 3 with NumPy.

| command | does |
| --- | --- |
| `make ci` | the test command, from the bench and mutants to the early sign-off run on the placed database |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final`, `make gds`, `make views` | the flow stages, each saving its outputs under `build/kafue_corr/` |
| `make signoff` | every stage, `signoff run` in full on the base with the project's own scripts while the B stepping is built, then the B stepping signed off |
| `make respin`, `make b-checks`, `make signoff-b` | the B stepping alone, into `build/kafue_corr_b` |
| `make check-floorplan`, `make check-flow`, `make check-targets`, `make xcheck`, `make scan-shift`, `make clock-report`, `make check-figures` | the project's own checks |
| `make adopt-hashes` | takes over a build folder kept from an earlier checkout |

`make ci` is the test command, and `.ci/run` installs what is missing and
runs it. Project notes holds the full commands table, the own checks with
the bad inputs that failed them, the releases in detail and the layout of
the repository.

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
