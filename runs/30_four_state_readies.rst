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
