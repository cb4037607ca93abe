Leaf split by place
===================

Build r12 (record RTL fixes and scan-enable timing) failed sign-off on one
check, ``clocks``: ``u_warp/u_cache/bank_word[1][77]`` had 96.4 ps of clock
pin slew at TT, against 60. This record covers the mend of its cause and
build r13, the base laid out again from the first repair round on.

Cause
-----

The second repair round's far step (``ECO_STEPS=far``) first moves register
clock pins that are over 55 ps of slew and more than 25 um from their leaf
to a nearer leaf of the same branch, and then gives the pins that found
none a leaf buffer of their own (``eco_split_leaves`` in
``flow/eco_steps.tcl``). On r12 three sinks of
``clkbuf_4_4_0_u_warp/u_cache/bank_clk`` found no leaf within 25 um: two
near (198, 32) and ``bank_word[1][77]`` at (96.5, 118.1). The split gave the
three one buffer, at the mean of their places, (166.8, 61.2), 127 um from
``bank_word[1][77]``. The last fixes list clock pin slew over 56 ps and fix
none of it.

Mend
----

The split now groups a leaf's far sinks by place. A sink joins the first
group whose box, with it, spans at most the far distance in width plus
height (25 um in the second round, 15 um in the first), else it starts a
group of its own. Each group gets its own buffer, of the leaf's cell, fed
from the leaf's input net and placed in the middle of its box, so that no
sink of a group stands more than half the far distance from its buffer.
The first group's buffer keeps the old name (``..._split``), the next ones
are ``..._split_2`` and on.

Trial on r12's database
-----------------------

The far step, with the new split, was run once on r12's first-round
database (``5_eco.odb``, SPEF extracted in the same session, slow corner),
outside the flow. Dummy loads and the moves to nearer leaves were as in
r12's round (4 dummy loads off, 4 sinks moved, 19 left where they were).
The split then added 10 buffers where r12 added 6:

================================================  =====  ====================================
leaf                                              sinks  groups (box, um)
================================================  =====  ====================================
``clkbuf_4_4_0_u_warp/u_cache/bank_clk``          3      1 (``bank_word[1][77]``), 2 (4.8 x 6.5)
``clkbuf_4_5_0_u_warp/u_cache/bank_clk``          6      2 (4.6 x 3.0), 2 (9.8 x 4.3), 2 (1.3 x 6.5)
``clkbuf_4_6_0_u_warp/u_cache/bank_clk``          6      6 (5.7 x 6.2)
``clkbuf_2_0__f_u_warp/u_cache/u_bank_gate/...``  2      1, 1
``clkbuf_4_13_0_u_warp/u_cache/bank_clk``         1      1
``clkbuf_1_1__f_clock_tap_31_net``                1      1
================================================  =====  ====================================

Build r13
---------

``make signoff`` in the main checkout with ``NUM_CORES=8 ECO_ROUTE_CORES=12
SIGNOFF_FLAGS=--record``, on r12's build folder at e4a6767. The hash of
``flow/eco_steps.tcl`` changed, so make ran the base again from the first
repair round; every earlier stage is r12's.

================  =======================================================
stage             result
================  =======================================================
first round       as r12: setup -106.2 ps before it, +17.1 ps after its
                  check session, hold +15.0 ps; one leaf buffer added for
                  one sink
second round      4 dummy loads off, 4 far sinks moved to a nearer leaf,
                  10 leaf buffers added (r12: 6), as in the trial above;
                  setup +17.9 ps before it, +14.1 ps after the far and
                  clock steps, +20.3 ps after its check session
last fixes        16 fixes (14 half-way buffers, 2 SLVT swaps for slew),
                  clock pin slew of both ``spare_4`` flops (62.4 ps at SS)
                  listed without a fix; marker rounds 13, 4, 1, 0
final timing      setup +10.6 ps at SS, hold +11.3 ps at FF, in every
                  mode and rounding state
================  =======================================================

The clock report on the final SPEF at SS misses four rows of release 1.1's
targets, the same rows as r12 but for the slew pin: the earliest sink
``u_rotator/lane_data[77]`` at -62.7 ps from the mean (47 allowed), the
rotator's tap-10 data gate at -62.2 ps (12 allowed, 2 gates beyond), and
clock pin slew of 62.5 ps at ``spare_4_sdfhx1_1`` (60 allowed; sign-off
judges it at TT). ``clk``'s mean is 408.8 ps, the two clocks' means are
0.1 ps apart, the common part averages 0.543 over 23 pairs, with 1,492
clock buffers and inverters, 76 gates and 5,192 hold buffers.

The first sign-off of r13's base ran with r12's pending row for the slew of
``bank_word[1][77]`` still listed. Every check passed but ``clocks``, which
failed on that row alone: nothing failed under it, and sign-off asks for
such a row to be removed. It was removed, and sign-off ran again (below).

The B stepping's first respin session on r13's base stopped on its own
route: four M2 spacing markers between the respin's ``u_regs/net5952`` and
the held ``u_regs/_0388_`` (FLW-0175). ``flow/respin.mk`` now runs the
session once more from the base with such held nets routed too
(``RESPIN_HELD``), as the marker rounds already do for theirs.

Sign-off of r13
---------------

One ``make signoff`` at dd202c2 (``NUM_CORES=8 ECO_ROUTE_CORES=12
SIGNOFF_B_CORES=14 SIGNOFF_FLAGS=--record``) on the base's stages above,
with the pending list empty. ``record`` renewed ``runs/signoff.csv`` for
both steppings.

::

  SIGNOFF PASS kafue_corr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS kafue_corr_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==============================  ============  ============  ============
figure                          r12 base      r13 base      r13 B
==============================  ============  ============  ============
setup at SS                     +14.4 ps      +10.6 ps      +10.6 ps
hold at FF                      +11.5 ps      +11.3 ps      +11.3 ps
worst data slew (SS)            under 320     318.6 ps      318.6 ps
worst clock pin slew (TT)       96.4 ps       58.2 ps       58.2 ps
power on the workload           144.4 mW      144.4 mW      144.4 mW
placed cells                    70,329        70,333        70,333
wire                            637,010 um    636,664 um    637,173 um
timed endpoints                 34,330        34,330        34,332
==============================  ============  ============  ============

The worst setup path is the fill path from ``u_warp/u_fill_in/out_data[4]``
to tile-cache macro 6's ``wd_in[4]``, and the worst hold path the scan path
``bank_word[2][43]`` to ``bank_word[2][36]/SI`` at FF. The worst clock pin
is ``spare_4_sdfhx1_1``, which the last fixes list at 62.4 ps at SS and do
not fix, and the worst data pin ``u_warp/u_cache/hold10481/Y``.

The B stepping's respin ran its session twice (the second with
``u_regs/_0388_`` routed too), and its marker rounds went 9, 4, 0, with no
M2 marker found twice. Sign-off counts 2 cells added, 2 removed and 45 nets
routed again against the base. Its own checks (flag, read, cones) pass.

The base's own checks: scan shift, xcheck, targets and figures pass, and the
clock report fails on the four rows of release 1.1's targets named above,
so ``make signoff`` itself ends with an error.

Rotator tap-10 data gate, read once
-----------------------------------

The earliest sinks of r13 lie under ``u_rotator/u_data_gate/u_icg_tap10``
(61 sinks, 346.1 to 350.0 ps at SS against a mean of 408.8 ps). A min
report on the final database at SS shows the gate's clock pin fed straight
from ``clock_gate_tap_30`` with no pad, while its neighbour
``u_rotator/u_select_gate/u_icg_tap10`` on the same net keeps one
(``clock_pad_335``). The second round's fine trim read the data gate's
branch at 426.3 ps with one pad and took that pad out, aiming at 404.3 ps
(FLW-0315); the final SPEF reads 348.4 ps. Why the branch ends 56 ps
earlier than the trim aimed is not examined.
