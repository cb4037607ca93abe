Integration notes
=================

``kafue_corr`` is a hard block with its supply pins on M9 and signal pins on M4
(west and east edges) and M5 (north and south edges). The NPU places two
copies of the same layout, one for each camera pair. Both copies take the same
clocks, and nothing in the block depends on which copy it is.

Clocks
------

``clk`` (943 ps) and ``axil_clk`` (1,886 ps) must come from the NPU clock
controller with ``axil_clk`` divided from ``clk`` and their rising edges
aligned at the block's pins. The block has no synchroniser between them, and
every path between the two domains is timed as a synchronous path of one
``clk`` period. The clock controller must therefore keep the skew between the
two clocks at the pins inside the uncertainty the block was closed with
(30 ps for setup, 8 ps for hold).

Resets
------

``rst_n`` and ``axil_rst_n`` are synchronous, active low and independent. Each
may be asserted alone; the interface document (Resets) gives the outcome. The
block registers each reset once, so a reset must be held for at least two
edges of its clock. ``rst_n`` has an input budget of 470 ps and ``axil_rst_n``
943 ps, both against the clock's mean arrival at the registers.

Streams and budgets
-------------------

The west streams have 380 ps of the cycle outside the block, in and out, and
the costs 330 ps out, since the neighbours abut. The register slave and the
interrupt have 900 ps on ``axil_clk``. The budgets count from the mean clock
arrival at the block's registers (the sign-off's port convention), so the
neighbours' budgets must count from the same point.

The first-map, fill and coarse-flow streams must carry every beat of a level,
placeholders included (interface, Streams). A level does not end before its
last input beat has been taken.

Scan
----

Every register is a scan flop. There are 16 chains: ``scan_in[0]`` to
``scan_in[14]`` with ``scan_out[0]`` to ``scan_out[14]`` on ``clk``, and
chain 15 on ``axil_clk``. ASAP7's scan flop has an inverting output, so each
chain inverts at every flop; the test program must account for the parity of
each chain's length. ``scan_en`` also holds every clock gate open. Shift runs
at 10 ns on both clocks with 3.0 ns in and out on the scan ports.

Power
-----

``VDD`` and ``VSS`` are on M8 and M9 straps, with the block's pins on M9. The
static drop budget of the block is 3% per rail, with the macros counted at
3 mW (256x128) and 1.5 mW (the others). The grid has not yet been analysed for
drop.

Views
-----

The hand-off views (GDS, LEF, Liberty, netlist, SPEF and SDC) are not built
yet: the block has not been routed.
