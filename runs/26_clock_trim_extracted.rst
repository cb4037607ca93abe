Clock trim on extracted wires
=============================

Build m4 (record Clock network with a top tree and taps) met the Clock
trees table at the global route, but on its routed and extracted wires 42 of
83 gated branches lay beyond 12 ps of the ungated registers' mean. This
record finds where the arrivals moved, and covers the repair rounds that
trim the clock on extracted wires (build m5).

Where the arrivals moved
------------------------

Each tap, gate tap, top-tree buffer and clock gate of m4 was timed at SS
(late-derated) on the global route's wires of ``5_1_grt.odb`` and on the
SPEF of ``6_final.odb`` by ``scripts/clock_points.tcl``, and the two lists
were set side by side by ``scripts/clock_points_diff.py``. Each shift below
is the extracted arrival minus the global route's, taken over one part of
the path.

==============================  =====================  ==========================
part of the clock path          extracted minus        remark
                                global route
==============================  =====================  ==========================
pin's root buffer               -3.6 ps at its output
pin to centre (one net)         +15.7 ps               five-track rule
centre buffer                   +2.3 ps
centre to quadrants (one net)   +6.1, +6.4, +10.4,     five-track rule; SW, NW,
                                +13.7 ps               NE, SE
quadrant buffers                -6.0 to -6.4 ps
quadrant nets to the taps and   +2.6 to +12.5 (SW),    five-track rule, 8 loads
gate taps                       +4.8 to +10.8 (NW),    each; slew at the tap
                                +10.7 to +15.4 (NE),   inputs 55 to 67 ps on the
                                +13.1 to +25.6 (SE)    global route, 56 to 123 ps
                                                       extracted
tap and gate-tap inputs, total  +16.9 to +47.7 ps
a tap's own tree                -2.3 to -13.2 ps       16 taps
a gate's own tree               -0.5 to -7.3 ps        83 gates
==============================  =====================  ==========================

The error lies in the top tree, whose wide nets the estimates take as
minimum-width tracks, and it differs by quadrant: the south-east quadrant's
taps (``clock_tap_22`` to ``clock_tap_28``) came 36 to 48 ps later than on
the global route, the north-west quadrant's 19 to 25 ps. The trees below
the taps and the gates came out slightly faster than estimated. A gated
branch therefore lands late or early against the ungated mean as its
quadrant and its tap do, which no trim on the global route's wires can
see. Record Clock network with a top tree and taps put the cause in the
gates' own trees; this comparison shows that it is not there.

The far register
----------------

``g_lane[1].u_lane/g_split.upper`` and three more registers
(``u_line_buffer/read_q``, ``u_line_buffer/read_valid``,
``u_sched/lane_valid``) hang on the leaf ``clkbuf_2_2__f_clock_tap_31_net``
at 41.9 to 53.1 um from it, with 118.1 to 119.9 ps of slew on m4's
extracted wires. The nearest leaf of the ungated tree,
``clkbuf_2_1__f_clock_tap_35_net``, stands 23.9 um from the lane register
and arrives 1.2 ps earlier than their own leaf. Eleven clock pins of m4
are over 60 ps; the other seven are spare flops and one bank register,
27.6 to 52.8 um from their leaves.

Changes
-------

- ``flow/clock_fine.tcl``: the trim of ``flow/clock_trim.tcl`` on extracted
  wires, in whole BUFx2 pads and then up to two pads of one group made RVT
  (+7.5 ps at SS) or SLVT (-4.7 ps), from the kit's slow-corner tables at
  20 ps input slew and 2.9 fF. A group lands within about 4 ps of its
  target where whole pads leave up to 11 ps. Arrivals are first taken back
  to LVT pads, so that a second trim starts from the same base.
- Repair rounds: step ``clock`` in both rounds, after the leaf steps and
  before setup repair; step ``far`` in the second round
  (``eco_rehome_far_sinks 60 25 25 15``): a register clock pin over 60 ps
  of slew and more than 25 um from its leaf moves to the nearest leaf of the
  same branch within 25 um whose output arrives within 15 ps of its own
  leaf's, four at most to each. On m4's final database with 20 um it found
  no leaf for any of the eleven pins, which is why the limit is 25 um.

The comparison ran as::

  CLOCK_STAGE=5_1_grt CLOCK_PARASITICS=global_routing CLOCK_POINTS=grt.txt \
    openroad -exit scripts/clock_points.tcl
  CLOCK_STAGE=6_final CLOCK_SPEF=$BUILD_DIR/6_final.spef CLOCK_POINTS=final.txt \
    openroad -exit scripts/clock_points.tcl
  scripts/clock_points_diff.py grt.txt final.txt

with ``BUILD_DIR`` at m4's folder. The Tcl script stopped with its error (then FLW-0193, now FLW-0317) when
given neither parasitics source, and the comparison failed on a list with
an unreadable line and on one with five points only.

Build m5
--------

m5 takes m4's stages up to the routed database (``5_route.odb``, flow of
c231d86, the same as this record's for those stages) and runs the repair
rounds of the flow at 8f24708: the first round with the steps ``leaves
drivers clock split setup hold``, the second with ``far clock setup hold``,
each routed again in full (10 threads). The first round's ``leaves`` steps
found nothing (they look for release 1.0's leaf names).

The first round's fine trim brought 128 groups to a tap target of 404.7 ps,
set by ``u_rotator/u_data_gate/u_icg``, whose branch needs no pad, with 188
pads added, removed or changed in flavour: 113 of the groups took an RVT or
SLVT pad. After the full route, the second round's setup session extracted
the first round's database; the clock report on that extraction
(``CLOCK_STAGE=5_eco``, the second round's setup SPEF) read:

==========================================  ======================  ======================
row (slow corner, late-derated)             m4, routed, before any  m5, first round routed
                                            repair round            again
==========================================  ======================  ======================
``clk`` insertion mean                      383.9 ps                401.6 ps
earliest and latest sink                    -30.3 / +46.2 ps        -13.6 / +36.1 ps
gated branches beyond 12 ps                 42 of 83, worst +39.1   **0 of 83**, worst 11.7
the two clocks' means                       14.6 ps apart           0.3 ps apart
clock pin slew                              119.9 ps                **122.5 ps** (the far
                                                                    lane register)
clock buffers and inverters                 1,309                   1,407
hold buffers                                4,427                   4,786
setup at SS                                 -29.7 ps                +17.1 ps (extracted, the
                                                                    second round's setup
                                                                    session)
==========================================  ======================  ======================

The balance made on extracted wires held through the full route. The
second round's far step moved ``g_lane[1].u_lane/g_split.upper`` to
``clkbuf_2_1__f_clock_tap_35_net`` (23.9 um away) and gave ten pins that
no leaf of their branch within 25 um could take five leaves of their own:
three lane-side registers of ``clkbuf_2_2__f_clock_tap_31_net`` (41.9 to
45.9 um from it, up to 121.7 ps), six spare flops (27.6 to 35.7 um, 67.3 to
102.1 ps) and ``u_warp/u_cache/bank_word[2][81]`` (52.8 um, 84.7 ps). A
first version of the step took a macro's stage buffer as a leaf and moved
three registers onto it; the step now leaves stage buffers out, and that
session was run again. Its fine trim then changed 51 pads (43 on a run
without the far step) around a tap target of 402.6 ps.
The first round was also started once with a fine step that mixed RVT and
SLVT pads in one group, where they mostly cancel; it was stopped after its
first session, and the step now takes pads of one flavour only.

The second round, routed again in full (3 router violations left, the
same three as on m4 and after the first round: ``Rect Only`` on M5 where
the five-track wire of net ``clk`` meets the 24 nm wide pin), read on the
last stage's extraction (``CLOCK_STAGE=5_eco2``, ``5_eco3_draw.spef``):

==========================================  ======================
row (slow corner, late-derated)             m5, second round
==========================================  ======================
``clk`` insertion mean                      405.0 ps (391.1 to
                                            419.9 ps)
earliest and latest sink                    -13.9 / +14.9 ps
gated branches beyond 12 ps                 0 of 83, worst -9.6 ps
the two clocks' means                       0.6 ps apart
clock pin slew                              **61.0 ps**, at 2 pins
==========================================  ======================

The two pins over 60 ps are ``u_warp/u_cache/bank_word[3][31]`` and
``bank_word[3][64]``, 17 to 20 um from their leaf
``clkbuf_4_13_0_u_warp/u_cache/bank_clk``, which also drives a dummy load
of the tree builder (``clkload216``, CKINVDCx10, 4.4 to 6.0 fF) and
sees 57.7 ps at its own input. They are nearer than the far step's 25 um.

The last fixes
--------------

The last-fixes stage drew 21 fixes from the second round (3 slew repairs
on tile-cache nets at 330 to 481 ps against 320, 18 hold buffers for
endpoints 1.6 to 4.9 ps short of the 5 ps that it aims at, all in the fill
stream's input registers of the west column). Their routes left 20, 6 and
4 corner-spacing markers in the first three marker rounds; the third
round's reroute also left four router violations against a held net
(``u_warp/u_fill_in/_1005_``), on which the stage stopped, and the rounds
now route such a net too. Run again, the rounds went 20, 6, 4, 2 and 2,
all in the west column (x 3 to 11 um, y 34 to 46 um), and the stage
stopped with markers after four rounds. The respin's rounds put routing
blockages over the markers, which the base's stage does not.

m5's final database and sign-off
--------------------------------

Since the last fixes stopped, m5's final stage read the second round's
database (``make final FINAL_FROM=5_eco2`` at 44590ec), which the flow
does not do by itself. ``signoff run`` ran on it without the function
group (``--only logic,layout,decks,timing``, 10 threads, 20 minutes):

==============================  ====================  =========================
figure                          release 1.0 (release  m5, from the second round
                                run)
==============================  ====================  =========================
verdict                         SIGNOFF PASS          **SIGNOFF FAIL**: routing
                                                      (3 Rect Only on M5 at the
                                                      clk pin), electrical (slew
                                                      on three tile-cache nets,
                                                      worst 480.8 ps at
                                                      ``bank_word[2][71]/D``
                                                      against 320 at SS); 19
                                                      checks pass
setup at SS                     +3.9 ps, after four   +7.0 ps, no last fix
                                SLVT swaps
hold at FF                      +11.0 ps              +2.6 ps
power on the workload           146.2 mW              144.4 mW
clock power (``clock_power_mw``)  7.94 mW               **6.33 mW** (target 5.55)
clock skew (sign-off)           91.2 ps               30.4 ps
placed cells                    73,516                70,108
wire length                     653,255 um            631,108 um
==============================  ====================  =========================

The flow's own reports on the same database (``make clock-report``):

=============================================  ============  ===========
row or figure                                  release 1.0   m5
=============================================  ============  ===========
``clk`` insertion mean (target 450 ps)         535.9 ps      405.0 ps
sinks from the mean (47 ps)                    -51.2 / +67.8 -13.9 / +14.9
gated branches beyond 12 ps                    15 of 42      0 of 83
the two clocks' means (12 ps)                  32.1 ps       0.6 ps
clock pin slew (60 ps)                         120.0 ps      **61.0 ps**
common part over capture insertion (0.50)      0.507         0.573
the same on the shared pins' own arrivals      0.380         0.424
clock buffers and inverters                    2,096         1,418
hold buffers (at most 3,854)                   7,708         **4,921**
=============================================  ============  ===========

``runs/clock_tree_m5.png`` shows m5's final clock trees, drawn by
``flow/clock_picture.tcl``.

What is open
------------

- The last fixes stopped on two corner-spacing markers in the west
  column; the base's marker rounds need the respin's routing blockages, or
  fewer fixes routed among held wires there. Their three slew repairs are
  what the electrical check asks for.
- The port net ``clk`` carried the five-track rule, whose wire left three
  Rect Only markers at the 24 nm pin. The tree stage now leaves the port
  nets at the minimum width (7d2200a); build m6 below routes it, but no
  repair round has run on it.
- Two bank registers see 61.0 ps of clock slew on a leaf that also drives a
  dummy load of the tree builder, 17 to 20 um away, inside the far step's
  reach.
- Setup at SS is +7.0 ps against the +15 ps target, hold buffers 4,921
  against 3,854 and clock power 6.33 mW against 5.55 mW. The hold buffers
  come mostly from the tree stage (2,173) and the global route (about
  2,250 more), which repair hold with a 15 ps margin on estimated wires.
- No tile-cache macro has an offset yet. On the first round's extraction
  the paths into macros 6 and 7 had 26.5 and 23.8 ps of setup slack, their
  paths out 409 and 428 ps, and their input hold 112 to 116 ps, so a late
  offset of about 35 ps would serve both; the other macros have more than
  230 ps either way.
- The B stepping was not built on m5.

Build m6
--------

m6 runs the tree stage, the global route and the detailed route of the
flow at 7d2200a (port nets at the minimum width) on release 1.0's
placement, as m4 did. The tree stage gave m4's figures again (mean
431.3 ps, one gated branch at -14.8 ps). The global route differs a little
from m4's, since the port nets route otherwise: mean 362.6 ps, one gated
branch of each clock beyond 12 ps (-16.5 and +19.3 ps), clock pin slew
186.5 ps at ``u_warp/u_cache/bank_word[2][81]``, setup -91.8 ps. The
detailed route (10 threads, 40 minutes) ended with **no router
violation**, where m4's and m5's routes each left the three Rect Only
markers at the ``clk`` pin. m6 has not been through the repair rounds.
