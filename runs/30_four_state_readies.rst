Stream readies known from the first level
=========================================

In four-state simulation the stream readies of release 1.0 and of the
mended RTL of r13 turned unknown from the first level after power-up, when
a producer offered a beat before the start. The requirements (Sign-off) ask
that no control output be unknown after reset, and the interface lets valid
rise before ready. This record covers the cause, the mend, the search for
other registers of the kind, the extended four-state check and build r14,
the mended RTL laid out from an empty build folder.

Fault
-----

``warp_seq`` loads ``paced_beat`` and ``paced_after`` from ``walk_base`` on
every cycle, with no reset, and ``walk_base`` is loaded only on the level
start. On the first level-start edge after power-up, ``paced_beat`` takes
``walk_base``'s power-up value. In the next cycle ``beat_cap`` and
``after_cap`` select on ``paced_beat < fill_room`` while ``fill_room`` is 0.
In silicon the select is 0 whatever ``paced_beat`` holds, but a four-state
model cannot resolve it, so ``fill_cap``, then ``fill_limit`` and then
``sm_ready`` go unknown. A fill beat offered in that cycle leaves the fill
stream's accepted count unknown, and ``sm_ready`` stays unknown from then
on. The four-state check of that RTL started no level, so it passed.

Mend
----

On the level start ``paced_beat`` is loaded with 0 and ``paced_after`` with
1 (29faf6d). Two-state behaviour is unchanged: in the cycle after the start
``fill_room`` is 0, so both caps are 0 either way, and ``walk_stepped``,
set by the start, keeps the walk from comparing on the pair.

Four-state check
----------------

``tests/xcheck_tb.sv`` keeps its first phase (200 cycles after both resets
with the streams offered with unknown data and no level) and adds a level
phase. All three streams are offered with known data before the start,
``IRQ_ENABLE``, ``FRAME`` (8 x 8) and ``QUANT`` are written, and four levels
run to DONE, seen on ``irq``: two back to back, one after a core reset in
the middle of a level and one after a register reset with the settings
written again. The control outputs are checked at every clk edge of the
phase, and a level that does not reach DONE within 20,000 cycles fails.

=====================================  ==========================================
RTL                                    ``scripts/xcheck.sh``
=====================================  ==========================================
dbbb9eb (before the mend)              FAIL, ``sm_ready`` unknown from clk edge
                                       233 of the run, level 1 never reaches DONE
29faf6d                                PASS, DONE at clk edges 3038, 5850, 8774
                                       and 11620
29faf6d with the B stepping's patches  PASS, the same edges
=====================================  ==========================================

Search for other registers
--------------------------

Three probes looked for other registers without reset that are read before
their first load. None of them is part of the project's checks.

- The harness above, changed by hand to a 70 x 9 frame with a coarsest level
  after the second level, ran on 29faf6d with every control output known.
- The harness ran on a generic gate netlist of the RTL, written by Yosys
  (``synth -top kafue_corr -flatten -noabc``, then ``write_verilog``), with
  the macro and cell models of the bench. It failed on dbbb9eb exactly as on
  the RTL (``sm_ready`` unknown from clk edge 233) and passed on 29faf6d.
- The main bench was compiled under Icarus. On dbbb9eb ``small``,
  ``registers`` and ``core_reset`` stop on an unknown stream ready at clk
  edges 65, 569 and 63. On 29faf6d ``registers`` passes, and ``small``,
  ``core_reset`` and ``axil_reset`` stop on an unknown byte of cost data,
  byte 3 of the first beat of a level's first pixel (at clk edges 5410,
  1430 and 1430).

The unknown cost byte comes from the coarse-flow tap registers of
``flow_rows``, which have no reset and are loaded only for samples in the
frame of a level that is not the coarsest. Samples issued earlier, the left
padding of row 0, still compute interpolation weights from them. The tile
cache gives such samples zero taps (their bank reads are masked by
``tap_in_frame``), but the weights are not masked, and an unknown weight
times a zero tap is unknown in a four-state model. The padding words of the
line buffer are written unknown and reach the lane whose row is row 0.
The output does not depend on the power-up state in silicon:

- A bit-exact model of the two interpolation steps gives 0 for zero taps at
  all 256 weight pairs.
- The main bench under Verilator with ``--x-initial unique --x-assign
  unique`` and ``+verilator+rand+reset+2`` passed all 13 runs (the 12 of
  the bench's list and ``axil_reset``) at seeds 1, 2, 3, 7, 42 and 1234, and
  ``small``, ``core_reset`` and ``axil_reset`` at seeds 100 to 119, with the
  macro contents and the taps random at power-up.
- The unknown weights reach no control output: ``fill_ready``, the macro
  enables and ``cache_row_done`` stay known, as does every control output
  in the four-state check.

This one is data only and is not mended. Masking the weights with
``tap_in_frame`` in ``warp_addr``, tried outside the project, let every run
of the main bench pass under Icarus.

Build r14
---------

``make signoff`` in the main checkout with ``NUM_CORES=8 ECO_ROUTE_CORES=12
SIGNOFF_B_CORES=14 SIGNOFF_FLAGS=--record``, at 355e6fd in an empty build
folder.

================  =======================================================
stage             result
================  =======================================================
synthesis to the  60,882 cells synthesised; the tree stage inserted 4,826
tree stage        hold buffers (r13: 4,189)
global route      setup -99.1 ps, hold -32.4 ps
first round       setup -118.5 ps before it, +2.1 ps after its check
                  session, hold +15.0 ps; 453 cells changed
second round      11 dummy loads off, 24 leaf buffers added by the split
                  (r13: 10), 21 of them under the tile-cache bank clock;
                  setup -17.5 ps before it, +11.2 ps after its check
                  session; 361 cells changed
last fixes        6 fixes, one of them a slew move of
                  ``u_line_buffer/place6217/A`` onto ``net6216``
final timing      setup +15.7 ps at SS, hold +7.7 ps at FF
================  =======================================================

The base's sign-off gave SIGNOFF FAIL with 20 checks passed. The move had
put ``place6217`` onto a branch that it drives itself, and the loop it
closed failed ``structure``, ``equiv``, ``rtl``, ``constrained``,
``gatesim`` (every run, on line-buffer data) and with it ``power`` and
``ir``. The last fixes now leave out the branches below a moved buffer of
the tree (09542de). The run was stopped, and ``make signoff`` at 09542de
ran again from the last fixes on the same build folder, whose earlier
stages are those above. The B stepping was not built on the failed base.

``clocks`` also failed on ``port_skew``: 3 of 714 port registers lie over
47.15 ps from the mean, worst ``u_warp/u_cache/bank_word[3][6]`` at 92.7 ps
at SS. The clock report reads the tile-cache bank gate's own branch
(``u_warp/u_cache/u_bank_gate/u_icg``, 162 sinks) at a mean of 469.2 ps,
63.6 ps after the registers (r13: 405.1 ps). The second round's fine trim
had read that branch at 367.3 ps and added two SLVT pads, aiming at
401.9 ps. Just before, the split had moved 133 of the bank clock's sinks
under 21 new buffers, whose nets were not yet routed when the trim timed
them.
That the trim timed them without their wires is the likely cause of the
67 ps it missed by, and it is not confirmed. The last fixes do not change
the trees, so the rerun keeps this miss.
