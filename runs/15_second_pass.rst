Second pass
===========

The second pass ran every stage again on the RTL of commit c94589c (the
register bits of the ``rtl`` check), with the fixed outline, the macro grids
(record Power grid over the macros) and the clock trees with a common root
(record Clock trees with a common root). Scripts are those of commit 1e051f6
through detailed routing and of 51789c2 for the repair and the final stage.
Timing is that of ``make final`` (OpenRCX parasitics), clocks those of
``scripts/clock_report.tcl`` on the final SPEF at the slow corner.

Stages
------

=====================  ==================================================
stage                  result
=====================  ==================================================
placement              setup +45.7 ps, hold -10.8 ps (42 endpoints)
clock tree             skew 77.7 ps on the estimate, 5,229 hold buffers, setup +0.4 ps, hold +11.6 ps
global route           three trim rounds, setup -163.7 ps after the last full route, no overflow
detailed route         0 violations, 43 minutes for the stage, 16,513 after its first pass
routed, extracted      setup -56.0 ps (23 endpoints), hold -39.4 ps at FF
repair (``make eco``)  setup -13.6 ps (4), hold -18.9 ps (4), 438 cells changed, 1,706 nets routed
=====================  ==================================================

The repair ran with ``ECO_STEPS="setup hold"``: ``repair_design`` stopped
with RSZ-0074 (no tree from the global routes of a routed net) and the
clock step crashed OpenROAD in ``make_instance`` once the SPEF was read.
Setup repair resized 33 cells and hold repair added 78 buffers; the router
ran clean on the 1,706 nets it was given (875 of changed cells, 831 held
nets near their pins) while holding the other 71,033.

Sign-off of the repaired database
---------------------------------

A full ``signoff run`` on the repaired database was stopped after ``lvs``
failed: two nets open that the repair had neither changed nor routed
(``u_quantizer/_0108_`` and ``net8047``, each with an M1 pin that its wire
no longer reaches). ``gatesim`` could not run in the same run, because the
stopped make of that build folder had removed its synthesis netlist. The
cause of the opens was not found. The base of record is therefore the
routed database before the repair, and the final stage reads it
(``FINAL_FROM = 5_route``).

Clock trees on the extracted wires
----------------------------------

============================  ====================  ======================
slow corner, ps               first pass (f084081)  second pass, routed
============================  ====================  ======================
clk sinks                     409.5 to 552.4        479.1 to 666.4
clk mean                      465.1                 536.2
ungated clk registers         435.4 to 537.0        479.1 to 631.2
gated branches' means         421 to 549            496 to 560
macros                        416.2 to 525.2        503.4 to 599.8
axil_clk mean minus clk mean  -55.0                 -29.0
============================  ====================  ======================

The gated branches now sit within 64 ps of each other, against 128 ps, and
the clocks' means are 29 ps apart, against 55, but the insertion grew by
71 ps and the register tree itself spreads over 152 ps. The trim rounds of
the global route delayed the register trees by up to seven pads, and the
full route after hold repair moved the clock nets again, so the last trim's
balance was lost (record Clock trees with a common root).

Sign-off run
------------

``signoff run`` in full on the routed database before the repair, with
``--record`` (``runs/signoff.csv``), at commit 75d26f8::

   PASS  rtl          7 of 7 items passed, 791 s
   PASS  drc          3 of 3 items passed, 792 s
   PASS  ir           2 of 2 items passed, 944 s
   OPEN  clocks       11 of 16 items passed, 975 s
   PASS  routing      6 of 6 items passed, 1350 s
   SIGNOFF OPEN kafue_corr (not signed off): 25 passed; open: slack, clocks, electrical

==========================  ===========================  ===========================
sign-off figure             first pass (2adf0ad)         second pass (75d26f8)
==========================  ===========================  ===========================
verdict                     OPEN, 23 passed              OPEN, 25 passed
setup, SS                   -29.6 ps                     -56.0 ps
hold, worst corner          -65.3 ps (SS)                -51.7 ps (FF)
port skew, SS               70.6 ps                      121.0 ps
clock pin slew, TT          75.8 ps                      70.2 ps
data slew over 320 ps       63 pins                      108 pins (SS), 138 (FF)
static IR drop              6.8%                         1.66% (11.6 mV)
rtl                         123 registers differ         pass
cell area                   9,274 um2                    9,172 um2
power                       145.7 mW                     145.5 mW
==========================  ===========================  ===========================

An earlier run on the same database at 51789c2 gave SIGNOFF FAIL with 23
passing only because the pending rows of ``rtl`` and ``ir`` were still
listed while both checks passed. The project's own scripts on this
database passed: figure check, target check (SLVT 22.0%, spares 2.20%,
worst cell 27.7 um), scan shift (6,022 flops reached from the scan outputs)
and the four-state check. Not run on it: the respin, which was dry-run on
the first pass's database only (record Respin dry run).
