B stepping, functional side
===========================

The B stepping adds two metal-only changes to the frozen RTL: the bilinear
weights round the fifth fractional bit of the flow, and bit 1 of
``IRQ_STATUS`` records a clamped displacement (specification, B stepping).
The RTL in ``rtl/`` stays that of the A stepping, and the changes are kept
here as patches against it.

=========================  ==========================================================
file                       contents
=========================  ==========================================================
``b_rounding.patch``       both rounding enables on a tie-high (new ``tie_high``)
``b_clamp_flag.patch``     clamp event in ``warp_addr``, carried up to ``axil_regs``,
                           and the flag with its clear, reset and read data
``apply.sh``               copies ``rtl/`` to a folder and applies patches without
                           fuzz, both changes by default
``run_bench.sh``           builds the B-stepping testbench with Verilator on the
                           patched RTL and runs it, or with ``--bad`` runs each check
                           on an input that must make it fail
``bad/*.patch``            those inputs, each a single fault on top of both changes
``find_nets.py``           simulates the final netlist of the A stepping against the
                           RTL functions that the changes connect to
=========================  ==========================================================

The testbench is ``tb/kafue_corr_b_tb.sv``. Its levels are
``tests/cases/b_*``, written by ``model/gen_cases_b.py`` from the reference
model with ``stepping="B"``. Their ``level.hex`` has two words more than
those of the A stepping: the ``IRQ_STATUS`` expected when the level is done,
and the number of clamped samples in the frame.

Running
-------

::

   eco/apply.sh build_b                # patched RTL in build_b/rtl
   eco/run_bench.sh                    # B-stepping tests, all must pass
   eco/run_bench.sh --bad              # every check on its bad input, all must fail
   python3 eco/find_nets.py            # nets of the A netlist, build/kafue_corr/6_final.v

``run_bench.sh`` takes a work folder as its last argument (a new temporary
one by default), runs make with three jobs and the tests one after the other,
and ends with the line ``N passed, N failed``. It exits with 1 if any run ends
otherwise than wanted, or without a verdict.

Tests
-----

Every ``IRQ_STATUS`` read is checked against a reference of the flag in the
testbench. The reference is set by the clamps that the testbench sees in
``warp_addr``, on the ``axil_clk`` edge that ends the arrival cycle of the
flow or on the one after, and is cleared by a write of 1 and by the registered
register reset. The number of clamps that it counts in the frame must equal
the model's for every level, and the costs must equal the model's bit for bit.

===============  ==============================================================================
test             what it runs
===============  ==============================================================================
``round``        ``b_round``, ramps of flow that give fifth-bit carries into the integer part
                 in both directions and every value from 765 to 769 and -771 to -766 along x
                 and 253 to 257 and -259 to -255 along y
``no_clamp``     ``b_wide``, clamped everywhere, then ``b_bound``, whose displacements reach
                 383 and -384 (``f = 766`` and ``f = -769``) and 127 and -128 in the frame
                 without a clamp. Its first samples lie outside the frame and keep the taps
                 of the level before, so they are clamped, and ``CLAMP`` must stay 0
``clamp_phase``  ``b_spaced``, seven single clamps, each cleared when a read shows it, run
                 twice at full rate and then with gaps until clamps have arrived on both even
                 and odd ``clk`` edges (three runs here, eight at most). Every bit of
                 ``IRQ_ENABLE`` is written, and ``irq`` must stay 0 until the level can set
                 ``DONE``
``clamp_clear``  clears of ``DONE``, ``START_ERROR`` and ``CLAMP`` alone and without byte 0,
                 then a clear aimed at the edge that sets ``CLAMP`` of ``b_single``, once for
                 a clamp on an even and once on an odd ``clk`` edge
``core_reset``   ``b_split`` with ``CLAMP`` set, ``rst_n`` low for 38 cycles while
                 ``IRQ_STATUS`` is read back to back, a read and a clear taken on the first
                 ``axil_clk`` edge after the release, then ``b_single`` from its start
``axil_reset``   ``b_split`` with ``CLAMP`` set and a read and a clear held through an
                 ``axil_rst_n`` pulse between its clamped first and last rows; they are taken
                 on the first edge after the reset, and the level then sets ``CLAMP`` again
===============  ==============================================================================

``run_bench.sh`` also runs the tests ``registers`` and ``coarsest`` of the
main testbench on the patched RTL. Its other tests check costs of levels
with flow against the A stepping's model and fail on the B stepping by
design.

Results
-------

At commit e9e3a79, from a clean export, both scripts passed: 8 runs passed
on the patched RTL in 66 s, and 13 runs failed on their bad inputs, each on
the check it is for, in 143 s.

======================  ===============  =======================================================
RTL                     test             first failure
======================  ===============  =======================================================
A stepping              ``round``        ``IRQ_STATUS`` read at edge 1072 is 0, ``CLAMP`` expected
A stepping              ``no_clamp``     ``IRQ_STATUS`` read at edge 952 is 0, ``CLAMP`` expected
A stepping              ``clamp_phase``  ``IRQ_STATUS`` read at edge 1266 is 0, ``CLAMP`` expected
A stepping              ``clamp_clear``  cost beat 999 of ``b_single`` differs
A stepping              ``core_reset``   cost beat 3 of ``b_split`` differs
A stepping              ``axil_reset``   cost beat 3 of ``b_split`` differs
clamp flag alone        ``round``        cost beat 3 of ``b_round`` differs
flag outside the frame  ``no_clamp``     ``IRQ_STATUS`` read at edge 2878 is 2, 0 expected
no second cycle         ``clamp_phase``  clamp of edge 1263 missed, read at edge 1266 is 0
irq without enable      ``clamp_phase``  ``irq`` raised before the level could set ``DONE``
clear wins              ``clamp_clear``  ``IRQ_STATUS`` 1 at the end of ``b_single``, 3 expected
core reset clears       ``core_reset``   ``IRQ_STATUS`` read at edge 10326 in the reset is 0
no register reset       ``axil_reset``   ``IRQ_STATUS`` 2 on the first edge after the reset
======================  ===============  =======================================================

``find_nets.py`` found the rounded displacement at the 19 coordinate flops of
``warp_addr`` as the RTL has it with the tie nets free, and reports a
difference at 11 of them with the ties as built (``--ties-as-built``, exit
status 1). It found a net for each clamp comparison, the valid and in-frame
flops, the registered ``axil_rst_n``, the ``IRQ_STATUS`` write decode
(``u_regs/_0540_``), bit 1 of the write data (inverted, ``u_regs/_0336_``),
the read strobe and the decode of read address bits 11:5, and none for the OR
of the comparisons, the write of 1 to bit 1 or the ``IRQ_STATUS`` read
decode.

Not checked here: the timing of the set term across the core, which needs the
layout change, and a gate-level simulation of the changed netlist.
