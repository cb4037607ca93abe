Project notes
=============

These notes carry the detail behind the README: the state of release 1.0 and
the run that made it, the history of the B stepping, the known weaknesses at
length, the project's own checks with the inputs that failed them, building
and testing, and the layout of the repository.

Pictures
--------

The README's picture is the routed layout of build r11's final database
(record Release 1.1 candidate), which did not pass sign-off, with units
coloured and the supply grid left out. ``flow/routed_picture.tcl`` draws it.
``doc/layout.png`` is the placement, drawn by ``flow/picture.tcl``. The
placement has been identical in every clean run so far. ``runs/clock_tree.png``
shows the clock trees of the final database of 9f5329e, drawn by
``flow/clock_picture.tcl``.

Release 1.0
-----------

Release run
~~~~~~~~~~~

Release 1.0 is d896327, which is commit 1bba274 plus the README's own
commit. One uninterrupted ``make signoff``, started on an empty build folder
from a clean clone, gave SIGNOFF PASS for both steppings, the base with 29
checks including ``lock`` and the B stepping with 30. The clone was taken at
e2b8fbf. While the base's stages ran, the tree was moved to 6b386ea (the
respin's marker rounds), whose changes no base stage reads. At 1bba274,
``make -n views`` in that folder runs no stage, so the base's outputs are
what the release builds. The run is recorded in record Respin marker rounds
under routing blockages, Release run, and in the run table's row
``22_respin_rounds, release`` (Runs).

===========  =================================================================
stepping     result of the release run
===========  =================================================================
base         **SIGNOFF PASS**, 29 checks passed. ``frozen``, ``antenna``,
             ``rebuilt``, ``levels`` and ``faults`` are not applicable.
             Setup +3.9 ps at SS, hold +11.0 ps at FF, 73,516 cells,
             653,255 um of wire, 0 DRC violations, IR drop 1.54%, 146.2 mW.
             The project's own scripts passed (figures, targets, clock
             report, scan shift of all 16 chains, the four-state check).
             The figures equal those of the earlier build of the same flow
             at 5f2f946.
B stepping   The respin's marker rounds went 13, 5, 3, 2, 0 (record Respin
             marker rounds under routing blockages). **SIGNOFF PASS**, 30
             checks, with ``frozen``, ``equiv``, ``routing`` and ``slack``
             (setup +3.8 ps at SS, hold +11.0 ps at FF) among them. Its
             own checks found gates 17 and 4 of 30, no cell added, moved, resized or
             removed of 811,042, 1,772 clock nets unchanged, cones pass,
             layer XOR with 11 routing and via layers differing and no base
             layer, 0 markers, 18 spare cells used in 7 of 38 clusters.
===========  =================================================================

``.ci/run`` on a clean clone of 1bba274 with an empty HOME passed in 14.4
minutes. The pending list is empty.

The release run took 3.0 hours to the base's verdict with its own scripts
and 1.0 hour more for the B stepping.

Results
~~~~~~~

Figures from the full sign-off run in the README's Results table are
sign-off's own. The others come from the stage reports that its last column
names. The run is the base's sign-off in the release run, whose figures equal
those of the database that the flow of 5f2f946 built (record Last fixes drawn
from the database's own timing). The database of 9f5329e, on which the B
stepping under B stepping, On the base of 9f5329e was signed off, has its
figures in record The base signed off on the rebuilt database.

State of each part
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - state at release 1.0
   * - specification, interface, review table
     - Written (``doc/``). The specification derives the grid, states the
       outline as fixed numbers and the clock targets, and describes the B
       stepping.
   * - reference model and testbench
     - 12 listed runs pass. 7 mutants survive, 3 of them proved equivalent.
       ``tests/long_levels.sh`` (in ``make ci``) runs the long level at
       heights 2045 to 2048 and width 2048.
   * - RTL
     - Frozen at c10d071, with the register-bit change of c94589c for the
       ``rtl`` check and the frame-height fix of ba93efa (specification, RTL
       freeze).
   * - synthesis, floorplan, grid, scan, spares, placement
     - Run. The outline is fixed at 322.704 x 151.2 um, with macro grids on
       M5 to M7.
   * - clock trees
     - Trunks from the register trees' root buffers, balanced on the
       estimate and trimmed on global-route wires, last after the final full
       route, then mended on extracted wires by the repair (late sinks, far
       leaves). Skew is 119.0 ps on the final SPEF of the base signed off at
       5f2f946 (91.2 ps at sign-off), and every clock check of sign-off
       passes.
   * - global and detailed routing
     - No overflow, 0 violations.
   * - repair on the routed database
     - ``make eco`` makes steps at the causes and setup and hold repair on
       extracted wires, then routes the whole block again from its guides
       (``5_eco``, ``5_eco2``). The last fixes are drawn by a script from the
       second round's own extracted timing (threshold-voltage swaps first,
       then buffers off the macros) and route only their nets, with marker
       rounds that fail after the fourth (``5_eco3``). The router reports 0
       violations.
   * - final stage, GDS, views
     - Run. Liberty for both corners, each from an OpenROAD process of its own, LEF,
       netlist, SPEF, and a stand-alone SDC for each mode and corner.
   * - full ``signoff run``
     - The release run (``make signoff``, 6b386ea) gave **SIGNOFF PASS**,
       base 29 checks, B stepping 30. The base at 5f2f946 gave **SIGNOFF
       PASS**, 29 checks with ``lock``, and at 9f5329e **SIGNOFF PASS**, 28
       checks. Earlier, the fourth pass's base of record gave **SIGNOFF PASS**, 29
       checks (database lost with its machine), the rebuilt database at
       5e4eec1 **SIGNOFF FAIL** (26 pass) and at 1d8e95e **SIGNOFF FAIL**
       (27 pass, electrical).
   * - metal-only respin (B stepping)
     - Built by ``make respin``, ``make b-checks`` and ``make signoff-b``.
       In the release run the markers went 13, 5, 3, 2, 0, the own checks
       passed and sign-off gave **SIGNOFF PASS**, 30 checks.
       Before the rounds under blockages, on the same base, 3 markers were
       left after six rounds and sign-off gave **SIGNOFF FAIL** on
       ``routing``. See B stepping below.

Release 1.1
-----------

Release 1.1 rebuilds the base's clock network (specification, Clock trees).
It is not released. Build r11, one ``make signoff`` at db2b45b from an empty
build folder, gave SIGNOFF FAIL for the base (record Release 1.1
candidate). The parts below were built before it, on builds m4 to m6
(records Clock network with a top tree and taps, Clock trim on extracted
wires).

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - part
     - state
     - record
   * - specification, Clock trees and Floorplan
     - written: top tree, taps, gates cloned by tap area, trims, targets
       and their derivation; offsets of +30 ps for tile-cache macros 6 and 7
     - \-
   * - review rows C1 to C5
     - in the review table
     - \-
   * - clock report
     - holds every row of the Clock trees table and fails on a miss that
       has no ``clock_report_`` row in the sign-off pending list; on
       release 1.0's database it misses 9
     - Clock network of release 1.0, measured
   * - common part, clock census, clock points
     - ``scripts/clock_common.tcl``, ``scripts/clock_census.tcl``,
       ``scripts/clock_points.tcl`` with ``scripts/clock_points_diff.py``
     - Clock network of release 1.0, measured; Clock trim on extracted wires
   * - where the balance moved
     - on m4 the top tree's wide nets came 17 to 48 ps later at the taps on
       extracted wires than on the global route, unevenly by quadrant; the
       gates' and taps' own trees moved by less than 14 ps
     - Clock trim on extracted wires
   * - clock trim on extracted wires
     - both repair rounds trim taps, gates and macro pins on extracted
       wires, in whole pads and RVT or SLVT pads (``flow/clock_fine.tcl``);
       the second round moves or splits far register clock pins
     - Clock trim on extracted wires
   * - m5, second repair round, and final
     - **clock rows met but one**: ``clk`` mean 405.0 ps, sinks -13.9 /
       +14.9 ps, 0 of 83 gated branches beyond 12 ps, means 0.6 ps apart;
       clock pin slew **61.0 ps** at two bank registers (limit 60)
     - Clock trim on extracted wires
   * - m5, final (from the second round)
     - ``signoff run`` without the function group: **SIGNOFF FAIL** on
       routing (3 Rect Only markers where the five-track wire of ``clk``
       meets its pin) and electrical (slew on three tile-cache nets, which
       the last fixes would have repaired); 19 checks pass. Setup +7.0 ps
       at SS with no last fix, hold +2.6 ps at FF, 144.4 mW, clock power
       **6.33 mW** (1.0: 7.94, target 5.55), skew 30.4 ps, common part
       0.573, 1,418 clock cells (1.0: 2,096), **4,921 hold buffers**
       (target 3,854)
     - Clock trim on extracted wires
   * - last fixes on m5
     - **stopped**: markers after four reroute rounds (20, 6, 4, 2, 2) in
       the west column
     - Clock trim on extracted wires
   * - port nets at minimum width
     - the tree stage no longer puts the five-track rule on ``clk`` and
       ``axil_clk`` (7d2200a); build m6 routed it with no router violation,
       where m4 and m5 left three; no repair round on m6 yet
     - Clock trim on extracted wires
   * - repair rounds
     - one corner a session, parasitics first; routed on the new tree (m5)
     - Repair rounds one corner a session
   * - one marker check
     - ``flow/marker_check.tcl`` for the last fixes and the respin
     - \-

B stepping
----------

On the base of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

In the release run, ``make signoff`` built the respin on the base it had just
signed off. Its marker rounds went 13, 5, 3, 2, 0 and
``signoff run signoff/kafue_corr_b.toml`` gave **SIGNOFF PASS**, 30 checks,
with the own checks listed under Release run above. Before the rounds under
blockages, the same base's B stepping had failed ``routing`` on 3 markers
(record Respin marker rounds under routing blockages).

On the base of 9f5329e
~~~~~~~~~~~~~~~~~~~~~~

The metal-only respin (specification, B stepping) was built by
``make signoff`` on the base signed off at 9f5329e, in the same run, with the
scripts of 9f5329e and the pending list of ddc9678 (record The base signed
off on the rebuilt database). Its own checks on that build gave these
results.

=========================================  ==============================================
check                                      result
=========================================  ==============================================
gates a change, at most 30                 rounding 4 (2 spare), clamp flag 17
cells added, removed, moved or resized     none of 812,118
clock nets changed                         none of 1,598
changed cones against the RTL functions    pass (19 of 19 coordinate flops, 4,096
                                           vectors each for the flag and its read)
layer XOR against the base GDS             11 routing and via layers differ (M1 to M6,
                                           V1 to V5), no base layer
spare cells used                           18 in 7 of 38 clusters (record Spare clusters,
                                           B stepping, ``runs/spare_map_b.png``)
corner-spacing markers around the routed   7, 3, 1, 1, then none after four reroute
nets                                       rounds, pass
=========================================  ==============================================

``signoff run signoff/kafue_corr_b.toml`` in full on it gave **SIGNOFF
PASS**, 29 checks passed, with ``frozen`` (base layers, placement, clock
trees, pins and outline against the base's database), ``equiv`` against the
patched RTL, ``lvs``, ``drc``, ``routing``, ``slack`` (setup +9.5 ps at SS,
hold +3.5 ps at FF) and ``electrical`` among them. The flag's set path has
+194.4 ps of setup at SS and the ``IRQ_STATUS`` read path +17.8 ps of hold at
FF (``make b-final``).

Earlier builds
~~~~~~~~~~~~~~

Earlier builds of the B stepping, on the fourth pass's databases, left one
or two corner-spacing markers against a held ``axil_clk`` leaf at the read
NOR2 (records Fourth pass, and B stepping on the base of record). The read
strobe has driven that NOR2's other input since 28801a1, and the marker did
not come back.

Known weaknesses
----------------

Surviving mutants
~~~~~~~~~~~~~~~~~

Seven mutants survive the bench, and the bars are met. Three are proved
equivalent by ``tests/mutants/prove.py``: the inverted ``row_odd``, the reset
value of ``low_load`` and the ``width_last`` condition. The two fill-counter
bits are killed only by the long level run by hand (59.9 million cycles).

The lost resets of ``coordinate_valid`` and ``first_half`` are neither
killed nor proved. Each acts only when a one-cycle core reset catches a
sample in flight (``flow_valid`` or ``tap_valid`` high on the reset edge).
The sample then reads the tile cache or leaves the interpolator after all,
and writes its two line-buffer words 8 or 4 cycles after the reset edge. The
other registers that differ are loaded again before they are next used. The
core_reset run does this (bank 0, words 14 and 15, and words 10 and 11), and
the next level writes those words before it reads them. A start is refused
while the core is in reset, and a level's first line-buffer write comes 14
cycles after its start, so these mutants can show only if a level uses a
line-buffer word that it has not written. ``tests/stale_lines.sh`` overwrites
the whole line buffer at every level start in all 12 listed runs, which
still pass. That is not a proof. An equivalence proof of the interpolator's
writes alone did not finish in 30 minutes, and one of the whole block would
have to prove the pacing.

DONE after an input beat
~~~~~~~~~~~~~~~~~~~~~~~~

Where a level ends on an input beat rather than a cost beat, ``DONE`` can
come one ``axil_clk`` cycle later than after a cost beat. The interface
allows both.

Narrow strips
~~~~~~~~~~~~~

Strips of four columns or fewer run slower than one pixel every 28 cycles,
because the fill stream of 112 beats a row serves so few pixels.

Clock balance across parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock balance made on one set of parasitics does not hold on the next.
The global route's trims follow its last full route, and the repair on the
routed database then mends what the extracted wires show. Late sinks are
moved to leaves at the mean, far leaves are fed through repeaters or moved to
a nearer parent, and far sinks are given a leaf of their own, one for each
group of them that lies close together.

On the final SPEF of release 1.0 the trees miss five rows of the
specification's Clock trees table as it stood at that release. The ``clk``
mean is 535.9 ps against 500, sinks lie -51.2 / +67.8 ps from the mean
against 47, 15 of 42 gated branches are beyond 12 ps (worst +33.2 ps), and
the two means are 32.1 ps apart against 12, and the clock pin of tile-cache
macro ``g_macro[5]`` sees 120.0 ps of slew against 60 (record Clock network
of release 1.0, measured). The clock report of release 1.0 measured the
arrivals but failed only on an unclocked sink.

In release 1.0 the trim on the extracted wires (``ECO_STEPS=clock``) was
not part of the flow: on the third pass it took setup from -56.9 to
-135.3 ps, because the fill stream's long paths into the tile-cache macros
had lived on the macros' late clock. Release 1.1's trees put the macros on
the registers' mean at every stage, and both repair rounds trim on the
extracted wires (record Clock trim on extracted wires).

Full reroute in the repair rounds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The repair on the routed database routes the whole block again from its
guides, which takes about 40 minutes and 30 GB on 8 threads a round, because
the router does not keep the corner spacing of M2 and M3 against the wires it
holds. Two routers at once exceed the machine's 47 GB. The last fixes and the
respin route only their nets among held wires and rely on the marker rounds.
Every new cell whose nets were routed in the rotator or the lanes left
markers that grew from round to round (record Last fixes drawn from the
database's own timing). The last fixes therefore swap cells to their SLVT
twins where that suffices and put buffers off the macros. They now run the
respin's marker rounds, under routing blockages over earlier markers, and
markers left after eight rounds fail the stage. On m5's second round,
drawn with the older 5 ps hold margin, those rounds went 20, 4 and 0
markers where the rounds without blockages had stopped at 2 after five
checks (record Release 1.1 candidate).

Timing in the repair rounds
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.0 the repair rounds timed both corners in one OpenROAD
process, where the fast corner takes the slow library's arc set for the XOR,
XNOR and half-adder cells (STA-1111), and read the constraints before the
parasitics, so the port budgets counted from another reference pin than
sign-off's. They now run as three processes of one corner each, with the
parasitics read first: setup at the slow corner, hold at the fast corner
under a setup guard, and a check of setup at the slow corner that resizes
where hold repair cost setup. The guard is an assigned setup check on each
register and macro endpoint, which holds for the endpoint's worst path at
the fast corner only, and output ports take none. On the routed database of
the rebuild of release 1.0 the hold buffers still took setup to -18.6 ps on
6 endpoints, which the check resized back to +1.2 ps; the check cannot see
hold at the fast corner after it resizes. The new rounds have not yet been
routed or signed off (record Repair rounds one corner a session).

A flow that did not repeat itself
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow did not give the same database twice. OpenROAD's
``optimize_mirroring`` in the clock tree stage mirrored different cells on
identical input (one to three cells of about 20,000 in four runs of the
stage), and each difference moved pins, so the global route and every stage
after it differed. Synthesis, floorplan, placement and the clock gates' trees
repeated exactly. Since 9da8251 the stage does not mirror, and two runs of it
gave identical databases, as did the global route at 4 and 12 threads in
everything dumped. Whether the detailed route and the repair rounds repeat
exactly is not shown. The last fixes are now drawn from the database's own
timing, so they no longer depend on the database repeating.

Bank-clock names without parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Until ca8d2b1 the first repair round named the repeaters and split leaves of
the tile-cache bank clock from the timing view's names, with plain slashes,
and every timing of the flow after it read those nets without parasitics.
The database signed off at 9f5329e carries such names. Sign-off, which
renames them, timed them in full.

Setup margin
~~~~~~~~~~~~

Setup closes with +3.9 ps at SS on the base of release 1.0, after four cells
of the worst paths were swapped to SLVT by the last fixes. The bank
registers' placement by their macros (review class 3) was not done, and the
tile-cache paths of the bank registers (``u_cache/lower_taken`` to
``bank_word``) still carry about 90 ps of clock skew against them.

Release run over two commits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release run's checkout moved from e2b8fbf to 6b386ea while the base's
stages ran. Only respin files changed, and no base stage ran again, but it is
not a run of one commit from start to end.

Nets routed to one pin
~~~~~~~~~~~~~~~~~~~~~~

``repair_timing`` on the routed database stops on a net whose global route
reaches only one of its pins (RSZ-0074). The stage now connects that net
again so that the incremental route makes it anew, and retries, with
placement estimates as the last resort. ``repair_design`` stops the same way
and is not run. Slew is mended by the repeaters of the repair's steps.

Repeated code
~~~~~~~~~~~~~

The B stepping's port-level bench repeats the stream drivers and level
loading of the white-box bench and of the main bench (about 150 lines each)
instead of sharing them. The global-route stage writes its incremental trim
round out twice.

Cost data in four-state simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The main bench runs under Verilator. Under Icarus, ``small``,
``core_reset`` and ``axil_reset`` stop on an unknown byte of cost data at
the first pixel of a level that follows power-up or a coarsest level. The
coarse-flow taps of ``flow_rows`` have no reset and are loaded only for
samples in the frame, while the padding samples issued before them take
their interpolation weights from the taps. The padding's taps are zero,
so the weights do not matter in silicon, but a four-state model multiplies
an unknown weight by zero and gets an unknown. No control output depends on
them. The main bench with random power-up state under Verilator passed
every run tried (record Stream readies known from the first level).

Reset budget
~~~~~~~~~~~~

The ``rst_n`` paths to the ready registers meet their 470 ps budget only by
tens of picoseconds at placement.

Legalisation in the global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Timing repair inside an incremental global route crashed OpenROAD's detailed
placer, so the global-route stage legalises on its own and routes the whole
design again.

The project's own checks
------------------------

Each check was run once on a bad input and failed on it, by hand unless the
table names a committed test.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - bad inputs that failed it
   * - parasitics names in the stage logs (``spef_names`` in the Makefile)
     - the final timing log of 9f5329e (STA-1650 on the fed bank-clock
       leaves), a missing log
   * - ``flow/eco_draw_merge.py``
     - an unparsed line, more fixes than ``--max``
   * - ``flow/marker_rounds.sh``
     - a marker check that always finds markers (the older four-round
       version failed after its fourth reroute round), a LEFT argument that
       is neither ``fail`` nor ``report``, a stage with no database (the
       marker check's ORD-0007, not FLW-0217, stops the rounds)
   * - ``flow/marker_check.tcl``
     - a marker net name that is not in the database (FLW-0218), by its
       ``find_net`` alone, and a list of routed nets with a made-up name
       (FLW-0218)
   * - ``flow/eco.tcl`` (repair sessions)
     - a missing or unparsed list of changes, of setup slacks or of models
       (FLW-0184, FLW-0185), a model pin that is not on its net (FLW-0185),
       setup slacks with no register endpoint (FLW-0188), a guard of the
       library setup time alone and one that also set the hold check
       (FLW-0189, each in a changed copy of the script), a database without
       global-route guides (FLW-0167)
   * - ``flow/eco_steps.tcl`` (nets changed in the session)
     - ``eco_changed`` called without the pins of the session's start, in a
       session that sourced the steps alone (FLW-0325)
   * - ``flow/eco_models.tcl``
     - a missing or unparsed list of changes (FLW-0184, FLW-0185), a changed
       net that still has a wire (FLW-0186)
   * - ``flow/marker_reroute_list.py``
     - an unparsed marker line, a marker without a routed net, a count that
       does not match the lines
   * - ``scripts/check_floorplan.tcl``
     - a database with one tile-cache macro moved, a maximum routing layer of
       M8, a missing and a corrupt database
   * - ``scripts/check_flow.sh``
     - an SDC line naming a port that does not exist, a macro moved onto
       another, one cell's VDD pin disconnected
   * - ``scripts/xcheck.sh``
     - a syntax error in the RTL, a ready register without reset, a harness
       that ends before its verdict, a missing root, a simulation that hangs,
       the RTL of dbbb9eb, whose paced beat without a load on the
       level start leaves ``sm_ready`` unknown from clk edge 233 of the
       level phase
   * - ``scripts/clock_pending.py``
     - a missed target without its row, a row whose target is met, a report
       without its summary, an unparsed target line, a missing pending list
       (``tests/clock_pending.sh`` on ``tests/cases/clock_pending/``)
   * - ``scripts/scan_shift.sh``
     - the netlist of a placement whose scan outputs kept a second driver
       (all 16 chains failed), one flop's SI tied low, one flop's SE tied
       low, a missing, a corrupt and a truncated input
   * - ``scripts/check_targets.sh``
     - 2,500 cells swapped to SLVT (28.4%), a spare cluster moved 41.5 um
       from its cells, a spare flop's SI cut, a spare flop clocked from a
       tie, no spare flops on ``axil_clk``, a cluster cut to three functions,
       the two clusters of ``axil_regs`` moved away, a missing or corrupt
       database
   * - ``tests/stale_lines.sh``
     - the line buffer overwritten 2,000 cycles into the workload level,
       which its control run does and must fail
   * - ``tests/long_levels.sh``
     - the RTL of c94589c, where the levels of 2046, 2047 and 2048 rows fail
       (``tests/long_levels.sh DIR OLD_RTL_DIR``)
   * - ``scripts/check_figures.py``
     - a latency of 40 cycles, a missing run log, a run without its FIGURE
       line, an unparsed FIGURE line, 28.6 cycles a vector, the
       specification's bound changed to 40, ``LANE_MULTS = 8``
   * - ``scripts/clock_report.tcl``
     - a clock tree database with seven clock gates and two macros left off
       the trees (992 unclocked registers), the release 1.0 tree stage and
       final database (6 and 9 targets missed), the tree stage with one
       gate's clock pin cut (128 unclocked registers) or with the ``clk``
       port cut from its net, an offset naming no macro (FLW-0142) or a
       macro off both clocks, a late net derate of 1.08 (FLW-0141)
   * - ``scripts/clock_common.tcl``
     - the gates' tree stage, whose paths share only the port (average
       ratio 0.000, FLW-0306), pessimism removal off (FLW-0303), a slew
       column in the path reports (FLW-0302), a search that finds no path
       (FLW-0305), a credit and a slack changed by 1 ps in the path report
       (FLW-0307, FLW-0304), a late net derate of 1.08 (FLW-0301)
   * - ``scripts/clock_census.tcl``
     - the placement, which has no clock buffer (FLW-0313), the tree stage
       with the ``clk`` port cut from its net (FLW-0312), a clock buffer
       whose library cell is hidden (FLW-0311)
   * - ``scripts/eco_compare.py``
     - a run without the list of nets the repair changed (3 unexpected
       nets), a truncated DEF, ten cases of its own (``--self-test``)
   * - ``scripts/respin_check.py``
     - 31 gates in one change, a moved, an added, a resized and a removed
       cell, two changes to clock nets (``tests/cases/respin_check/``), the
       base netlist and six mutants against the B-stepping cones
   * - ``scripts/layer_xor.py``
     - one cell moved 0.054 um, one cell added, a corrupt and a missing GDS
       (``tests/layer_xor_test.sh``, which also passes a GDS with only a
       wire and a via added)
   * - ``scripts/check_handoff_sdc.py``
     - both flow SDC files, a generated file without one ``-min``, without
       ``set_propagated_clock``, with a misspelt port and with a ``set``
       line, a missing SDC or LEF
   * - ``flow/eco_last.tcl``, its ``move`` lines
     - a move of a spare flop's scan-enable pin onto its cluster's tie net,
       which is no branch of the scan-enable tree (FLW-0285)
   * - ``tests/mutants/prove.py``
     - a control for each proof that must fail, and does

Building and testing
--------------------

Tools
~~~~~

Every tool must be found on ``PATH``. They are the project's sign-off command
``signoff`` (only its SIGNOFF PASS counts as sign-off), OpenROAD with
OpenSTA, OpenROAD-flow-scripts in ``$FLOW_HOME``, Yosys with ``read_slang``,
Verilator 5, Icarus Verilog, KLayout and Python 3 with NumPy.

Commands
~~~~~~~~

The stages, their outputs and the B-stepping targets are described in
Physical design flow and in B stepping, functional side (Build and
sign-off).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - command
     - does
   * - ``make ci``
     - The test command: lock, design, bench and mutants, the long levels,
       the four-state check, the stale line-buffer runs, synthesis through
       placement, the flow and floorplan checks, and the early sign-off run.
   * - ``make synth``, ``make floorplan``, ``make place``
     - The flow stages, each saving a database under ``build/kafue_corr/``.
   * - ``make early``
     - ``signoff run --early`` on the placed database.
   * - ``make cts``, ``make route``, ``make eco``, ``make final``,
       ``make gds``, ``make views``
     - Clock trees, routing, repair on the routed database (two rounds, each
       routed again in full, and the drawn last fixes, ``5_eco``,
       ``5_eco2``, ``5_eco3``), the final database and reports, GDS, and the
       hand-off views.
   * - ``make signoff``
     - Every stage from a clean checkout, then ``signoff run`` in full on
       the base with the project's own scripts, in the background while the
       B stepping is built on the base's database. The B stepping is then
       signed off with its own checks. It fails if either stepping fails.
       ``SIGNOFF_FLAGS=--record`` renews ``runs/signoff.csv``, and
       ``SIGNOFF_B_CORES`` sets the B stepping's sign-off jobs.
   * - ``make check-floorplan``, ``make check-flow``, ``make check-targets``,
       ``make xcheck``, ``make scan-shift``, ``make clock-report``,
       ``make check-figures``
     - The project's own checks.
   * - ``make adopt-hashes``
     - Records the input hashes of a kept build folder's outputs, so that
       nothing runs again.
   * - ``eco/apply.sh DIR``, ``eco/run_bench.sh``
     - The B-stepping RTL (the frozen RTL with the patches of ``eco/``) and
       its benches (the port-level one that sign-off runs and the white-box
       one), with ``--bad`` each check on its bad input.
   * - ``make respin``, ``make b-checks``, ``make signoff-b``
     - The B stepping from the base's final database into
       ``build/kafue_corr_b``: the patched RTL and its synthesis, the respin
       by ``flow/respin.tcl`` with up to eight marker rounds under routing
       blockages by ``flow/marker_rounds.sh``, final stage, GDS and views.
       Then its own checks (``scripts/respin_check.py``,
       ``scripts/layer_xor.py``, ``flow/marker_check.tcl``,
       ``scripts/spare_map.py``) and
       ``signoff run signoff/kafue_corr_b.toml``. ``make signoff`` runs all
       three, the build beside the base's sign-off.

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

``.ci/run`` installs what is missing and runs ``make ci``, which also runs
coverage, the long levels, the figure check, the spare clusters and the
target check. A full run from a clean clone of 1bba274 with an empty HOME
passed in 14.4 minutes. An earlier full run from a clean clone of eb3a495,
also with an empty HOME, passed in 14.5 minutes, and the commits after it up
to e2b8fbf changed documents and records only.

Kept build folders
~~~~~~~~~~~~~~~~~~

A build folder kept from an earlier checkout is adopted with
``make adopt-hashes`` (Physical design flow), after which only stages whose
inputs changed in content run again.

Layout of the repository
------------------------

================  ====================================================================
folder            contents
================  ====================================================================
``rtl/``          SystemVerilog, one module per file, SRAMs and clock gates behind
                  wrappers
``tb/``           the self-checking testbench and the macro and cell simulation
                  models
``model/``        the bit-exact reference model and the generator of
                  ``tests/cases/``
``constraints/``  SDC for the ``func`` and ``shift`` modes
``flow/``         ORFS synthesis settings and the OpenROAD stages
``scripts/``      the floorplan, flow and four-state checks
``signoff/``      sign-off configuration, locked limits and the pending list
``doc/``          specification, interface, integration, design review, these notes
``eco/``          the B stepping's patches against the frozen RTL, with the scripts
                  that apply them and run its benches
``tests/``        the test levels, the mutant proofs, the long-level and stale
                  line-buffer runs, and the checks' own tests
``runs/``         the run table and a record of each run that decided something
================  ====================================================================
