Clock trunks
============

All clock figures are arrivals at the slow corner with clock wires estimated
on M5, from ``scripts/clock_report.tcl``; slack is from the stage's own
report on placement parasitics.

Why the balancing did not converge
----------------------------------

The earlier balancing (record "Clock trees") hung every gate and macro pin on
a net of the register tree. Each pin it hung loaded that net and its wire,
so the registers' mean arrival, which was the target, moved while the pins
were placed, and every trimming round chased a new target. The gates in the
east had no early net of the register tree within reach at all.

Trunks
------

``flow/clock_balance.tcl`` now gives the gates and macros trunks of their
own (flow documentation, Clock trees): chains of ``BUFx12f`` from the clock
port to each group of pins, and pads from the trunk's end to each pin.
Nothing is hung on the register trees, so their mean stays put.

Three versions were tried on the same gate-tree database, each balancing
only, without repair (scratch copies of the stage, not in the flow):

1. Gates on trunks with a buffer every 60 um and a 50 um grid, macros on the
   register tree, at least one pad a pin: the gates of the lanes and the
   quantizer came within 20 ps of the registers, but the trunks ran 0.6 ps
   per um, so the gates in the west (``u_warp/u_rows``, ``u_warp/u_upsample``,
   ``u_fm_delay/u_write_gate``) stayed 90 to 125 ps late. ``clk`` 299 to
   514 ps, skew 214.5 ps.
2. A buffer every 90 um on a 70 um grid, no pad needed on a gate, and the
   register trees of both clocks delayed behind the port to the latest
   branch (4 pads on ``clk``, 9 on ``axil_clk``): the gates came within 30 ps
   of one another, but the macros, still hung on the register tree, spread
   from 414 to 530 ps and moved the registers' mean again. Skew 141.1 ps.
3. As 2, with the macros on the trunks too: every gate and macro branch
   within 17.2 ps of its clock's registers after four rounds, the last of
   which moved no pin. This is the committed version.

Result of the third version (``make cts``; figures before repair, from the
scratch copy, which builds the same tree):

======================  ===========  ===========  ===========  ===========
sinks                   count        min (ps)     mean (ps)    max (ps)
======================  ===========  ===========  ===========  ===========
``clk``, all            5,919        440.3        479.1        561.1
ungated registers       2,427        457.8        482.8        561.1
macros                  18           468.5        475.7        481.1
``axil_clk``, all       121          443.8        455.7        464.1
======================  ===========  ===========  ===========  ===========

Skew on ``clk`` fell from 291.7 ps (record "Clock trees") to 120.8 ps, for
81 ps more mean insertion. What is left is in the register tree itself: a
few sparse leaves in the east (spare flops, the lanes' ``cost_valid`` and
``product_valid`` flops, some quantizer control flops) arrive 60 to 80 ps
after the mean, as they already did before any pin was hung. They carry the
worst setup path before repair (from ``g_lane[1].u_lane/cost_valid``,
launched at 558 ps, -105.3 ps) and the worst hold misses (their scan inputs,
-114.3 ps). The means of the two clocks are 21 ps apart (pad steps of
24 ps).

The price of trunks is a short common path: a gated branch and the register
tree share only the port's net, so the 5% derates count on almost all of
both.

Repair after the tree
---------------------

``make cts`` (clock_balance.tcl as committed with this record): setup repair
from -105.3 ps (380 endpoints) to +7.9 ps against its 10 ps margin, with 270
buffers and 739 resized cells. Hold repair found 4,042 endpoints, the worst
-108.6 ps, and met its 15 ps margin with 6,857 hold buffers (+2.1% area),
five times as many as with the earlier tree: the short common path costs
hold on every path between a gated branch and the register tree. After
legalisation the stage ends at setup -3.1 ps (TNS -5.7 ps) and hold
-22.1 ps. The legaliser spread the macros' pad chains, and their pins now
arrive from 455.1 to 558.1 ps.

Clock report of the stage (``build/kafue_corr/reports/4_cts_clock.txt``):

======================  ===========  ===========  ===========  ===========
sinks                   count        min (ps)     mean (ps)    max (ps)
======================  ===========  ===========  ===========  ===========
``clk``, all            5,919        434.3        480.7        561.8
ungated registers       2,427        457.1        481.5        561.8
macros                  18           455.1        498.4        558.1
``axil_clk``, all       121          454.9        458.4        462.6
======================  ===========  ===========  ===========  ===========

The pads and trunk ends of the macros had been placed at each macro's
centre, since a pin's place was taken from its instance; the legaliser threw
them far off, and on global-route parasitics the macros' clocks spread from
394 to 746 ps (hold -160.2 ps at a tile-cache macro, setup -172.7 ps). Commit
c846366 takes a pin's place from its own shape. ``make cts`` at that commit:
setup repair from 283 endpoints to +2.2 ps with 280 buffers and 644 resized
cells, hold repair at 4,012 endpoints with 6,639 buffers, and after
legalisation setup -15.1 ps (TNS -915.8 ps) and hold -1.1 ps.

======================  ===========  ===========  ===========  ===========
sinks                   count        min (ps)     mean (ps)    max (ps)
======================  ===========  ===========  ===========  ===========
``clk``, all            5,919        407.8        460.2        542.9
ungated registers       2,427        438.2        462.6        542.9
macros                  18           452.3        468.7        486.1
``axil_clk``, all       121          453.3        457.9        462.6
======================  ===========  ===========  ===========  ===========

The two clocks' register means are 2.3 ps apart.

Open: the late sparse leaves of the register tree, which the same trunks
could serve (a leaf buffer hung like a gate), a shorter insertion, and pads
that the legaliser keeps near their trunk.
