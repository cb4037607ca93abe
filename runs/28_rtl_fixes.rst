RTL fixes and scan-enable timing
================================

Release 1.0 has two RTL faults and one constraint gap. All three are mended
at 84546ef and laid out together in one build, r12, with the flow of build
r11 (record Release 1.1 candidate) and the changes to its last stages below.

Faults and mends
----------------

==========================  ================================================  ================================================
fault                       cause                                             mend
==========================  ================================================  ================================================
the first map stops after   ``fm_delay`` takes no write while ``read_hold``   ``corr_sched`` primes the word-0 read only once
three beats while the       is 1, and ``corr_sched`` held it from the first   the window is issued, so the hold lasts one or
lanes wait for the warp     cycle in which a pixel waited with the lanes      two cycles
                            free until that pixel's start
``STATUS.BUSY`` reads 0 on  the register reset clears ``busy``, and           ``core_done`` counts as busy in ``STATUS.BUSY``
the edge that sets DONE     ``core_busy`` falls one ``clk`` cycle before      and in the start check
after a register reset      ``core_done``
``scan_en`` untimed         both modes held it by case analysis, and repair   the shift mode times it as data against the scan
                            set a false path from it                          ports' budget (3,000 ps, the Scan section of the
                                                                              integration guide), and repair keeps its hold
                                                                              check and leaves out only its setup
==========================  ================================================  ================================================

The fill and the coarse flow have no such hold. A fill write waits only in a
cycle in which a read takes the same macro (``tile_cache``), and reads
follow issued samples through the pipeline. The coarse-flow ring takes every
beat that its limit lets in.

Tests
-----

Two tests were added to the bench, each chained after an existing test in
the same run, so that the bench keeps twelve runs. The old RTL is that of
d896327, with the current bench and cases (Verilator, as the bench runs).

================================  ==========================================================  =====================================
run                               checks                                                      release 1.0's RTL
================================  ==========================================================  =====================================
``test=starve_first,ahead``       case ``ahead`` (119 x 16, SCALE 10, SHIFT 12), whose first  ``first map stopped at the start of
                                  263 windows are paced by fill beats: the first map offered  ahead with 3 pixels waiting (3 taken,
                                  alone for 3,000 cycles must fill the delay line to 128      0 started), expected 128``
                                  pixels, at the start and again with the lanes run dry in
                                  mid-level, and the level then completes with every cost
                                  beat right
``test=axil_reset,done_edge``     ``axil_rst_n`` low for two ``axil_clk`` edges 26 cycles     ``STATUS read on the edge that sets
                                  before the last cost beat of ``small``: a STATUS read on    DONE after a register reset is
                                  the DONE edge reads BUSY, and a start write there is        00000000, expected BUSY``
                                  refused with START_ERROR
================================  ==========================================================  =====================================

Each test stops at its first failure. The mid-level part of ``ahead`` and
the start write of ``done_edge`` were seen to fail on the old RTL in copies
of the bench with the earlier part left out (34 waiting pixels, and
IRQ_STATUS 0x1 where 0x5 is due). On the current RTL the bench passes all
twelve runs (sign-off's bench, design, mutants and coverage checks pass), at
28 cycles a pixel and a worst latency of 26 cycles. The seven surviving
mutants are those of release 1.0.

The room of the delay line is 128 pixels of one beat each (``fm_data`` is
128 bits). A mid-level stop after 142 pixels, with the fill stopped, halts
both RTLs at pixel 263, the first window paced by its first-map beat, so
the test stops every stream once 32 first-map pixels run ahead of the
completed windows and then offers the first map alone.

The waiting count has no upper bound in the test. It counts pixels taken
and not started, and the current RTL takes exactly 128.

Flow changes for the build
--------------------------

=========================================  ==================================================
change                                     reason, from build r11
=========================================  ==================================================
the last fixes draw slew in the fast       22 pins of ``u_fm_in`` were over 320 ps at FF only
sessions too, before hold
clock pin slew over 56 ps at SS is listed  sign-off read 71.0 ps at TT on ``spare_5``, which
in the last fixes                          the second round's route had made longer
an M2 marker found in two rounds running   the B stepping drew the same M2 marker in its
gets a blockage on M3 over it              last four rounds
``make signoff`` builds the B stepping     the base's sign-off and own checks take about half
while the base is signed off               an hour
a net name with both slashes and brackets  the marker check stopped on
escaped is found by the marker check       ``clknet_1_1__leaf_g_lane[5].u_lane/sum_clk``
=========================================  ==================================================

The new draw was run once on r12's detailed route (``5_route.odb``), before
its repair rounds, in a folder of its own. The fast sessions drew 2 slew
buffers and 1 SLVT swap among their hold buffers, and the slow session
moved both ``spare_4`` flops, at 62.7 ps, to their tap's net 20.7 um away.
Limited to leaf nets, the move found no leaf within 25 um, so a tap's net
is allowed.

Build r12
---------

``make signoff`` in the main checkout, from an empty build folder, with
``NUM_CORES=8 ECO_ROUTE_CORES=12 SIGNOFF_FLAGS=--record``. Stages whose
scripts changed while it ran were run again by make from their changed
inputs, so every stage matches 056559f.

================  =======================================================
stage             result
================  =======================================================
tree stage        4,189 hold buffers inserted for 3,377 endpoints (r11:
                  2,177 for 3,294), worst hold -70.7 ps on scan inputs
global route      setup -93.5 ps, hold -30.5 ps, TNS -700.9 ps
first round       setup -106.2 ps before it, +17.1 ps after its check
                  session; hold +15.0 ps
second round      setup +17.9 ps before it, +20.1 ps after; four dummy
                  loads taken off ``bank_clk`` leaves over 55 ps and six
                  leaf buffers added
last fixes        16 fixes (14 half-way buffers, 2 SLVT swaps), marker
                  rounds 18 and 0
================  =======================================================

Two runs of the last fixes stopped or were stopped before this one. With
the spare flops' clock move, both ``spare_4`` flops left their leaf, which
then had no route guide (DRT-0222). With one of them moved, the marker check
could not find a lane clock leaf whose name escapes both slashes and
brackets (FLW-0218), and once that was mended the final timing gave -4.3 ps
of hold at FF from ``spare_4_sdfhx1_1`` to ``spare_12_sdfhx1_1``, a scan
path: the move had put the launching flop's clock on its tap's net, 32 ps
earlier. The move was taken out.

Sign-off of the base gave **SIGNOFF FAIL**, 27 checks passed, ``clocks``
failed and ``record`` wrote the figures file:

::

  FAIL  clocks       14 of 16 items passed
        fail slew/func/TT: 96.426 ps (at most 60), u_warp/u_cache/bank_word[1][77]$_DFF_P_/CLK; 1 of 6022 pins over
  figures: ... cell_area_um2=9078.5 wire_length_um=6.3701e+05 power_mw=144.37 period_ns=0.943
           setup_slack_ns=0.014404 hold_slack_ns=0.011539 timed_endpoints=34330 exceptions=1

==============================  ============  ============
figure                          r11           r12
==============================  ============  ============
setup at SS                     +6.3 ps       +14.4 ps
hold at FF                      +7.3 ps       +11.5 ps
data pins over 320 ps           22 at FF      none
clock pins over 60 ps at TT     2             1
power on the workload           144.5 mW      144.4 mW
placed cells                    70,120        70,329
wire                            639,599 um    637,010 um
timed endpoints                 28,168        34,330
==============================  ============  ============

The timed endpoints grew with the SE pins and clock-gate test enables that
the shift mode now times. Its slack checks pass in both modes at every
corner.

The clock pin at 96.4 ps hangs on ``clknet_4_4_0_u_warp/u_cache/bank_clk_split``,
a leaf that the second round's split step added for three far sinks of one
``bank_clk`` leaf: the new buffer stands at their mean (166.8, 61.2), two
sinks lie 35 um from it and ``bank_word[1][77]`` 127 um away at (96.5,
118.1). The split step does not yet group far sinks by place. The miss is a
row of the pending list.

The project's own checks on the base passed but the clock report: figures,
targets, scan shift through all 16 chains and the four-state check pass.
The clock report, whose targets are release 1.1's, missed four rows:

::

  target sink early clk        -63.1  within 47.0  MISS  u_rotator/lane_data[111]$_DFF_P_/CLK
  target gated branch clk      -62.8  within 12.0  MISS  u_rotator/u_data_gate/u_icg_tap10, 2 gates beyond
  target clock pin slew clk    102.6  <=     60.0  MISS  u_warp/u_cache/bank_word[1][77]$_DFF_P_/CLK
  summary clock buffers and inverters 1488, clock gates 76, hold buffers 5192
  summary common over capture insertion, average 0.542 over 23 pairs, at least 0.50 PASS

The fourth miss is the sink row of the correlation region, the same
rotator pin. The rotator's tap-10 data gate was not examined. The B
stepping was built on this base beside the sign-off. Its marker rounds went
10, 4, 4, 2, 1 and 0, so the respin left no marker, and the run was stopped
in its final stage, so it has no sign-off result.
