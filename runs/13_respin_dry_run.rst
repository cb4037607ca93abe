B-stepping respin, dry run
==========================

The B stepping (specification, B stepping) was made by ``flow/respin.tcl``
on a copy of the first pass's final database (``build/kafue_corr/6_final.odb``,
final stage from ``5_route``), in a scratch build folder with four threads.
The script writes the base netlist, finds the nets of the changes on it with
``eco/find_nets.py``, wires in spare cells by odb and routes only the nets
whose pins changed (``flow/eco_route.tcl``). The final stage then ran on its
output with ``FINAL_FROM=5_respin``, followed by ``flow/gds.sh``, the final
timing report and ``flow/respin_report.tcl``. No cell was added, moved or
sized.

Changes
-------

``find_nets.py`` reported the rounded displacement at all 19 coordinate
flops as the RTL has it with the tie nets free, so the tie-highs alone make
the rounding. Each ``round_enable`` net kept its name and loads and took the
nearest free spare tie-high as its driver. The kept tie-lows are left with
their outputs open.

The clamp comparisons were found as ``u_warp/u_addr/_0507_`` and ``_0525_``
(x below and above, both polarities), ``_0226_`` (y below) and ``~_0220_``
(y above, inverted only). The two x comparisons share a NOR, and the two y
comparisons another behind a spare inverter. The flag register holds the
inverse of its next state, so that its ``QN``, which also continues scan
chain 15, is ``CLAMP``.

==========  ======================  ========  ======================================  ============
change      cell                    kind      output net                              place (um)
==========  ======================  ========  ======================================  ============
rounding    ``u_round_x/u_tie``     TIELOx1   open                                    70.2, 97.1
rounding    ``spare_17_tiehix1_0``  TIEHIx1   ``u_warp/u_addr/round_x``               60.4, 95.2
rounding    ``u_round_y/u_tie``     TIELOx1   open                                    41.7, 109.8
rounding    ``spare_16_tiehix1_0``  TIEHIx1   ``u_warp/u_addr/round_y``               20.8, 95.7
flag set    ``spare_34_nor2x1_0``   NOR2x1    ``u_warp/u_addr/in_range_0``            86.2, 102.2
flag set    ``spare_25_invx2_0``    INVx2     ``u_warp/u_addr/y_above_127``           59.0, 131.6
flag set    ``spare_25_nor2x1_0``   NOR2x1    ``u_warp/u_addr/in_range_1``            63.2, 130.8
flag set    ``spare_35_aoi22x1_1``  AOI22x1   ``u_warp/u_addr/sample_counted_n``      94.9, 103.0
flag set    ``spare_26_aoi21x1_0``  AOI21x1   ``u_warp/u_addr/clamp_event``           101.9, 130.3
flag route  ``spare_27_bufx4_0``    BUFx4     ``u_regs/clamp_event``                  139.5, 132.4
flag reg.   ``spare_37_invx2_0``    INVx2     ``u_regs/write_data_bit_1``             153.3, 147.3
flag reg.   ``spare_36_nand2x1_0``  NAND2x1   ``u_regs/clamp_clear_n``                147.9, 146.7
flag reg.   ``spare_36_and2x2_0``   AND2x2    ``u_regs/clamp_keep``                   147.2, 147.6
flag reg.   ``spare_27_oai21x1_1``  OAI21x1   ``u_regs/clamp_status_next_n``          143.0, 130.5
flag reg.   ``spare_36_sdfhx1_0``   SDFHx1    ``spare_36_sdfhx1_0_q``                 146.2, 146.5
flag read   ``spare_36_nor2x1_0``   NOR2x1    ``u_regs/read_bits_3_2_zero``           149.2, 145.4
flag read   ``spare_36_nor2x1_2``   NOR2x1    ``u_regs/read_high_zero``               150.3, 146.2
flag read   ``spare_36_nand3x1_1``  NAND3x1   ``u_regs/read_irq_status_n``            146.8, 147.0
flag read   ``spare_36_invx2_0``    INVx2     ``u_regs/read_irq_status``              145.3, 147.0
flag read   ``spare_36_ao22x1_0``   AO22x1    ``u_regs/read_value_1``                 146.7, 147.3
flag read   ``u_regs/rdata[1]``     SDFHx1    data input moved to ``read_value_1``    144.2, 147.0
==========  ======================  ========  ======================================  ============

The flag register is on the ``axil_clk`` leaf ``clknet_3_0_0_axil_clk``. The
set term ends in the OAI21 at ``spare_27``, on the way from the event to the
flop, and the register's other gates sit in the register slave's cluster 36.
The rounding change rewires 4 cells (2 spares), the clamp flag 17 (15 spare
gates, the spare flop and the read data flop), against 18 gates and one flop
estimated in the specification: the set term needs one gate less, and the
route one buffer instead of two, since the event gate lies 61 um from the
register.

Routing
-------

42 nets were routed with 73,183 held: the 15 new nets, the two
``round_enable`` nets, the 7 spare tie nets that lost inputs, the flag flop's
output, and 17 existing nets that gained a load. The router needed one round
and took 419 s, with a peak of 8.8 GB::

  [INFO FLW-0171] 42 nets to route
  [INFO FLW-0172] 73183 nets held with 1394787 shapes
  [INFO DRT-0199]   Number of violations = 193.
  [INFO DRT-0199]   Number of violations = 30.
  [INFO DRT-0199]   Number of violations = 13.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-0176] 42 nets routed in 1 rounds, no violations

``check_antennas`` found no violation. The routing script was the working
copy of ``flow/eco_route.tcl`` at the time, which routes given-up held nets
in further rounds; none was given up. A second run of the script on the same
base gave the same 42 nets and the same router counts.

Corner spacing
~~~~~~~~~~~~~~

Sign-off's ``routing`` check then found 11 corner-spacing markers on M2 and
M3, each between a routed net and a held one (one of them
``clknet_leaf_122_clk``, against the rerouted ``spare_26_low``), and its DRC
deck found 2 of them as M2.S.6 in the windows that it ran. The base has none
(run record, Sign-off).
The router does not see corner spacing to special wires: in a box around
three of the markers, its checker found all three with every net routed as
usual and none with the other nets turned into special wires, as
``flow/eco_route.tcl`` holds them. A check in the routing session, after the
held nets got their wires back, also found none, because the router keeps the
held wires as it read them.

``flow/respin_markers.tcl`` checks the routed nets in a session of its own,
in 22 tiles of 20 um, and found the same 11 markers in 268 s at 5.1 GB; around
the same nets on the base it found none. A whole box of 145 by 60 um had
taken 26 GB. It counts only markers between two nets, since the router sees
those on one net while it routes, and the check gave four such on a tie net
of the base that sign-off does not report. Two repairs were tried and not
kept. Routing the 18 nets of the markers again, clock net aside, left 8
markers, 7 of them new and the one on the clock net in the same place.
Obstructions on the markers' places while routing the 8 routed nets again
left 5 violations, shorts and spacing at the obstructions, and the router
stopped.

Timing
------

Slow corner for setup and fast for hold, functional mode, rounding ties
high, on parasitics extracted by the final stage:

==================================  ===============  ===============
figure                              base             respin
==================================  ===============  ===============
setup ``clk`` WNS / TNS (ps)        -29.6 / -179.8   -29.6 / -179.8
setup ``axil_clk`` WNS (ps)         +441.0           +109.4
hold ``clk`` WNS / TNS (ps)         -43.7 / -2581.5  -43.7 / -2583.7
hold ``axil_clk`` WNS / TNS (ps)    -56.9 / -2017.7  -57.0 / -2028.5
hold shift ``clk`` TNS (ps)         -460.6           -460.8
==================================  ===============  ===============

The new worst ``axil_clk`` setup path is the set term, from the y comparison
(``flow/respin_report.tcl``, slow corner)::

  summary set  slow  u_warp/u_upsample/flow_y[1]$_SDFF_PP0_/QN -> spare_36_sdfhx1_0/D slack 109.4
   93.0 1841.4 v u_warp/u_addr/_1351_/Y (AO21x1_ASAP7_75t_R)
   28.9 1870.3 ^ spare_25_invx2_0/Y (INVx2_ASAP7_75t_L)
   35.7 1906.0 v spare_25_nor2x1_0/Y (NOR2x1_ASAP7_75t_L)
   64.8 1970.8 ^ spare_26_aoi21x1_0/Y (AOI21x1_ASAP7_75t_L)
   56.6 2027.4 ^ spare_27_bufx4_0/Y (BUFx4_ASAP7_75t_L)
   19.0 2046.4 v spare_27_oai21x1_1/Y (OAI21x1_ASAP7_75t_L)
        2047.8   data arrival time
        2157.2   data required time

The comparison arrives 418 ps after the launching clock pin, and the spare
gates and about 145 um of route to the flag register add 206 ps. The launching
``clk`` register is clocked at 480.8 ps and the flag register at 327.3 ps,
so the trees of this database take 153 ps from the path. The read of bit 1
has 407.7 ps of setup slack. The fastest paths into both registers start at
the flag itself and hold by 47.0 and 28.6 ps at the fast corner. The hold
misses of the base are unchanged in number; their total at the fast corner
grew by 2.2 ps on ``clk`` and 10.8 ps on ``axil_clk``.

Checks
------

==========================================  ==========================================================
check                                       result
==========================================  ==========================================================
``respin_check.py`` base and respin DEF     PASS: rounding 4 cells, clamp flag 17, limit 30; 811,914
                                            cells with none added, removed, moved or resized; 1,554
                                            clock nets with the same pins and wires
``eco_compare.py --nets`` routed list       PASS: 42 nets changed, all listed; no special net and no
                                            cell changed
``respin_check.py --cases``                 10 of 10 cases as listed (31 gates, a moved, an extra, a
                                            resized and a removed cell, a clock net's pins and a
                                            traced gated clock's wire each fail their check)
``respin_check.py --cones`` respin netlist  PASS: 19 coordinate flops with the ties as built, the flag
                                            register's next state over 4,096 vectors (847 sets, 42
                                            clears), read data bit 1 over 4,096 (236 reads of
                                            ``IRQ_STATUS``)
``--cones`` on the base netlist             FAIL as it must: rounding 14 of 19 flops differ, no flag
``--mutants``                               6 of 6 mutants fail their part (tie-high to tie-low, set
                                            unqualified, clear and reset ignored, read on every
                                            address, read dropped)
``respin_check.py --bench`` respin netlist  8 passed: the six B-stepping tests and the main bench's
                                            ``registers`` and ``coarsest``, 4.7 minutes
``--bench`` on the base netlist             6 failed, each on the first failure that the A-stepping
                                            RTL gives (``IRQ_STATUS`` read at clk edge 1072 in
                                            ``round``, cost beat 999 in ``clamp_clear``)
``scripts/scan_shift.sh``                   PASS: 16 of 16 chains
``flow/gds.sh``                             GDS written in 22 s
``flow/respin_markers.tcl``                 FAIL: 11 markers around the 42 routed nets; 0 on the base
sign-off ``lvs``                            PASS, 7 of 7 items
sign-off ``routing``                        FAIL: 11 corner-spacing markers (M2 5, M3 6)
sign-off ``drc``                            FAIL: 2 of M2.S.6 at 142.62, 130.35 and 143.60, 144.89
                                            um, on 106 of 528 windows
==========================================  ==========================================================

Open
----

The respin is not clean: the 11 corner-spacing markers stand until
``flow/eco_route.tcl`` routes with the router seeing corner spacing to the
held wires. It has not been run on the new base (``build/kafue_corr2``), so
the set path has not been timed on its common-root clock trees. Sign-off ran
only the layout checks above. ``slack``, ``clocks``, ``electrical``, ``ir``
and the views were not run on the respin, and sign-off's ``frozen`` check has
no entry that names the base database and its base layers. The bench on the
gate netlist runs the cells' Liberty functions with zero delay.
