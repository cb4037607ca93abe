Trial synthesis and lane width
==============================

The first synthesis of the whole RTL (commit cb2cfbd, ORFS at the slow corner,
every Vt allowed, the speed mapping with ``SYNTH_ARGS = -noabc`` and no adder
map) counted the cells at both lane widths that the design supports.

==============  =================  ================  =================
``LANE_MULTS``  synthesised cells  seven lanes       quantizer
==============  =================  ================  =================
8               89,891             32,263            10,978
4               76,865             18,235            13,136
==============  =================  ================  =================

Both are far above the plan's 40,000 before layout. The lanes at 8 are close to
their estimate (23,000), but the quantizer and the interpolator each came out
at about 11,000 to 13,000 cells, three to five times their estimates, and the
three pixel walkers add about 6,000. Four multipliers a lane come nearer the
placed target of 48,000, so ``LANE_MULTS`` was set to 4 (specification, Lane
width), which halves the throughput to one pixel every 28 cycles.

At 4 a column's seven costs arrive every four cycles, so the quantizer was
rewritten to share two paths over those cycles and to send each column's beat
as soon as it is done. The next synthesis (commit 10f323f) gave 68,391 cells,
with the quantizer at 4,496 after placement.

Not yet done: the interpolator's area. Its rewrite into the difference form is
the next step.
