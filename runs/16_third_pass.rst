Third pass
==========

The third pass runs every stage again on the RTL of commit ba93efa, which
widens two sums so that frames of 2,046 to 2,048 rows work (specification,
RTL freeze). The repair on the routed database was taken up again on the
second pass's database in the meantime, and its fixes are part of this pass.

Frame heights
-------------

The bench's long level forms its streams from the size of the level and
checks every cost beat against a closed form. ``tests/long_levels.sh`` runs
it at five sizes, on the RTL before and after the change::

   size       RTL of c94589c                              RTL of ba93efa
   8 x 2045   pass                                        pass
   8 x 2046   BENCH FAIL cost beat 114355 (pixel 16336)   pass
   8 x 2047   BENCH FAIL cost beat 114355 (pixel 16336)   pass
   8 x 2048   watchdog: no transfer for too long          pass
   2048 x 8   pass                                        pass

The twelve listed runs, coverage and the mutants pass on the new RTL
(``signoff run --only lock,design,bench,mutants,coverage``, 90% and 80%,
the same seven survivors).

Repair on the routed database
-----------------------------

Two nets of the second pass's repair had no wire afterwards although their
pins were the same (``u_quantizer/_0108_`` and ``net8047``), which sign-off's
``lvs`` found open. In both, one load pin came first in the net's pin list
after the repair, so it had been disconnected and connected again. The
stage now routes every net that has pins but no wire, and found exactly
these two when it ran again on the second pass. ``signoff run --only
lvs,slack,electrical`` on the result (final stage from ``5_eco``):

=========================  ==========================  ===========================
sign-off, second pass      routed database (75d26f8)   repaired database
=========================  ==========================  ===========================
lvs                        pass                        pass (was 2 nets open)
setup, SS                  -56.0 ps (19 endpoints)     -42.6 ps (20), ``sm_valid`` to ``skid_data``
hold, worst corner         -51.7 ps (FF, 245)          -6.8 ps (FF, 10), ``scan_in[1]`` to a bank word
data slew over 320 ps, SS  108 pins                    89 pins
=========================  ==========================  ===========================

``routing`` and ``clocks`` were not run on it: that run was stopped to free
memory for the layout run. ``drc``, run alone afterwards, failed on corner
spacing: 7 markers of M2.S.6 and 22 of M3.S.6 in the 106 of 528 windows
that it checks, against none on the routed database. The router does not
keep that rule against the wires it holds (record Repair on the routed
database).

The clock step of the repair had crashed OpenROAD in ``make_instance``. The
cause was not the SPEF: a session on the routed database without it crashed
in the same place, because the trim numbers its pads from 0 in every
session, and ``clock_pad_trim_0`` was already there from the global route.
New pads are now numbered after the highest one in the database, and the
trim was split into a measuring and an applying part that exchange a plan
by pin names. On the second pass's routed database the clock step added or
took off 94 pads and routed 480 nets with no violations (123 of changed
cells, 357 held nets near their pins). On its extracted wires:

============================  ===================  ====================
slow corner, ps               routed (75d26f8)     after the clock step
============================  ===================  ====================
clk sinks                     479.1 to 666.4       467.9 to 666.4
clk mean                      536.2                542.7
ungated clk registers         479.1 to 631.2       516.7 to 631.2
gated branches' means         496 to 560           528 to 557
macros                        503.4 to 599.8       467.9 to 557.5
axil_clk mean minus clk mean  -29.0                +3.1
============================  ===================  ====================

The branches and the two clocks are now within the targets' reach, but two
groups of leaves stay late, and the trim can't make a branch earlier than
its tree. The fill stream's input registers in the column west of the tile
cache hang on leaves behind ``clkbuf_5_0__f_clk`` and ``clkbuf_5_1__f_clk``,
which the tree builder placed at x = 36 um in a channel between the macros.
Their nets run 158 and 181 um for a span of about 56 um, round the macros
on M4 and M5, and those leaves arrive 605 to 631 ps, against a mean of 543.
The west bank words of the tile cache sit behind ``clkbuf_3_0_0`` of the
bank gate's tree, at x = 79 um, whose net runs 231 um for a span of 116 um,
and arrive at 656 to 666 ps.

Stages
------

Synthesis through the tree stage ran with the scripts of ba93efa, the global route
and detailed routing with those of 9e37335 (slew and capacitance repair on global-route
parasitics ahead of timing repair, and two trim rounds on the wires of the
last full route), the final stage and views with those of 13c1e8d from the routed
database. Timing of the routed database is that of ``make final``, clocks
those of ``scripts/clock_report.tcl`` on the final SPEF at the slow corner.

=====================  ==================================================
stage                  result
=====================  ==================================================
placement              setup +18.4 ps, hold -9.6 ps (46 endpoints)
clock tree             skew 72.2 ps on the estimate, 5,318 hold buffers, setup +1.4 ps, hold +9.3 ps
global route           135 slew misses repaired (250 buffers), 836 hold buffers; last trim round within 13.3 ps; setup -114.4 ps, hold -2.7 ps; no overflow, 777,261 um, 36 minutes
detailed route         0 violations, 38 minutes, peak 30.9 GB at 12 threads
routed, extracted      setup -56.9 ps (135 endpoints, TNS -1,992), hold -19.2 ps at FF (40)
=====================  ==================================================

The first detailed route was killed by the kernel for want of memory while
two repair runs on the second pass's database held 24 GB, and ran again.

============================  ====================  ====================
slow corner, ps               second pass, routed   third pass, routed
============================  ====================  ====================
clk sinks                     479.1 to 666.4        461.8 to 574.6
clk skew                      187.3                 112.8
clk mean                      536.2                 512.3
ungated clk registers         479.1 to 631.2        489.1 to 574.1
gated branches' means         496 to 560            488 to 539
macros                        503.4 to 599.8        514.4 to 574.6
axil_clk mean minus clk mean  -29.0                 -28.1
============================  ====================  ====================

The trims on the wires of the last full route held better through
detailed routing: the skew fell by 75 ps and the insertion by 24 ps, though
the bank gate's tree still spreads from 461.8 to 563.2 ps.

The repair stage (setup and hold from the routed database, hold margin
15 ps) hit RSZ-0074 in its setup repair, on a net whose global route reached
one of its two pins, and went on with placement estimates for the changed
nets: setup 0.06 ps and hold +15.0 ps on its own estimate, 1,181 cells
changed and 6,698 nets to route. Its router still had 25 violations after
its third iteration, 42 minutes in, and the run was stopped for time; the
final stage reads the routed database.

Clock layers
------------

Clock routing on M5 to M7 alone, over the macros, was tried in the third
pass's global route: the first trim round found gate, macro and leaf pins
up to 184 ps off (72 of 95 in the same round from M4 to M7, 97 ps at most)
and delayed the register trees by eight pads, so the run was stopped in its
second round and the clocks went back to M4 to M7.

Moving those buffers on the routed database was tried as a repair step of
its own (``ECO_STEPS=move``) on the second pass: a tree buffer more than
20 um outside the box of its loads moves to the box's middle. It moved 15,
``clkbuf_3_0_0`` of the bank gate's tree (65 um outside) and
``clkbuf_5_1__f_clk`` (25 um) among them, and routed 136 nets, but the
router's last iteration still had 18 violations against held wires, so the
flow doesn't use the step. The repair runs as two stages: the clock trim
(``5_eco_clock``) and, on its extracted wires, setup and hold (``5_eco``),
which the final stage reads.

Corner spacing in the respin
----------------------------

The B stepping's dry run on the second pass's database (``flow/respin.mk``,
base at ``build/kafue_corr_p2``) left 16 corner-spacing markers on M2 and M3,
each between a routed net and a held one, which ``flow/respin_markers.tcl``
finds in a session of its own. ``flow/eco_reroute.tcl`` routes the nets of
each marker once more, the clock nets excepted, so that the router sees the
pair as ordinary nets. One round on that database routed 27 nets with no
router violations and left 10 markers: eight new ones next to the rerouted
nets, and two of the old ones, beside clock nets, in the same places. The
respin stage now runs up to two such rounds.

Clock trim before the repair
----------------------------

The third pass's repair first ran as two stages, the clock trim and then
setup and hold on its wires. The trim moved 60 pads and routed 94 nets
cleanly, but setup went from -56.9 to -135.3 ps: it brought the clock pins
of the tile-cache macros about 60 ps earlier, to the registers' mean, and
the fill stream's paths from ``u_fill_in/out_data`` across the die to
``g_macro[7]`` (an arrival of 1,394.9 ps through 14 wire buffers) had been
living on that skew. That run was stopped, and the repair stage is setup
and hold alone, from the routed database.
