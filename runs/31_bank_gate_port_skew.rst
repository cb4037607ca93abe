Port skew of the bank gate branch
=================================

Build r14 laid out the RTL with the four-state mend, and its base's
sign-off failed ``clocks`` on port skew: three tile-cache bank registers on
port paths stood up to 92.7 ps from the registers' mean at SS, against
47.15 ps (5% of the period), which release 1.0 and build r13 met. This
record covers the cause, the mend in the repair rounds and build r15, the
mended flow laid out from an empty build folder, which still fails port
skew, on a second cause, and data slew on the bank clock.

Fault
-----

The clock report of r14 read the tile-cache bank gate's own branch
(``u_warp/u_cache/u_bank_gate/u_icg``, 162 sinks) at a mean of 469.2 ps at
SS, 63.6 ps after the registers (r13: 405.1 ps). The second repair round
ran its steps in one session: the far step took 11 dummy loads off the bank
clock's leaves, moved 13 far sinks to nearer leaves and split 133 sinks of
the bank clock off their leaves under 21 new buffers, and the fine trim
then read the branch at 367.3 ps and gave the gate two SLVT pads, aiming at
401.9 ps (log ``5_5_eco2.log``, FLW-0315).

A net whose pins a step changes loses the fit of its extracted parasitics,
and a new net has none. The trim timed the bank clock's changed nets so,
and the arrivals below them read early.

Confirmation
------------

On r14's first-round database (``5_eco.odb``) the setup session of the
second round was run again by a copy of ``flow/eco.tcl`` that stops before
the trim, outside the project. It read the gate's branch at 367.3 ps, as
the round's own log did. Then the mended sessions (below) ran on the same
database with the second round's steps, each at four threads: the edit
session took the same 11 dummy loads off and moved 4 far sinks, the split
session added 22 leaf buffers, and the setup session, which times the nets
of both on models of their global routes, read the bank gate as the latest
of the trim's 123 groups, with no pad, at 448.3 ps: 81 ps later than the
session that had split it. The trim set the taps to 448.3 ps and aimed
every gate and macro within 4.1 ps of the registers' mean, 446.1 ps.

Mend
----

Each repair round runs five sessions of one corner each (``flow/eco.tcl``,
``flow/eco_models.tcl``, ``Makefile``):

- edit: late sinks and far sinks moved to nearer leaves, leaves moved to a
  nearer parent, far nets repeated, dummy loads taken off;
- split: far sinks of a leaf given leaves of their own;
- setup: the clock trim, then setup repair;
- hold and check, as before.

Every session after the first times the nets that the sessions before it
changed on reduced models of their global routes, as the hold and check
sessions did before. Within a session a step reads no timing on a net that
an earlier step of the same session changed (``eco_changed`` in
``flow/eco_steps.tcl``), and the split reads every leaf's far sinks before
it adds its first buffer. A leaf so left unread waits for the split
session. A session that changes nothing leaves an empty list, which the
next one reads.

Build r15
---------

``make signoff`` in the main checkout with ``NUM_CORES=8 ECO_ROUTE_CORES=12
SIGNOFF_B_CORES=14 SIGNOFF_FLAGS=--record``, started at 41d5f3a in an empty
build folder. Its sign-off read the pending list of 78b7581, which changes
only that list: its clock report rows were renewed from the run's final
database before the sign-off step read them. ``--record`` rewrote
``runs/signoff.csv``, and the change was not kept, since the run did not
pass.

================  =======================================================
stage             result
================  =======================================================
synthesis to the  the placed and tree databases equal r14's (the same
tree stage        checksums); 4,826 hold buffers at the tree stage
first round       edit: 2 repeaters; split: nothing (the leaf step finds
                  no leaf of release 1.0's names); trim to 419.0 ps, as on
                  r14; setup -118.5 ps before it, +2.1 ps after the check
                  session, hold +15.0 ps; 452 cells changed
second round      edit: 11 dummy loads off, 4 far sinks moved (r14: 13),
                  12 leaves on nets changed in the session left to the
                  split; split: 22 leaf buffers (r14: 24); trim: the bank
                  gate set the taps to 449.0 ps, registers at 447.8 ps,
                  358 pads changed; setup -22.3 ps before it, +11.2 ps
                  after the check session; 545 cells changed
last fixes        5 fixes; 7 slews over 320 ps on the bank clock's split
                  buffers left unfixed (a clock net); marker rounds 12,
                  3, 1 and 0
final timing      setup +3.5 ps at SS, hold +1.3 ps at FF
================  =======================================================

The base's sign-off gave **SIGNOFF FAIL** with 26 checks passed:

- ``clocks``: ``port_skew`` at every corner, 3 of 714 port registers over
  47.15 ps from the mean, worst ``u_warp/u_cache/bank_word[3][6]`` at
  59.1 ps at SS, 63.0 ps at TT and 67.6 ps at FF (r14: 92.7 ps at SS).
- ``electrical``: data slew, 5 pins over 320 ps at SS and 3 at TT and FF,
  worst ``clkbuf_4_15_0_u_warp/u_cache/bank_clk_split_2/A`` at 338.4 ps at
  SS.

Both misses sit on one net. The second round's split hangs each new leaf
from the input net of the leaf whose sinks it takes, and on the bank clock
that is a level-2 net, ``clknet_2_3_0_u_warp\/u_cache\/bank_clk``, driven
from (146.6, 109.4) um. It carries eight split leaves (BUFx12f) spread from
(26.7, 131.5) to (241.5, 19.7) um, r14's seven and
``clkbuf_4_13_0..._split_3``, whose sinks the edit session no longer moved
to a nearer leaf because their leaf's dummy load had gone in the same
session. The net's slew at the split leaves' inputs is over the limit, and
the registers under them, ``bank_word[3][6]`` among them, land up to
64.0 ps after the clock's mean (clock report, SS). The trim balances the
branch's mean and cannot pull single leaves in. The mend of the trim
holds: the gate's branch is no longer late as a whole (the clock report's
gated-branch row names another gate, at 12.9 ps).

The base's own checks pass: figures, targets, scan shift (16 chains), the
four-state check (four levels) and the clock report against the pending
list (five release 1.1 rows missed and listed: the earliest and latest
sinks, -50.5 and +64.0 ps, the line and correlation regions, +64.0 and
+57.6 ps, and ``u_fm_delay/u_operand_gate/u_icg_tap10`` at 12.9 ps).
Figures: 144.7 mW, clock power 6.59 mW, 71,030 cells, 632,266 um of wire,
clock pin slew 44.5 ps at TT, clock insertion mean 444.0 ps at SS, 1,683
clock buffers and inverters, 79 gates, 5,602 hold buffers, common part over
capture insertion 0.485.

The B stepping was built on this base in the same run. Its sign-off gave
**SIGNOFF FAIL** with 27 checks passed, on the same two checks: port skew
at ``bank_word[3][6]``, 59.1 ps at SS, and data slew at
``clkbuf_4_15_0..._split_2/A``, 338.3 ps at SS. Its own checks pass: the
gates (clamp flag 17, rounding 4, limit 30), placement and clocks unchanged
against the base, the rounding and flag checks, the cones, and the layer
XOR (no base layer differs). ``runs/signoff.csv`` keeps r13's figures.

Next
----

A far-sink leaf needs a driver near it: hung from the leaf's parent level,
it rides a net that spans the tile cache. The split should take its input
from the nearest tree buffer of the branch at the leaf level or feed it
through a repeater, as the leaf step does for leaves far from their parent,
and a slew over the limit on a clock net should stop the round, not wait for
sign-off. The skip of changed nets in the edit session should leave the far
sinks of a leaf with a dropped dummy load to a second reading on the round's
own models, not to the split alone.
