Clock trees with a common root
==============================

Clock figures are arrivals at the slow corner from ``scripts/clock_report.tcl``
on the tree builder's M5 wire estimate, unless a line names global-route
parasitics. The attempts below were run on the clock-gate database of the
first pass (the tree stage's first half), balancing only, as scratch copies of
the stage. The flow run is that of commit 17ceb6a on the RTL of c94589c.

Cause
-----

In the first pass (records Clock trunks and Sign-off) the gates' trunks left
the clock port, so gated and ungated branches shared only the port's net and
the 5% derates counted on the whole insertion of both. On the extracted wires
the balance made on the estimate also fell apart: branches spread from 409 to
552 ps, and the worst setup path (tile cache to interpolator, -29.6 ps) had
its launching gate 120 ps late. One pad buffer there drove a 30 fF net from
its trunk's end to the gate, since a chain's first pad stood at the trunk and
all the others at the pin.

Attempts
--------

1. The tree builder's own handling, with gates and macros left on the clock
   nets, insertion delay on and ``-balance_levels``, in three settings (as
   is, ``-distance_between_buffers 60``, clusters of 20 within 40 um): skew
   190, 203 and 234 ps, means 483, 500 and 477 ps, and ``axil_clk`` 184 to
   206 ps ahead of ``clk``. Not pursued.
2. Gates and macros hung on the register tree's own nets, each on the latest
   net that lets its branch arrive in time, so that a branch leaves the
   register tree as low as it can. With no limit, the pads crowded the port's
   net (24 loads) and the root net (22), which slowed the whole tree: the
   registers' mean moved from 347 to 400 ps while the pins were hung, and the
   worst branch stayed 216 ps off. With the port's net left out and at most
   three or four chains a net, the rounds oscillated (64 of 70 pins moved in
   every round) with the worst branch 110 to 290 ps off. The record Clock
   trunks had seen the same moving target. Not pursued.
3. Trunks that leave after the register tree's root buffer, with the
   registers' delay behind that buffer and a strong buffer at its end, pads
   spread along each chain, and outlying leaf buffers of the register tree
   moved onto the trunks. Taken into the flow (``flow/clock_balance.tcl``).

The port, its wire to the root buffer and the root buffer are now common to
every path. The global-route stage then trims every gate, macro pin and moved
leaf, and the two clocks' means, on global-route parasitics
(``flow/clock_trim.tcl``). On the first pass's placement, the estimate had
all 79 hung pins within 16.7 ps, while the global route put them up to
74.1 ps off and ``clk`` 44.7 ps after ``axil_clk``.

Tree stage of the flow run
--------------------------

::

   [INFO FLW-0158] clk registers delayed by 5 pads towards 462.9 ps
   [INFO FLW-0158] axil_clk registers delayed by 9 pads towards 462.9 ps
   [INFO FLW-0153] clk round 3: registers at 467.1 ps, 0 pins moved, worst branch then 17.3 ps off
   [INFO FLW-0152] clk: 9 of 296 leaf buffers more than 24 ps from the registers' mean move onto the trunks
   [INFO FLW-0158] axil_clk registers delayed by 1 more pads, 32.6 ps behind
   [INFO FLW-0154] clk registers at 466.0 ps, axil_clk registers at 451.6 ps

==============================  ====================  ====================
after the tree stage            first pass (c846366)  this run (17ceb6a)
==============================  ====================  ====================
clk sinks                       407.8 to 542.9        408.8 to 486.5
clk skew                        135.1                 77.7
ungated clk registers           438.2 to 542.9        448.8 to 486.5
gated branches' means           444 to 483            449 to 479
macros                          452 to 486            450.0 to 471.0
axil_clk mean minus clk mean    -2.3                  -11.9
hold buffers                    6,639                 5,229
setup after repair              -15.1                 +0.4
hold after repair               -1.1                  +11.6
==============================  ====================  ====================

Global route of the flow run
----------------------------

The first trim ran into EST-0104 ("inconsistent parasitics state"): the
timer can't be asked on global-route parasitics once the netlist has
changed. Each round now measures first and changes after, inside an
incremental route. Three rounds, each on the wires of the one before
(lines of the stage's log at commit 1e051f6; the log itself was overwritten
by a stopped rerun):

==========  ========================  ===============================  ==================
round       registers clk / axil_clk  pins off by more than 15 ps      pads changed
==========  ========================  ===============================  ==================
1           477.4 / 469.3             48 of 79, at most 67.1 ps        99, trees +2 / +2
2           511.9 / 498.1             77 of 79, at most 83.8 ps        160, trees +2 / +3
3           551.6 / 560.2             5 of 79, at most 123.9 ps        16
after       589.1 / 571.6             35 of 79, at most 116.7 ps       (report only)
==========  ========================  ===============================  ==================

Setup on global-route parasitics went from -204.2 ps to +10.0 ps in the
repair, and 841 hold buffers took hold from -69.1 ps to +15.0 ps. After the
detailed placer and the full global route that follow, setup read
-163.7 ps (TNS -1,421 ps) and hold -32.4 ps, with no overflow (755,546 um).
The full route moved the clock nets again, so the balance of the third
round did not survive it: the branches are trimmed once more on the
extracted wires of the routed design (``make eco``, stage ``5_eco_clock``).

Each round that found a branch late even on its fewest pads delayed the
register trees, and the insertion grew from 466 ps after the tree stage to
589 ps, past the 500 ps of the specification. Detailed routing was started
with setup at -163.7 ps, against the rule of starting it only with timing
nearly met, because the remaining cause, the clock branches, can only be
measured and trimmed on routed wires.
