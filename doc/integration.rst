Integration
===========

``kafue_corr`` is a hard block of one flat partition in ASAP7 with 18 SRAM
macros. The NPU places the same layout twice, and nothing in the block
depends on which copy it is.

Outline and pins
----------------

The die is 322.704 by 151.2 um (48,793 um2) with its origin at the lower left
corner, and the core sits inside margins of 2.16 um. The abstract obstructs
M1 to M9 over the whole outline, so NPU wiring connects at the pins and never
crosses the block.

Signal pins lie on the die edge, on routing tracks, each 0.024 um wide and
reaching 0.24 um into the die: M4 on the west and east edges and M5 on the
north and south edges. Within each group the ports follow in the order given,
buses with bit 0 first, from the south end of a vertical edge or the west end
of a horizontal one. Positions are pin centres.

======  =====  ====================================================================  ===================
edge    layer  ports, in order                                                       span (um)
======  =====  ====================================================================  ===================
west    M4     ``sm_data``, ``sm_ready``, ``sm_valid``                               y 2.364 to 50.940
west    M4     ``cf_data``, ``cf_ready``, ``cf_valid``                               y 51.852 to 99.372
west    M4     ``fm_data``, ``fm_ready``, ``fm_valid``                               y 100.284 to 148.860
east    M4     ``cost_data``, ``cost_valid``                                         y 39.468 to 111.756
north   M5     ``s_axil_araddr``, ``arready``, ``arvalid``, ``awaddr``,               x 114.060 to 208.668
               ``awready``, ``awvalid``, ``bready``, ``bresp``, ``bvalid``,
               ``rdata``, ``rready``, ``rresp``, ``rvalid``, ``wdata``,
               ``wready``, ``wstrb``, ``wvalid``, then ``irq``
south   M5     ``rst_n``, ``clk``, ``axil_clk``, ``axil_rst_n``, ``scan_en``,         x 237.996 to 315.132
               ``scan_in``, ``scan_out``
======  =====  ====================================================================  ===================

The clock pins are on the south edge, ``clk`` at x = 240.156 um and
``axil_clk`` at x = 242.268 um. The interface document (Ports) defines every
port.

Supply pins
~~~~~~~~~~~

``VDD`` and ``VSS`` are pins on M9, 15 straps each, 1.6 um wide and running
from y = 2.151 to 149.049 um. The ``VSS`` straps start at x = 7.36 um and the
``VDD`` straps at x = 9.36 um, both at a pitch of 21.6 um. The grid below them
is described in the specification (Power grid).

The supply is 0.7 V. The static drop inside the block, from its M9 pins to
the cells, must stay under 3% (21 mV) on each rail, and the drop of the NPU's
grid up to the pins comes on top of it.

Clocks
------

``clk`` has a period of 943 ps. ``axil_clk`` (1,886 ps) must be ``clk``
divided by two in the NPU clock controller, with the rising edges of both
aligned at the block's pins. The block has no synchronizer between them, and
every path between the two domains is timed as a synchronous path within one
``clk`` period (specification, Clocks and resets).

The block was closed with 30 ps of setup and 8 ps of hold uncertainty on
both clocks and between them, and with no offset between the two pins. Skew
that the clock controller leaves between the pins, and jitter, must fit inside
that uncertainty. Cells and nets carry 5% derates, early and late, and the
macros 10%.

Each clock has its own tree, built from its pin (specification, Clock trees).
The insertion delays of the block as delivered are given in 'Figures'. The Liberty
views carry them as minimum and maximum clock tree path arcs on ``clk`` and
``axil_clk`` for the NPU's clock balancing.

Port budgets
------------

Every input is registered at the boundary and every output is driven by a
register (interface, Ports). A budget is the time that the NPU takes outside
the block, as an input or output delay. It counts from the mean arrival of
the port's clock at the block's registers, not from the clock pin, so the NPU
must count its own paths from the same point. The minimum is 0 ps on every
port, so the NPU's paths must also meet hold at that point.

=============================================  ===  ========  ===========
ports                                          dir  clock     budget (ps)
=============================================  ===  ========  ===========
``fm_*``, ``sm_*``, ``cf_*``, valid and data   in   clk       380
``fm_ready``, ``sm_ready``, ``cf_ready``       out  clk       380
``cost_valid``, ``cost_data``                  out  clk       330
``s_axil_*`` inputs                            in   axil_clk  900
``s_axil_*`` outputs, ``irq``                  out  axil_clk  900
``rst_n``                                      in   clk       470
``axil_rst_n``                                 in   axil_clk  943
``scan_en``, ``scan_in[14:0]``                 in   clk       380
``scan_out[14:0]``                             out  clk       380
``scan_in[15]``                                in   axil_clk  380
``scan_out[15]``                               out  axil_clk  380
=============================================  ===  ========  ===========

The block was timed with a ``BUFx4_ASAP7_75t_R`` driving every input and
with loads of 5 fF on the stream and cost ports and 10 fF on the register
slave, ``irq``, the resets and the scan ports.

The constraint views (Views) give each budget as a number against the ideal
edge of a propagated clock. An input delay there is the budget plus the
clock's arrival at a register near the mean, and an output delay is the
budget minus it, with the late arrival for the maximum and the early one for
the minimum. That arrival is much shorter at the fast corner than at the
slow one, and the budgets count from it at each corner, so the numbers are
given per corner, in one file for each mode and corner. Each file states the
arrivals it used above its port delays. A file is valid only for the layout
it was written from.

Resets
------

``rst_n`` and ``axil_rst_n`` are synchronous, active low and independent,
and their clocks must run while they are asserted. Each may be asserted
alone, and the interface document (Resets) gives the outcome. The block
registers each reset once in its own domain, and a reset must be held low for
at least two rising edges of its clock. ``rst_n`` also clears the stream
ready registers on the west edge and the ``cost_valid`` register on the east
edge straight from its pin on the south edge.

Scan
----

Every register is a scan flop, the spare flops included. There are 16
chains: chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``, chains 0 to 14
on ``clk`` and chain 15 on ``axil_clk``. ASAP7's scan flop has only an
inverting output, so a chain with an odd number of flops delivers the inverse
of what was shifted in. The lengths below are those of the final netlist as
delivered (the chains are stitched at placement, which came out the same in
every run so far), where a shift simulation passed on all 16 chains.

===========================================  ========  ========  ============
chains                                       clock     flops     output
===========================================  ========  ========  ============
0, 1, 3, 5, 6, 8, 10, 11, 13                 clk       393 each  inverted
2, 4, 7, 9, 12, 14                           clk       394 each  not inverted
15                                           axil_clk  121       inverted
===========================================  ========  ========  ============

``scan_en`` at 1 selects the scan input of every flop and also holds every
clock gate open. The shift mode is timed at 10 ns on both clocks, with
aligned edges, and budgets of 3,000 ps on the scan ports and 380 ps on every
other port. The functional mode holds ``scan_en`` at 0. The shift mode times
it as data, with the scan ports' budget, to the SE pin of every scan flop and
the test enable of every clock gate, setup and hold, so that the turns from
shift to capture and back are timed as well.

Steppings
---------

The B stepping is a metal-only respin of the A stepping (specification,
B stepping). Its base layers, every instance and its placement, and both
clock trees are those of the A stepping, so the outline, the pins, the
abstract and the constraints are the same, and the NPU floorplan serves both.
The GDS, netlist, parasitics and Liberty views must be taken from the
stepping that is built.

===========================  ====================================  =============================================
item                         A stepping                            B stepping
===========================  ====================================  =============================================
displacement of a sample     fifth fractional bit truncated        fifth fractional bit rounded, half upwards
``IRQ_STATUS`` bit 1         reserved, reads 0                     ``CLAMP``, write 1 to clear, never raises
                                                                   ``irq``
``IRQ_ENABLE`` bit 1         reserved                              reserved
layers that differ           \-                                    M1 to M9 and V0 to V9 only
spare cells                  all free                              those of the two changes used
===========================  ====================================  =============================================

``scripts/layer_xor.py`` compares two GDS files layer by layer and fails if
any layer outside M1 to M9 and V0 to V9 differs. ``scripts/spare_map.py``
lists the spare clusters of a database with the cells that are used, and
``runs/spare_map_base.rst`` holds the map of the first pass, where all 38
clusters are free, and ``runs/spare_map_b.rst`` (with its picture) that of
the B stepping as delivered.

Views
-----

``make views`` builds the hand-off views in ``build/kafue_corr/views/`` from
the final database.

=====================  ==============================  ================================================
view                   file                            contents
=====================  ==============================  ================================================
layout                 ``kafue_corr.gds``              the final DEF streamed with the ASAP7 standard
                                                       cells merged in. The 18 macros are empty cells,
                                                       because the SRAM models have no layout, so their
                                                       layout must be merged in by cell name
                                                       (``fakeram_256x128``, ``fakeregfile_128x64``,
                                                       ``fakeram_256x64``, ``fakeregfile_64x64``)
abstract               ``kafue_corr.lef``              outline, pins and obstructions on M1 to M9
Liberty, slow          ``kafue_corr_slow.lib``         SS, 0.63 V, 100 C, extracted from the functional
                                                       mode at 943 ps with the final parasitics
Liberty, fast          ``kafue_corr_fast.lib``         FF, 0.77 V, 0 C, the same
netlist                ``kafue_corr.v``                the final netlist, without supply pins
parasitics             ``kafue_corr.spef``             OpenRCX with the platform's rules, one RC corner
constraints            ``kafue_corr_func_slow.sdc``,   one file for each mode and corner, with the port
                       ``kafue_corr_func_fast.sdc``,   budgets as numbers for that corner
                       ``kafue_corr_shift_slow.sdc``,
                       ``kafue_corr_shift_fast.sdc``
=====================  ==============================  ================================================

The Liberty views give the block's area as that of its cells and macros
(23,398 um2 in the first pass), not the outline, and have no view of the
shift mode. A netlist with supply pins is written by the final stage beside
the database but is not among the views.

The constraint files stand alone. They hold plain SDC commands in ps and fF,
read no other file, propagate both clocks and give every port budget as a
number (Port budgets). ``flow/handoff_sdc.tcl`` writes them from the
block's own constraints and the final database, and
``scripts/check_handoff_sdc.py`` holds each file to this and to a minimum
and maximum delay on every port of the abstract except the clocks. On the
first pass's final database, the four files gave the same setup and hold
slack at every endpoint, within 0.05 ps, as the block's own constraints read
after the final parasitics, as sign-off reads them.

Figures
-------

The SRAM macros have a typical timing view only, which serves at every
corner with a 10% derate. Every figure that depends on the macros' timing or
power therefore rests on that view and is an estimate: the slack of paths
through the macros, the power, and the static drop computed from the power. The worst setup and
hold paths of the first pass do not pass through a macro.

The block as delivered is release 1.0 (d896327): the base of 5f2f946 and
its B stepping, both signed off in one ``make signoff`` from an empty build
folder (README, Status). Its figures come from that run's sign-off of each
stepping, and its clock figures from the clock report that ``make signoff``
runs on the final SPEF. Power and the drop rest on the typical-only SRAM
views and are estimates.

===============================  ======================================
figure                           release 1.0 (d896327)
===============================  ======================================
``clk`` insertion delay          484.7 to 603.7 ps, mean 535.9 ps
``axil_clk`` insertion delay     496.7 to 508.9 ps, mean 503.8 ps
setup slack, slow corner         +3.9 ps (B stepping +3.8 ps)
hold slack, worst corner         +11.0 ps (fast corner), the same in the
                                 B stepping
power, sign-off workload         146.2 mW (estimate)
static drop, budget 21 mV (3%)   1.54% on the worse rail (estimate)
layer XOR, B against A           11 routing and via layers, no base layer
spare cells used, B stepping     18 cells in 7 of 38 clusters
===============================  ======================================

The clock figures miss five rows of the specification's Clock trees table
(README, Known weaknesses); every clock check of sign-off passes.
