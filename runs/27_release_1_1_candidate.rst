Release 1.1 candidate
=====================

Build m5 (record Clock trim on extracted wires) met the Clock trees table on
routed wires but slew, and its last fixes stopped on corner-spacing markers
in the west column. This record covers the changes that followed and the
first ``make signoff`` of the new trees from an empty build folder, build r11.

Changes
-------

==========================================  ==============================================
change                                      reason, from build m5
==========================================  ==============================================
tile-cache macros 6 and 7 scheduled 30 ps   the fill path into them had 7.0 and 8.0 ps of
late (``flow/clock_offsets.tcl``,           setup at sign-off, and the paths out of them
specification, Clock trees)                 409 ps and more
the trim looks an offset up by the name     the clock report does the same, and the
without escapes                             database's names escape the brackets
last fixes draw hold under 2 ps, not 5      18 of its 21 fixes were hold buffers at 2.6
                                            to 4.9 ps in the west column, where sign-off's
                                            limit is 0
one marker-round script for the last fixes  five checks without blockages found 20, 6, 4,
and the respin, with routing blockages      2 and 2 markers and the stage stopped
(``flow/marker_rounds.sh``)
hold-chain step finds hold buffers inside   1,057 of m5's 4,921 hold buffers lie inside a
a module's name                             module's name and were not seen
second round takes dummy loads off nets     ``clkload216`` left two ``bank_word`` pins
over 55 ps of clock pin slew, and moves     within 20 um of their leaf at 61.0 ps
far pins from 55 ps, not 60
==========================================  ==============================================

The tree stage's and the global route's hold margin was tried at 5 ps and
set back to 15 ps before any run. The repair rounds repair hold to 15 ps on
extracted wires (m5's second round moved west-column hold by up to 12 ps
before the final), so a smaller margin at the tree would only move the
buffers into the routed rounds.

The new steps were run once on m5's second-round database
(``5_eco2.odb`` with its check session's SPEF) in a session of their own.
The hold-chain step found 4,921 hold buffers where ``get_cells hold*``
finds 3,864, and moved 29 of 4,249 loads. The dummy-load step took
``clkload216`` off ``clknet_4_13_0_u_warp/u_cache/bank_clk``, whose
register clock pins read 63.0 ps there.

Last fixes on m5 with the new marker rounds
-------------------------------------------

m5's last fixes were built again by ``make`` at c519e7a with
``DRAW_HOLD=5``, so that they drew the same 21 fixes as before. The marker
rounds under routing blockages went 20, 4 and 0 markers, and the stage
wrote ``5_eco3.odb``. Of the 24 markers, 19 lay on M3 and got a blockage
(report ``5_eco3_blockages.txt``), and the 5 on M2 had both their nets
routed again. This database was not taken further: its tree
still has the port-net rule of m4.

Build r11
---------

``make signoff`` at db2b45b, in a clean worktree with an empty build folder
and an empty HOME. Synthesis, floorplan and placement gave the same
``3_place.odb`` as release 1.0's release run, byte for byte.

================  =======================================================
stage             result
================  =======================================================
tree stage        2,177 hold buffers inserted for 3,294 endpoints
global route      setup -111.0 ps, hold +10.75 ps, TNS -416.2 ps on the
                  global route's parasitics
detailed route    0 violations, 640,725 um
first round       setup -85.1 ps on extracted wires before it, at
                  ``g_macro[7]`` pin ``wd_in[0]`` (see below); +4.5 ps
                  after its check session; routed with 0 violations
second round      setup -3.2 ps before it, +14.7 ps after its check
                  session. The far step took ``clkload86`` off the
                  bank-gate leaf ``clknet_1_1__leaf_..._u_icg_tap10_gclk``
                  (183.1 ps at ``bank_word[2][81]``), moved one lane
                  register and gave five groups of far pins a leaf of
                  their own
================  =======================================================

Before the first round, the worst paths ran from
``u_warp/u_fill_in/out_data[0]`` and ``[1]`` to pins ``wd_in[0]`` and
``wd_in[1]`` of macros 6 and 7 (-85.1, -83.3, -27.9, -26.1 ps). The next
worst endpoint had +6.6 ps. The path's nets cross the tile cache through
14 repeaters, two of whose wires took 118.8 and 157.7 ps on the extracted
wires. The macros' capture clock arrived 372.1 ps (early-derated) against
the launching register's 392.2 ps (late-derated), so the offset was in
place. The other sixteen macros had 213 ps or more of setup slack into
them and 64 ps or more of hold.

The last fixes drew 9 fixes: 7 buffers for slew on tile-cache nets and 2
SLVT swaps of scan-chain drivers for slew at ``bank_word[2][76]`` and
``u_line_buffer/bank_write[4]``. None was drawn for setup or hold. Their
marker rounds under blockages went 10, 5, 3 and 0, and the stage wrote
``5_eco3.odb``.

Final database and sign-off of the base
---------------------------------------

``signoff run`` in full on the base gave **SIGNOFF FAIL**, 26 checks
passed, failed ``clocks``, ``electrical`` and ``record``.

===============  ==========================================================
check            finding
===============  ==========================================================
``clocks``       clock pin slew 71.0 ps at TT at ``spare_5_sdfhx1_1/CLK``,
                 2 of 6,022 pins over 60 ps, in both modes
``electrical``   22 pins over 320 ps of slew at FF, worst
                 ``u_fm_in/_2259_/A2`` at 339.1 ps; at SS and TT no pin is
                 over (worst 313.3 and 310.9 ps)
``record``       cell area 9,064.5 um2 against 9,297.2 in the figures file,
                 which still holds release 1.0's figures
===============  ==========================================================

The clock report on the final SPEF missed two rows: clock pin slew 74.5 ps
at ``spare_5_sdfhx1_1/CLK`` (SS), and one gated branch,
``u_rotator/u_data_gate/u_icg_tap9``, 17.4 ps early. Every other row was
met.

=====================================  ===========  ==================
quantity                               target       r11
=====================================  ===========  ==================
``clk`` insertion mean                 <= 450 ps    405.7 ps (390.1 to
                                                    433.7)
``axil_clk`` insertion mean                         403.7 ps
sinks from their clock's mean          47 ps        -15.6 / +14.0 ps
gated branches beyond 12 ps            none         1, -17.4 ps
two clocks' means                      12 ps        2.1 ps apart
clock pin slew                         <= 60 ps     74.5 ps (2 pins)
common part over capture insertion     >= 0.50      0.572 over 23 pairs
clock power                            <= 5.55 mW   6.32 mW
hold buffers                           <= 3,854     4,903
setup at SS, sign-off                  >= +15 ps    +6.3 ps
hold, sign-off                         >= 0         +7.3 ps at FF,
                                                    +18.8 at TT, +27.4
                                                    at SS
=====================================  ===========  ==================

Other sign-off figures: 144.5 mW on the workload, 70,120 placed cells,
639,599 um of wire, 0 router and DRC violations, IR drop 1.55%, SLVT 23.3%
of cells, spares 2.22%. 1,412 clock buffers and inverters and 84 clock
gates. The project's clock report failed on its two misses, as it should.

Causes, as far as read
----------------------

- The spare flops of cluster 5 hang on a leaf far from them. The far step
  reads slew at SS on the second round's wires and moves pins over 55 ps
  and more than 25 um from their leaf; the final's pins were not among
  those it listed, and sign-off reads 71.0 ps at TT. Not examined further.
- The last fixes draw slew at the slow corner only. The pins over the
  limit at FF, all in ``u_fm_in``, are under it at SS and TT, so no fix was
  drawn for them. Release 1.0's final had none over at FF.
- ``u_rotator/u_data_gate/u_icg_tap9`` came 17.4 ps early, where the
  second round's trim had left every gated branch within 12 ps before its
  route. Not examined further.
- Setup: the worst paths are still the fill path into the eastern macros,
  from ``u_warp/u_fill_in/out_data[3]`` to macro 7 (+6.3 ps) and macro 6
  (+8.1 ps), with their 30 ps offset in place; next come the paths from
  ``u_warp/u_addr/odd_row_offset[5]`` into ``u_fill_in/out_data`` (+13.4 ps
  and up). The second round ended at +14.7 ps before its route.
- Hold buffers: the tree stage inserted 2,177 for 3,294 endpoints under
  its 15 ps margin, as on m5.

- The second round's far step did not list ``spare_5_sdfhx1_1``, so on
  its wires that pin was at most 55 ps or within 25 um of its leaf; the
  final's SS figure is 74.5 ps. The round's own route moved it.

Not done: the figures file was not renewed (``SIGNOFF_FLAGS=--record``),
since the base did not pass.

B stepping on r11
-----------------

The same run built the B stepping on this base. Its marker rounds went 12,
6, 5, 2, 1, 1, 1 and 1, and one marker was left after the eighth: corner
spacing on M2 at (78.544, 102.528) between the held clock leaf
``clknet_2_3__leaf_u_warp/u_addr/coordinate_clk`` and
``u_warp/u_addr/in_range_0``. An M2 marker gets no blockage and both its
nets are routed again, and the same marker came back in four rounds. The run
was stopped before the B stepping's final stage and sign-off, so it has no
sign-off result; with that marker its ``routing`` check would count one.

Pictures of r11's final database: ``runs/clock_tree_r11.png``
(``flow/clock_picture.tcl``) and the README's ``doc/layout_routed.png``
(``flow/routed_picture.tcl``).
