The base signed off on the rebuilt database, and a flow that does not repeat itself
===================================================================================

The database that ``make`` built from a clean checkout on the new machine
(record B stepping on the base of record, and the flow from a clean
checkout) failed sign-off only on the slew of two scan-enable pins after
the last fixes by name of 1d8e95e. This record covers the fix for those
pins, the sign-off that followed, the B stepping built on it, and a second
clean checkout that showed why the flow gives a different database each
time.

The scan enable of spare cluster 13
-----------------------------------

Sign-off's ``electrical`` check on 1d8e95e (shift mode, SS): the ``SE``
pins of ``spare_13_sdfhx1_0`` and ``spare_13_sdfhx1_1`` at 323.7 ps
against 320 (325.3 ps at FF). Read on sign-off's own SS parasitics and
database (OpenSTA, the shift-mode SDC):

- Their net ``net8504`` is one branch of the buffer tree that repair built
  on ``scan_en``. Its driver ``wire8523`` (BUFx16f, at 248.79, 53.05 um)
  drives 37 loads, 35 of them rotator flops at x 238 to 250 um, with
  67.5 ps of slew at its output; the net carries 27.3 fF of wire.
- In the extracted network the two spare pins lie 5.3 kOhm from the
  driver: the path runs through the rotator flops' pins first and then
  crosses to the spare flops, 30 um west, in one segment of 1,345 Ohm. The
  other loads lie within 1.5 kOhm.
- The fix of eff3d4e, a buffer half-way in front of each pin, put the
  buffers among the rotator's port wires; the stage left 14 corner-spacing
  markers and then 4 router violations against a held port net, and was
  taken out (1d8e95e).
- Of the other branches of the same tree, only ``net8492`` (driver
  ``load_slew8511``, BUFx16f at 200.84, 42.80 um, 38 loads at x 195 to
  202 um, 128.0 ps of slew at worst) has a load within 25 um of the spare
  flops: 19.2 um.

Change (9f5329e): ``flow/eco_last.tcl`` reads a second kind of line,
``move PIN NET``, which takes an input pin off its net onto another branch
of the same buffer tree; the stage stops unless both nets reach one root
net through buffers alone. ``flow/eco_last.txt`` moves both ``SE`` pins to
``net8492``. No cell is added. The root check was run once on a bad input,
a move of ``spare_13_sdfhx1_0/SE`` onto ``spare_13_low`` (the cluster's tie
net), and stopped the stage with FLW-0285; the real list then parsed and
reported both moves from ``scan_en``.

Result, ``make signoff`` in the clean clone, which reran only the last
stage and what follows it (its input hashes changed; the stages through
the second repair round were those of the clean run at 5e4eec1):

- Last fixes (5_eco3): 30 nets routed among 72,890 held ones, 17 of them
  held nets near the pins of changed cells, ``clknet_leaf_292_clk`` among
  them; no router violation. The marker check found one corner-spacing
  marker on M3 between two held-then-rerouted port nets (``bank_data[64]``
  and ``bank_data[70]``); one reroute round left none. 22 minutes.
- ``make final``: setup +9.8 ps at SS and hold +11.7 ps at FF (func mode,
  both rounding states), as on 1d8e95e.
- Slew of the two ``SE`` pins on sign-off's SS parasitics: 136.4 ps (from
  323.7). ``net8504``'s worst load is now 178.4 ps, ``net8492``'s 158.1 ps.

Sign-off of the base
--------------------

``signoff run`` in full, as ``make signoff`` runs it, with the
configuration of 9f5329e: **SIGNOFF PASS**, 28 checks passed; not
applicable: ``lock`` (a clone outside the project's home has no locked
limits beside it), ``frozen``, ``antenna`` (the kit has no antenna rules),
``rebuilt``, ``levels`` and ``faults``. Figures from its report:

=============================  ==========================================
figure                         value
=============================  ==========================================
setup slack, func              +9.8 ps at SS, +129.3 ps at TT, +186.2 ps
                               at FF
hold slack, func               +16.4 ps at SS, +15.5 ps at TT, +3.5 ps at
                               FF
clock                          mean clk arrival 487.3 ps at SS, skew
                               89.4 ps, port registers within 43.2 ps of
                               the mean, clock pin slew 37.5 ps
cells                          72,769 placed, 9,256.9 um2 of cells,
                               51.1% of the core
wire                           650,766 um, 732,896 vias, 0 router
                               violations, 0 DRC violations in the
                               deck's windows
power                          145.9 mW on the workload (120.1 mW in the
                               typical-only macro views, an estimate)
static IR drop                 1.54% (10.8 mV)
bench                          28.0 cycles a vector, latency 26 cycles;
                               lines 99.9%, branches 99.8%; mutants 90%
                               and 80% in control
=============================  ==========================================

The project's own scripts that ``make signoff`` runs after it passed: the
figure check, the target check (SLVT 22.4%, spares 2.18% of cell area,
worst cell 27.9 um from a cluster), the clock report (clk sinks 475.9 to
577.8 ps at SS, skew 101.9 ps on the flow's SPEF), the scan shift of all
16 chains (72,787 cells, 6,022 scan flops) and the four-state check. The
base's verdict came 71 minutes after the run began.

This is the verdict of ``make signoff`` in a clone that began as a clean
checkout with an empty build folder (at 28801a1, then 5e4eec1) and was
brought to 9f5329e by ``git pull``; make ran again only the stages whose
inputs changed in content. It is not one uninterrupted run from a clean
checkout, and the next section shows that such a run gives another
database.

Why the flow gives another database each time
---------------------------------------------

A second clone of 9f5329e, in the project's home with an empty build
folder, ran ``make`` up to the global route. Against the first clean run:

=====================  ==========================================
stage                  second clean checkout against the first
=====================  ==========================================
synthesis              netlist identical (MD5 8f9f7a0c...)
floorplan, placement   databases identical (MD5)
clock gates' trees     database identical (MD5)
clock tree stage       differs: one hold buffer (``hold12824``)
                       mirrored (R180 against MX); logs alike but
                       for "Mirrored 20079 instances" against 20078
global route           differs from its first step: 767,250 um
                       against 773,029; last trim round within
                       13.3 ps against 13.8
=====================  ==========================================

The clock tree stage (``flow/cts.tcl``) was then run twice more side by
side on the same clock-gate database, with a copy of the script that also
writes the database just before its ``optimize_mirroring``. The two
databases before mirroring were identical (MD5); after it they differed
in the orientation of the same hold buffer, and the four runs of the stage
so far differ in three cells in all (``hold12824``, ``input7628``,
``u_warp/u_seq/_7480_``), with HPWL after mirroring of 505,229.1 to
505,229.5 um. OpenROAD's ``optimize_mirroring`` therefore does not give
the same result twice on the same input here, and each such difference
moves pins, so that the global route and every stage after it differ.
That is the cause of the difference between the base of record and the
clean run on the new machine as well, as far as can be told without the
old logs: synthesis, placement and the hold-buffer count of the clock
tree stage agreed there too, and the global route did not.

Placement also runs ``optimize_mirroring`` (``flow/place.tcl``); its
database came out identical in the two clean runs, which does not show
that it always will.

The last fixes by name (``flow/eco_last.txt``) name cells and nets of one
database, so a clean run that builds another one cannot rely on them; the
list grew for each database so far.

The clock tree stage without ``optimize_mirroring`` was run twice more side
by side on the same clock-gate database, at 4 threads as in the flow: the
two databases were identical (MD5). The stage no longer mirrors (commit
9da8251). That makes the database that the flow builds a different
one from the one signed off at 9f5329e, so the last fixes by name have to
be drawn again for it; whether the global route, detailed route and repair
rounds repeat exactly on their own is shown only for the global route's
first part so far (record B stepping on the base of record, and the flow
from a clean checkout). Last fixes drawn by a script from the stage's own
extracted timing, rather than by name, are not written.

The B stepping on the signed-off base
-------------------------------------

``make signoff`` went on, in the same run, to build the B stepping on that
base (``make respin``, scripts of 9f5329e, the read strobe on pin B of the
read NOR2 since 28801a1) and to sign it off with the pending list of
ddc9678, from which the B stepping's three rows, written for the second
repair round's database, had been taken out.

- The respin changed 4 cells for the rounding (two spare tie-highs drive
  the round-enable inputs instead of the tie-lows) and 17 for the clamp
  flag (flag register ``spare_36_sdfhx1_0`` on the axil_clk leaf
  ``clknet_3_1__leaf_axil_clk``), and routed 40 nets among 72,895 held
  ones with no router violation.
- Marker rounds (``flow/respin_markers.tcl``, then ``flow/eco_reroute.tcl``
  on the nets of each marker): 7, 3, 1, 1 and then 0 markers, so the fifth
  check was clean, within the six rounds. The marker against the held
  axil_clk leaf at the read NOR2 did not come back; one against that leaf
  at the cluster's tie net ``spare_36_low`` in the second check was gone
  after its reroute. The last one before the clean check lay between two
  signal nets (``net7786`` and ``u_regs/net7547``, M3).
- Timing of the changed paths (``make b-final``): the flag's set path
  has +194.4 ps of setup slack at SS and its worst hold path +50.2 ps at
  FF; the ``IRQ_STATUS`` read path +472.8 ps of setup at SS and +17.8 ps
  of hold at FF. The whole block: setup +9.5 ps at SS and hold +11.5 ps at
  FF (func mode).

Its own checks, as ``make signoff`` runs them:

=================================  ==========================================
check                              result
=================================  ==========================================
gates a change, at most 30         rounding 4 (2 spare), clamp flag 17
cells added, removed, moved or     none of 812,118
resized
clock nets changed                 none of 1,598
changed cones against the RTL      19 of 19 coordinate flops; the flag
                                   register in 4,096 vectors (847 sets, 42
                                   clears); ``u_regs/rdata[1]`` in 4,096
                                   vectors (236 reads of ``IRQ_STATUS``)
layer XOR against the base GDS     43 layers: 11 routing and via layers
                                   differ (M1 210 polygons, M2 755, V1 599,
                                   V2 1,272, M3 693, V3 346, M4 184, V4 34,
                                   M5 27, V5 20, M6 10), no base layer;
                                   V0, V6 to V8, M7 to M9 and every base
                                   layer identical
=================================  ==========================================

``signoff run signoff/kafue_corr_b.toml`` in full: **SIGNOFF PASS**, 29
checks passed, ``frozen`` (base layers, placement, clock trees, pins and
outline against the base's database), ``equiv`` against the patched RTL,
``lvs``, ``drc``, ``routing``, ``slack`` and ``electrical`` among them; not
applicable: ``lock`` (as for the base), ``antenna``, ``rebuilt``,
``levels`` and ``faults``. Its figures: setup +9.5 ps at SS, hold +3.5 ps
at FF, 72,769 cells, 651,305 um of wire and 733,445 vias, 0 DRC
violations in the deck's windows, 145.9 mW, IR drop 1.54%, clock skew
89.4 ps.

Sign-off from the project's home
--------------------------------

Both sign-offs above ran in a clone outside the project's home, where
``lock`` has nothing to compare. ``signoff run`` was therefore run again
from the project's home, on the same two databases and build folders, with
the checkout at 214eccd for the base and at 9da8251 for the B stepping.
Neither commit changes a file that sign-off reads against 9f5329e (RTL,
constraints, design files, benches and models, and the sign-off
configuration) but the pending list, emptied at ddc9678:

- base, ``signoff/kafue_corr.toml``: **SIGNOFF PASS**, 29 checks passed,
  ``lock`` among them; not applicable: ``frozen``, ``antenna``,
  ``rebuilt``, ``levels``, ``faults``. The figures are those of the run
  above (setup +9.8 ps at SS, hold +3.5 ps at FF, 72,769 cells, 650,766 um).
- B stepping, ``signoff/kafue_corr_b.toml`` with the base's database for
  ``frozen``: **SIGNOFF PASS**, 30 checks passed, ``lock`` among them; not
  applicable: ``antenna``, ``rebuilt``, ``levels``, ``faults``.

The second clean checkout
-------------------------

The second clone of 9f5329e (section above) was let go on with
``make signoff`` after its global route, to see what a clean run gives
from there; it was stopped in its detailed route, at the third
optimisation iteration after 50 minutes, because with the B stepping's
sign-off beside it the machine's 47 GB would not have sufficed. Nothing of
it was judged.

The flow without mirroring, first stages
----------------------------------------

``make`` at 9da8251, in the second clone's build folder (synthesis through
the clock gates' trees kept, since their inputs were unchanged), ran the
clock tree stage again and went on:

- Clock tree stage: the same database (MD5) as the two runs of the stage
  without mirroring above, a third identical run.
- Global route (12 threads, 18 minutes): first route 774,221 um; 719 hold
  buffers; 786,377 um after the last full route; last trim round within
  14.0 ps; setup -85.3 ps at SS, hold -13.3 ps at FF, on its own
  parasitics (the clean run with mirroring: -88.6 and -56.7 ps). The same
  stage run once more beside it at 4 threads on the same clock tree
  database gave a log identical but for times, and a database whose cells,
  placement, orientation, connectivity and global-route guides are the
  same, in the same object order; the two files still differ in their
  bytes, in something that these dumps do not show.
- Detailed route: 29 minutes, no antenna violation. On its extracted
  wires, at the start of the first repair round: setup -126.6 ps, hold
  -51.9 ps (the clean run with mirroring: -101.2 and -67.8 ps). The first
  round changed 1,414 cells and routed the block again (40 minutes on 8
  threads); on its extracted wires, at the start of the second round:
  setup -6.2 ps, hold -16.3 ps (the clean run with mirroring: -17.3 and
  +2.4 ps).

This run was stopped in the second repair round when the time ran out;
its database was not signed off, and the last fixes by name were not drawn
for it.
