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
