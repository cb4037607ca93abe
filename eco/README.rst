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

Build and sign-off
------------------

The B stepping is built by make from the final database of the A stepping,
in a build folder of its own, and every stage keeps the content hashes of the
main flow (``flow/respin.mk``). The stages of synthesis, the final stage,
GDS and views are those of the A stepping, run on the B folder.

==================  ===========================================================================
command             builds or runs
==================  ===========================================================================
``make b-rtl``      the patched RTL in ``BUILD_B/rtl`` (``eco/apply.sh``)
``make b-synth``    ``1_synth.v`` of the patched RTL, which sign-off's ``equiv`` compares with
``make b-respin``   ``5_respin.odb``, ``flow/respin.tcl`` on the base with ``ECO_CORES`` threads
``make b-final``    ``6_final.odb`` from ``5_respin``, the final timing report in both modes
                    and both rounding states, and ``reports/6_respin_timing_{slow,fast}.txt``
``make b-gds``      ``6_final.gds``
``make b-views``    ``views/`` as for the A stepping: GDS, LEF, Liberty at each corner,
                    netlist, SPEF and the four hand-off SDC files
``make respin``     all of the above
``make b-checks``   cells and clock nets against the base (``scripts/respin_check.py``), the
                    changed cones, the layer XOR of both GDS files, corner spacing around the
                    routed nets (``flow/respin_markers.tcl``) and the spare map, each run
                    whatever the others give, with their reports in ``BUILD_B/reports``
``make signoff-b``  the full sign-off run of ``signoff/kafue_corr_b.toml``, then the checks of
                    ``b-checks``
==================  ===========================================================================

=================  =============================  ===================================================
variable           default                        meaning
=================  =============================  ===================================================
``BUILD_B``        ``$(BUILD)_b``                 the B folder
``RESPIN_BASE``    ``$(BUILD)/6_final.odb``       the base; its DEF and GDS are read beside it
``BASE_RTL``       (empty)                        the commit whose ``rtl/`` the base was built from,
                                                  when it is not the working tree's
``SIGNOFF_B_OUT``  ``build/signoff/kafue_corr_b``  the sign-off run's folder
=================  =============================  ===================================================

Make brings the default base up to date first. A base given in
``RESPIN_BASE`` outside ``BUILD`` is read as it stands and is never rebuilt.
Its hash is part of that of ``5_respin.odb``, so a new base runs the respin
again. For a dry run on another base::

   make BUILD_B=build/kafue_corr_bdry RESPIN_BASE=build/kafue_corr_p2/6_final.odb \
        BASE_RTL=c94589c ECO_CORES=4 respin b-checks

The final timing report runs its eight sessions four at a time with one
thread each. The ECO routing takes about 9 GB at four threads.

The sign-off configuration ``signoff/kafue_corr_b.toml`` includes the locked
limits of the A stepping. Its design description ``design_b.json`` differs
from that of the A stepping in the RTL, the patched copy in the B folder,
which it takes from the environment variable ``BUILD_B``, and in the bench,
the six tests above. The main bench's ``registers`` and ``coarsest`` serve as
an extra bench for coverage and mutants. The ``frozen`` check compares the
final database with the base (``-D base=``) and keeps the base layers, the
placement, both clock trees, the pins and the outline. The spares are
rewired where they stand, so it lists no exception. ``make signoff-b``
passes both build folders::

   BUILD_B=build/kafue_corr_b signoff run signoff/kafue_corr_b.toml \
       -D build=build/kafue_corr_b -D base=build/kafue_corr/6_final.odb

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
