Sign-off
========

The first ``signoff run signoff/kafue_corr.toml`` in full, made by
``make signoff SIGNOFF_FLAGS=--record`` on the routed database of the record
"Routing on the trunk clock tree" (global route of commit a2955f8, detailed
routing and fill of c0d73bb, final stage, GDS and views of f084081), with
the configuration and pending rows of the working tree that commit ce302ec
then recorded. The run took 29 minutes on 8 cores beside other work.

Verdict: **SIGNOFF FAIL**, 19 checks passed::

  SIGNOFF FAIL kafue_corr (not signed off): 19 passed; failed: rtl, routing,
  ir, drc, lvs, clocks, electrical; open: slack, goals; not applicable:
  frozen, antenna, rebuilt, levels, faults, record

Passed: lock, size, structure, design, bench, crossings, equiv, coverage,
placement, power, parasitics, corners, grid, gatesim, mutants, exceptions,
macros, constrained, sdc. ``structure`` passed once the constant outputs and
unread inputs that the interface defines (cost bits 63:61, the responses,
unused register bits and address bits 1:0) were listed under ``[[allow]]``;
a scratch run without them had failed.

Failed, and why:

* ``drc``, ``lvs``, ``routing``: every item passed but the one that reports a
  pending row under which nothing fails; the rows, written before routing,
  are removed. The deck ran on 106 of the die's 528 windows (41,156 markers
  in 19 rules that stock blocks break too are not judged). ASAP7 has no LVS
  deck: the GDS's metal and vias were traced to the cells' pins.
* ``slack`` (open): setup -29.6 ps at SS (41 of 13,972 endpoints, from
  ``u_warp/u_cache/tap_word[0][8]`` to ``u_warp/u_interp/top_register``); hold
  -65.3 ps at SS, -56.9 ps at TT and FF (161 to 265 endpoints, most on scan
  inputs, the worst from ``u_regs/irq`` to ``u_regs/frame_width[0]/SI``).
* ``clocks``: port registers up to 70.6 ps from the mean arrival against
  47.2 (84 of 715 at SS, led by ``spare_7_sdfhx1_0``), and one clock pin's
  slew at TT of 75.8 ps against 60.
* ``electrical``: data slew over 320 ps at 63 pins at SS, the worst 459.5 ps
  at ``u_warp/u_cache/bank_word[0][15]/D``.
* ``ir``: 6.8% on VDD and 6.6% on VSS against 3%, at the line-buffer macro
  ``g_bank[6]``.
* ``rtl``: 123 of 5,901 registers reported with differing next states; the
  two unpacked arrays ``top_register`` and ``bottom_register`` of
  ``warp_interp`` are named as two 48-bit words in the synthesised netlist,
  which the check appears to pair by name with RTL entries 0 and 1. The bench
  passes on both netlists (``gatesim``) and the final netlist equals the
  synthesised one (``equiv``).
* ``goals`` (open): 28 cycles a vector at four multipliers a lane, against
  the locked 14 for eight.

Figures (``runs/signoff.csv``, written by the run): setup -0.0296 ns, hold
-0.0653 ns, power 145.7 mW, standard-cell area 9,274.3 um2, core 46,764 um2,
wire 620,277 um, 61,304 synthesised cells.

The project's own scripts in the same ``make signoff``: the figure check,
the target check (SLVT 21.8% of 73,046 cells, spares 2.17% of cell area, the
worst cell 28.2 um from a cluster), the clock report on the final SPEF, the
scan shift (16 of 16 chains on the final netlist) and the four-state check
all passed.

Second run
----------

With the stale rows removed, ``signoff run signoff/kafue_corr.toml`` in full
on the same database at commit 2adf0ad (12 cores, 23 minutes)::

  SIGNOFF OPEN kafue_corr (not signed off): 23 passed; open: rtl, ir, slack,
  clocks, electrical, goals; not applicable: frozen, antenna, rebuilt,
  levels, faults

``drc``, ``lvs`` and ``routing`` pass, and ``record`` passes: all 16 figures
lie within 2% of ``runs/signoff.csv``. The open items carry the figures of
the first run.

