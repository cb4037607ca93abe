Fourth pass: repair at the causes, routed again in full
======================================================

The fourth pass starts from the third pass's routed database (the database
signed off at 192dc39, RTL of ba93efa) and changes nothing upstream of it.
The repair on the routed database (``make eco``) was rebuilt: its steps now
edit at the cause of each miss that sign-off reported on the third pass, and
its result is routed again in full from the guides instead of routing the
changed nets among held wires. Scripts: ``flow/eco_steps.tcl`` and
``flow/eco.tcl`` of 8cbe5fd for the first round, 2a1f7f7 for the second.

Causes read on the third pass
-----------------------------

The stage's own extraction read the same worst slacks as sign-off (setup
-56.90 ps, hold -19.19 ps). The paths and nets behind each open row:

- Setup, worst path: ``u_fill_in/out_data[0]`` drove the tile-cache macros'
  write data through three hold buffers (``hold8733``, ``hold10094``,
  ``hold11046``, 96 ps) placed on the shared segment, for the hold of the
  next register's scan input (``out_data[54]/SI``). The functional load
  (``u_fill_in/_1353_/A``) had 62.7 ps of hold slack, 42.2 ps of it from the
  chain.
- Setup, 117 of the 135 endpoints: ``u_addr/odd_row_offset[7]`` to
  ``u_fill_in/out_data`` and ``skid_data``, through ``u_fill_in/_1523_``
  (INVx1, 121 ps). The repair on the routed database had stopped on that
  net's global route (RSZ-0074, ``u_fill_in/_0585_``) and fell back to
  placement estimates, which saw 25 misses instead of 137.
- Port skew at ``spare_0_sdfhx1_0`` (the head of a scan chain, so a port
  register): its leaf ``clkbuf_leaf_296_clk`` stood 70 um from its parent
  ``clkbuf_5_0__f_clk``, with 119 ps of slew at its input and 88 ps of delay;
  the sink arrived 61 ps after the port registers' mean.
- Clock pin slew at ``spare_4_sdfhx1_0`` and ``_1``: 30 and 37 um from their
  leaf buffers, on leaf nets 47 um long (114 ps at SS).
- Data slew on the scan-enable net ``net14205`` (637 ps at SS): its driver,
  the wire buffer ``wire14224``, stood 53.6 um outside the box of its 27
  loads. Four tile-cache nets had their drivers 55 to 135 um from their
  loads.

Steps of the repair
-------------------

Each step writes what it changed (FLW-0250 to FLW-0271 in the stage's log).
Counts of the first round:

=====================================================  =======
step                                                   changes
=====================================================  =======
sinks of late leaves moved to a leaf at the mean       6 (the two ``spare_0`` flops among them)
leaves moved to a nearer parent of the same level      10
leaves fed through a repeater half-way from a far      17
parent
leaf buffers added for far sinks                       3 (both ``spare_4`` flops)
repeaters on nets over the slew limit                  5 (the scan-enable net among them)
loads of hold chains moved to the chain's input        2 (``_1353_/A`` among them)
setup repair (RSZ-0074 once, the net routed again,     138 endpoints, then 27, to +3.8 ps
retried)                                               on the stage's wires
hold repair, 15 ps margin                              123 buffers
=====================================================  =======

The changed nets got new guides from the incremental global route, every
wire was destroyed, and ``flow/detail_route.tcl`` routed the block from its
guides: 0 violations after the stubborn-tiles iteration, 50 minutes on 8
threads, 30.0 GB at its peak.

``make final`` on the result (OpenRCX parasitics):

==========================  ====================  ====================
                            third pass, routed    first round
==========================  ====================  ====================
setup, slow corner, clk     -56.9 ps (sign-off)   -30.9 ps (3 endpoints, TNS -36.4)
hold, fast corner           -19.2 ps (sign-off)   -0.5 ps (1 endpoint)
data slew over 320 ps       31 pins (sign-off)    1 pin (320.18 ps)
==========================  ====================  ====================

The worst setup path is now ``u_cache/lower_taken[2]`` to
``u_cache/bank_word[2][52]``: the bank words' clock arrives 92 ps before the
launching register's, after the repeaters on the bank gate's tree.

Second round and sign-off
-------------------------

The second round (``5_eco2``, scripts of 2a1f7f7) read the first's routed
database with its own extraction, which gave the same worst slacks as
``make final`` (-30.85 and -0.54 ps). Setup repair with a 10 ps margin
resized 12 cells and swapped 4 pin pairs (+13.1 ps on its wires), hold
repair added 70 buffers (169 cells changed, 340 nets), and the block was
routed again in full: 0 violations, 47 minutes on 8 threads, 30.0 GB at its
peak. ``make final``: setup +4.4 ps at the slow corner, hold +9.1 ps at the
fast one, shift mode +14.0 ps; one pin over the slew limit (320.13 ps).
``make clock-report`` on its SPEF: ``clk`` 462.3 to 571.6 ps (mean 511.9,
skew 109.3), the bank gate's 512 sinks 462.3 to 523.2 ps (563.2 on the third
pass), ``axil_clk`` 477.4 to 489.0 ps, means 28.0 ps apart.

``signoff run`` in full on it, with ``--record``: 25 checks pass, among
them ``clocks`` (port registers within 44.3 ps of the mean against 47.2,
clock pin slew 51.7 ps at TT against 60, skew 93.6 ps), ``routing`` (0
violations, 0 opens), ``drc``, ``lvs``, ``rtl``, ``equiv``, ``gatesim`` and
``ir`` (1.54%). ``clocks`` failed only because its pending row no longer
had anything under it. Open:

- ``slack``: setup +0.25 ps (SS), hold -1.2 ps at FF on one endpoint,
  ``u_warp/u_cache/bank_word[0][88]/SI`` from ``bank_word[0][87]`` (the
  scan chain; the same path in both modes).
- ``electrical``: ``u_warp/u_cache/bank_word[2][41]/D`` at 320.13 ps
  against 320 at SS; its only driver, an AO22x1, stands 107 um away.

Last fixes by name
------------------

``flow/eco_last.tcl`` (``5_eco3``) reads ``flow/eco_last.txt``, which names
those two pins: a BUFx2 beside the scan input, and a BUFx4f half-way along
the long net. Only the two new cells were legalised, 10 nets were routed
among held wires with no router violation, and the marker check found none
around them. ``make final``: the same worst paths as before it (+4.4 and
+9.1 ps), and no pin over the slew limit.

``signoff run`` in full on its final database, first with ``--record``:
every check passed but ``slack`` and ``electrical``, which failed only
because their pending rows had nothing under them (setup +0.22 ps at SS,
+127.6 ps at TT; hold +9.1 ps at FF, +15.6 ps at TT, +14.8 ps at SS; the
worst slew 314.2 ps at SS against 320). With the two rows removed (commit
e2cb1e5) the run in full gave::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kafue_corr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``scripts/check_figures.py`` passed on it. 73,301 placed cells, 9,297.2 um2
of standard cells, 644,780 um of wire, 146.0 mW on the workload (120.0 in
the macros), drop 1.54%, clock skew 93.6 ps and port registers within
44.3 ps of the mean at sign-off. ``make check-targets CHECK_STAGE=6_final``
(SLVT 22.3%, spares 2.17%, every cell within 27.9 um of a cluster) and
``make scan-shift`` (16 of 16 chains) pass on it.

B stepping on the second round
------------------------------

``make respin`` (scripts of e230f44) ran on the second round's final
database, before the last fixes by name existed. The respin changed 4 and 17
cells and routed 40 nets among 73,268 held ones with no router violation;
the marker rounds found 7, 3, 5 and 2 corner-spacing markers before their
four reroutes, and ``make b-checks`` found 1 afterwards, between
``u_regs/_0447_`` and the held clock net ``clknet_3_2__leaf_axil_clk`` on
M2. ``scripts/respin_check.py``: 811,298 cells in both databases, none
added, removed, moved or resized; 1,705 clock nets, none changed; cones
pass. Layer XOR: M1 240, M2 690, V1 645, V2 1,162, M3 629, V3 285, M4 154,
V4 34, M5 25, V5 16 and M6 8 polygons differ, no base layer. The spare map
is that of the third pass's respin (the same 18 cells in 7 clusters). The
flag's set path has +174.3 ps at the slow corner and +49.6 ps of hold at the
fast one; the read of bit 1 +487.1 and +17.7 ps.

``signoff run signoff/kafue_corr_b.toml`` in full, ``--record``: 24 checks
pass, ``frozen`` (5 of 5), ``equiv``, ``lvs``, ``drc`` and ``clocks`` among
them. Open: ``routing`` (the one marker), and ``slack`` and ``electrical``
with the second round's two misses. ``drc`` and ``clocks`` failed only on
their pending rows, which had nothing under them any more. A third marker
round run by hand on the B stepping of the first round had left no marker
there (7, 2, 1, then 0), which is why the flow now runs four.

Tried and dropped
-----------------

- A first round without the late-sink step, the repeaters on far leaves and
  the RSZ-0074 retry: its full detailed route was killed by the kernel's
  out-of-memory handler after 25 minutes, while a respin experiment ran
  beside it (two routers at once need more than the machine's 47 GB).
- Respin routing with no held net (an incremental global route and a plain
  detailed route, the other wires open to the router): the router worked
  over the whole die, 22.5 GB on four threads at 20% of its first
  iteration; stopped, and it would move wires of nets that the respin does
  not touch.
- Respin routing with a non-default rule of 0.036 um spacing on M2 and M3
  for the 40 routed nets: 500, 139 and 123 router violations in the first
  three iterations, at the pins; stopped.
- Respin marker rounds that also route the nets of every cell within 2 um
  of each marker: 634 nets routed with no router violations, and 38
  corner-spacing markers afterwards, from 6.
- Respin marker rounds with routing obstructions at the markers of every
  round: with the marker nets alone, a short against a held net of the
  respin; with all of the respin's nets, 8 router violations still after 11
  iterations; stopped.
