Last fixes drawn from the database's own timing, and the nets that the flow's timing could not see
==================================================================================================

The flow without mirroring (record The base signed off on the rebuilt
database) builds a database that the last fixes by name did not describe.
This record covers why the flow's own timing had missed what sign-off
found on every database so far, the script that now draws the last fixes,
and the run of the flow without mirroring to sign-off.

Nets without parasitics in the flow's timing
--------------------------------------------

The second repair round of the flow without mirroring printed 592
warnings STA-1650 and STA-1648 while it read its SPEF, for instance::

  [WARNING STA-1650] .../5_eco2_before.spef line 1968552, net
  clknet_leaf_2_u_warp/u_cache/bank_clk_feed not found.

The same warnings stand in the final timing logs of the database signed
off at 9f5329e (144 in each). OpenSTA times such a net as if it had no wire
and goes on. The nets are the repeaters and split leaves that the first
repair round's ``leaves`` step adds to the tile-cache bank clock
(``flow/eco_steps.tcl``). The step named them from the timing view's name
of the leaf, which has plain slashes, while the tree builder's own names
under a kept module keep them escaped (``clkbuf_leaf_0_u_warp\/u_cache\/...``).
``write_spef`` writes both forms alike, and on reading, a plain slash is a
path into modules that do not exist. Sign-off renames every such name
before it extracts, so it saw these wires and the flow did not.

This explains the hold misses on the bank registers' scan inputs that
sign-off kept finding after the flow's reports said they were met: on the
database signed off at 9f5329e, the final report read +11.5 ps of hold at
FF in the functional mode, and sign-off +3.5 ps at
``u_warp/u_cache/bank_word[0][76]$_DFF_P_/SI``, whose capture clock runs
through ``clkbuf_leaf_5_u_warp/u_cache/bank_clk_feed``.

Change (ca8d2b1): the step names the new cells and nets from the database's
name. Every stage that reads parasitics (both repair rounds, the last-fix
sessions, the final timing, the views, the hand-off constraints, the clock
report and the respin's timing) now fails on STA-1648 or STA-1650 in its
log, and on a missing log; the check was run once on the final timing log
of 9f5329e and failed with the three lines above. The first repair round
of the flow without mirroring, run again with the change, wrote
``clknet_leaf_0_u_warp\/u_cache\/bank_clk_feed`` and its fellows, and the
second round read its SPEF without a warning.

The last fixes, drawn by a script
---------------------------------

``flow/eco_draw.tcl`` reads the second round's routed database, extracts
it, and draws fixes in the format of the list by name, one session for
each mode and corner (0d8204d, dbee11e). The rules are in the flow
documentation (Repair on the routed database). ``flow/eco_draw_merge.py``
merges the four lists, stops on an unparsed line or on more than 60 fixes
(both seen to fail on a made-up list), and ``flow/eco_last.tcl`` applies
the result.

It was first run on the second round's database of 9f5329e, with the
feed and split names escaped in a copy, against the fixes that had been
drawn by hand from sign-off's reports on that database:

=========================================  =====================================  =========================
miss on the 5_eco2 database of 9f5329e     drawn by the script                     drawn by hand (eco_last)
=========================================  =====================================  =========================
setup -10.4 ps into ``bank_word[2][52]``   half-way buffer at ``wire8103/A``       the same
slew 477.5 ps at ``bank_word[2][74]/SI``   half-way buffer                          the same
slew 474.6 ps at ``place6714/A``           half-way buffer                          the same
slew 327.5 ps at ``bank_word[2][29]/D``    half-way buffer                          the same
slew 323.7 ps at two ``SE`` pins of        both moved to ``net8492``, 18.6 and      the same, after a
spare cluster 13                           20.0 um away                             half-way buffer failed
hold 2.8 ps at ``bank_word[0][88]/SI``     one BUFx2                                the same
hold 3.6 ps at ``bank_word[0][76]/SI``     one BUFx2                                none; sign-off's worst
                                                                                    hold, +3.5 ps
=========================================  =====================================  =========================

With both corners in one session the slow corner read 325.2 ps at the
``SE`` pins instead of sign-off's 323.7. The kit's fast SIMPLE RVT library
(the file of the 211120 name links to one of 250407) gives XOR, XNOR and
half-adder cells non-unate arcs where the slow library has unate pairs,
which is what the STA-1111 warnings of every two-corner session say;
``report_dcalc`` on an ``XOR2x2_ASAP7_75t_R`` shows the fast corner's own
delays on the slow library's arc set in such a session, and the fast
library's own arcs in a session of its own. The drawer therefore opens one
session for each corner, as sign-off does. The repair rounds still load
both corners.

The flow without mirroring to sign-off
--------------------------------------

In the build folder of that flow (empty at 9da8251, where synthesis
through detailed routing ran as in the last record), ``make`` ran the first
repair round again with the names changed (ca8d2b1), then the second round
and, at the commits named below, the last fixes.

=======================  ==================  ===================================
stage                    setup / hold (ps)   notes
=======================  ==================  ===================================
detailed route           -126.6 / -51.9      extracted, start of the first round
first round              1,414 cells         170 hold buffers, 29 leaves moved or
                                             fed, 4 leaves added, 8 repeaters
second round, start      -6.2 / -11.7        6 pins over the slew limit
second round             301 cells           81 hold buffers
last fixes, start        -1.2 / +5.0 or more drawn in single-corner sessions
=======================  ==================  ===================================

The last fixes took four attempts, each stopped at its cause:

- With slew drawn above 315 ps, the drawer asked for nine fixes, the two
  scan-enable moves of spare cluster 13 (315.1 ps) and a buffer at a
  line-buffer macro's write-data input (319.6 ps) among them. The marker
  rounds found 17 and then 32 corner-spacing markers, all around the
  rotator (x 234 to 252 um), between its select lines, the tile-cache data
  nets and the rerouted ``net8504``. The single-corner sessions read
  sign-off's slew to 0.1 ps, so slew is now drawn at the 320 ps limit
  itself (4449867).
- With five fixes, the marker rounds found 8, 7, 12 and 17 markers, again
  between the rotator's select lines (``u_rotator/_1391_``, ``_1396_``,
  ``_1403_``, 43 pins each) and held data nets. The eco route had freed
  those select lines because a pin of a new cell lay within 0.2 um of their
  metal. Of the five new cells, only the setup fix's half-way point lay
  near the rotator: between ``wire13939`` (222.0, 87.5 um) and
  ``wire13938`` (233.8, 27.8 um), on line-buffer macro ``g_bank[5]``, whose
  east edge faces the rotator's first column. A point on a macro is
  legalised to the nearest free site; where the cell went was not read
  before the database was removed, so this cause is inferred from the
  freed nets. The stage had no check for
  markers left after the fourth round, and went on; it now fails there
  (flow/marker_rounds.sh, ef89117, seen to fail with a check that always
  finds markers).
- Buffers now go to the point nearest half-way that lies off every macro
  and its 2 um halo (aa8b139). The setup fix had none: the 143.8 ps wire
  from ``wire13939`` to ``wire13938`` runs across the macros from end to
  end, and ``flow/eco_last.tcl`` stopped with FLW-0288.
- The setup rule now takes the longest wire of the path that has room for a
  buffer: 39.2 ps into ``wire8103/A`` (the wire fixed by name on the
  database of 9f5329e), with the buffer 65% of the way towards its driver.
  The slew at ``wire13908/A`` (364.6 ps) had no point off the macros on the
  straight line to its driver ``_5576_`` and was listed as unfixed; the
  point is now also sought on the two L-shaped routes between pin and
  driver, which gives (15.0, 37.9 um).
- With five buffers, the one for setup went half-way along an L-shaped
  route into the lanes (241.2, 38.2 um), and the marker rounds found 6 and
  then 9 markers there (``g_lane[4]``, ``g_lane[5]``, ``operand[160]``).
- The drawer now tries the SLVT twin of a cell first (swap, d98f50a). The
  kit's twins differ only in their implant layers, so no cell moves and no
  wire changes. Swapping ``u_warp/u_cache/_5417_`` (AO22x2, the slowest
  stage of the path, 121.6 ps) took the setup miss from -1.2 to +57.2 ps,
  and swapping the rotator flop that drives ``write_data_q[61]/SI`` took
  that pin from 327.5 to 289.5 ps. Three tile-cache slews still needed
  buffers (``bank_word[2][41]/D``, ``wire13908/A``, ``bank_word[2][64]/D``).
  The eco route freed 7 held nets by their pins, 5 of them in ``g_lane[4]``,
  routed 13 nets with no violation, and the marker rounds found 1 marker
  and then none.

``make final`` on that database (``6_final_timing.txt``, both rounding
states alike):

==============  ==========  ==========  ==========  ==========
mode            setup, SS   hold, FF    failing     axil_clk
==============  ==========  ==========  ==========  ==========
functional      +3.9 ps     +11.0 ps    0           +455.4 / +15.0 ps
shift           +6,465 ps   +14.0 ps    0           +6,593 / +13.8 ps
==============  ==========  ==========  ==========  ==========

Sign-off of the base
--------------------

``signoff run signoff/kafue_corr.toml`` in full on that database (flow of
d98f50a, the last fixes' sessions as drawn): **SIGNOFF FAIL**, 28 checks
passed, ``slack`` failed::

  fail setup/func/SS: -0.005557 ns (at least 0), rst_n to
  u_warp/u_flow_in/in_ready$_DFF_P_/D; 2 of 13972 endpoints miss

``make final`` had read +3.9 ps there. The constraints set the port
budgets against the clock pin at the registers' mean arrival
(``at_mean_arrival``), which is chosen when the SDC is read; the final
report and the drawer read the SDC before the parasitics, sign-off after
them, so the input delay of ``rst_n`` counted from another clock pin. Read
in sign-off's order, the flow's timing gave -5.56 ps at the same endpoint.
The final report, the drawer and the respin's timing report now read the
parasitics first (5f2f946); the drawer then drew two more swaps, of
``place7582`` (BUFx16f, 80.0 ps, -5.6 to +27.4 ps) and
``u_warp/u_fill_in/_2428_`` (OR5x1, -2.2 to +8.2 ps). The route and the
single marker round came out as before.

``signoff run`` in full on the result, from the project's home, with the
project's own scripts run after it as ``make signoff`` runs them:
**SIGNOFF PASS**, 29 checks passed, ``lock`` among them; not applicable:
``frozen``, ``antenna``, ``rebuilt``, ``levels``, ``faults``. The own
scripts passed: figures, targets (SLVT 22.2%, spares 2.17%, worst cell
27.9 um from a cluster), clock report, scan shift of all 16 chains, the
four-state check.

=============================  ==========================================
figure                         value
=============================  ==========================================
setup slack, func              +3.9 ps at SS, +115.5 ps at TT, +163.0 ps
                               at FF
hold slack                     +15.1 ps at SS, +15.8 ps at TT, +11.0 ps at
                               FF
clock                          mean clk arrival 499.0 ps at SS, skew
                               91.2 ps, port registers within 42.1 ps of
                               the mean, clock pin slew 35.0 ps
cells                          73,516 placed, 9,310.5 um2 of cells, 51.3%
                               of the core
wire                           653,255 um, 740,036 vias, 0 router
                               violations, 0 DRC violations in the
                               deck's windows
power                          146.2 mW on the workload (120.1 mW in the
                               typical-only macro views, an estimate)
static IR drop                 1.54% (10.8 mV)
=============================  ==========================================

This database was built by ``make`` in one build folder at successive
commits, not by one ``make signoff`` from a clean checkout, and the
sign-off run and the own scripts ran as separate commands beside
``make signoff-b``.

The B stepping on this base
---------------------------

``make signoff-b`` ran beside the base's sign-off with the respin scripts
as they were. The respin changed its cells as before, and its marker rounds
found 13, 8, 11, 10, 3 and 3 corner-spacing markers in the six rounds, so
that 3 were left, all on M3 along ``u_warp/u_cache/net7450`` (against
``net5212``, the tie net ``spare_19_low`` and ``u_warp/u_cache/_2500_``).
The respin's own marker check fails on that. The respin routes its nets
among held wires, as the last fixes did before they were drawn off the
dense regions, and it was not changed.

``signoff run signoff/kafue_corr_b.toml`` on it: **SIGNOFF FAIL**, 29 checks passed, ``frozen``, ``equiv``, ``lvs``,
``drc``, ``slack`` and ``electrical`` among them; ``routing`` failed::

  fail rules/Corner_Spacing/M3: 3 ... clknet_2_0__leaf_u_warp/u_addr/clamp_clk
  and u_warp/u_addr/_0325_ at 77.967 93.245 um, net7482 and spare_19_low at
  140.859 94.560 um, spare_19_low and u_warp/u_cache/net7501 at 138.951
  94.061 um

The respin's own checks were stopped unfinished when the time ran out.
