B-stepping respin on the third pass
===================================

The B stepping was built by ``make respin`` from the third pass's routed
database (final stage from ``5_route``, the database of the sign-off run at
192dc39), with ``RESPIN_BASE`` pointing at it, four threads and the scripts
of commit 192dc39. ``make b-checks`` ran the respin's own checks and
``signoff run signoff/kafue_corr_b.toml`` its sign-off, with ``--record``.

Changes
-------

=========  ===============================================  ===========
change     cells                                            limit
=========  ===============================================  ===========
rounding   4 (two kept tie-lows, two spare tie-highs)       30
clamp      17 (15 spare gates, the spare flop               30
flag       ``spare_36_sdfhx1_0`` and ``u_regs/rdata[1]``)
=========  ===============================================  ===========

``scripts/respin_check.py`` found 813,450 cells in both databases, none
added, removed, moved or resized, and 1,685 clock nets, none changed. The
cone check simulated the respin netlist against the RTL functions: the
rounded displacement at 19 of 19 coordinate flops, the flag on
``spare_36_sdfhx1_0/QN`` in 4,096 vectors with 847 sets and 42 clears, and
``u_regs/rdata[1]`` with 236 reads of ``IRQ_STATUS``.

The respin routed 40 nets with no router violations while holding 72,044.
The marker check then found 13 corner-spacing markers between routed and
held wires. The first round of ``flow/eco_reroute.tcl`` left 6 and the
second again 6, all on M2 and M3, in the register slave and beside the
clamp event's wires::

   6 markers around 58 routed nets in 24 tiles
   Corner Spacing on M2 at 148.8740 144.6120 148.8820 144.6300: u_regs/_0453_ u_regs/net10735
   Corner Spacing on M3 at 157.6260 146.4770 157.6440 146.4790: u_regs/_0447_ u_regs/_0453_

The flag's set path has +192.6 ps at the slow corner (from
``u_warp/u_upsample/flow_y[0]``) and +49.4 ps of hold at the fast one; the
read of bit 1 has +489.6 and +18.4 ps.

Layer XOR
---------

``scripts/layer_xor.py`` on the two GDS, flat, in tiles of 25 um::

   layer   name   polygons  area um2  extent um
   19/0    M1     256       0.0407    38.78,94.95 to 151.22,149.00
   20/0    M2     779       9.8106    21.02,93.83 to 163.12,149.24
   21/0    V1     683       0.2213    21.02,93.83 to 163.12,149.00
   25/0    V2     1281      0.4150    21.35,93.87 to 163.10,149.24
   30/0    M3     704       6.9783    21.35,93.86 to 163.10,149.24
   35/0    V3     356       0.1538    21.35,94.03 to 163.10,148.92
   40/0    M4     189       8.0410    21.34,94.03 to 163.11,148.92
   45/0    V4     34        0.0196    78.48,96.00 to 159.72,148.82
   50/0    M5     24        0.3168    78.48,95.99 to 159.72,148.84
   55/0    V5     14        0.0108    82.66,96.45 to 159.72,146.66
   60/0    M6     7         0.7522    82.64,96.45 to 159.73,146.66
   layer XOR PASS: 43 layers, 0 base layers differ, 11 routing layers differ, 0 not compared

Every base layer is identical (well, fin, P_SUB, Gate, GCut, Active,
Nselect, Pselect, LIG, LISD, SDT, SLVT, LVT, BOUNDARY, DIEAREA), and so are
V0, V6, M7, V7, M8, V8 and M9 and the pin and label datatypes.

Spare map
---------

``scripts/spare_map.py`` on the B database (``runs/spare_map_b.rst`` and
``runs/spare_map_b.png``): 18 of the 1,634 spare cells are used, in 7 of the
38 clusters, and the rest stay tied.

Sign-off
--------

``signoff run signoff/kafue_corr_b.toml`` in full at commit fe0632e with
``--record``, against the base database::

   PASS  equiv        6 of 6 items passed, 163 s
   PASS  frozen       5 of 5 items passed, 287 s
   PASS  lvs          7 of 7 items passed, 486 s
   OPEN  drc          3 of 4 items passed, 1094 s
   OPEN  routing      5 of 7 items passed, 1636 s
   SIGNOFF OPEN kafue_corr_b (not signed off): 24 passed; open: routing, drc, slack, clocks, electrical

``frozen`` kept base layers, placement, clock trees, pins and outline with
no exception. ``design``, ``bench``, ``coverage``, ``mutants``, ``gatesim``,
``power``, ``ir`` and ``goals`` pass with the port-level bench. ``routing``
found 7 corner-spacing markers (2 on M2, 5 on M3, one of them beside the
clock leaf of ``warp_addr``'s coordinate gate, which the project's own check
did not cover), and ``drc`` 2 of them in its windows. Slack, clocks and
electrical stand as in the base.
