Routing on the trunk clock tree
===============================

Global route, first version (commit 17956d6)
--------------------------------------------

The clock-tree database of commit 17956d6 (record "Clock trunks") was routed
globally with new layer adjustments: 0.5 on M2, 0.4 on M3 and 0.2 on M4 to
M7, in place of the platform's flat 0.25, to leave M2 and M3 to pin access
(flow documentation, Routing). It cleared its overflow in 13 extra
iterations:

  ======  ==========  ========  ======
  layer   resource    demand    usage
  ======  ==========  ========  ======
  M2      609,417     191,041   31.35%
  M3      904,837     281,412   31.10%
  M4      921,005     187,433   20.35%
  M5      1,041,241   174,949   16.80%
  M6      968,466     206,907   21.36%
  M7      974,689     57,643    5.91%
  ======  ==========  ========  ======

Total wirelength 759,221 um (795,257 um on the earlier tree). On its
parasitics setup was -172.7 ps and hold -160.2 ps, both at the tile-cache
macros, whose clocks arrived from 394 to 746 ps: their pads had been placed
at the macros' centres (record "Clock trunks"). This database went on to
detailed routing anyway, only to try the router on the new layer
adjustments while the tree was being mended.

Detailed routing (12 threads)
-----------------------------

=========  ==========  ===========  ============
iteration  violations  elapsed      peak memory
=========  ==========  ===========  ============
0          16,221      12 min 19 s  27.8 GB
1          1,723       15 min 11 s  30.4 GB
2          997         6 min 27 s   30.4 GB
3          24          2 min 40 s   30.4 GB
4          0
=========  ==========  ===========  ============

The router converged in five iterations and 41 minutes in all, where the
earlier run on the flat 0.25 had 1,739 violations left after three
iterations and 61 minutes. No antenna violation was left. Filler placement
then stopped on ``DPL-0050`` (no fillers for the RVT implant, since only the
LVT fillers were listed) before the database was written, so this route was
lost. The stage now lists the fillers of all three threshold voltages and
saves the routed database before fill (commit c0d73bb).

Global route with timing repair (commit a2955f8)
------------------------------------------------

On the mended tree (commit c846366) the same global route gave setup
-153.7 ps (TNS -16.9 ns, 612 endpoints) and hold -69.4 ps. The worst paths
ran from the fill stream's output registers to the write data of the
tile-cache macros through long buffered nets, whose small repair buffers
(``BUFx2`` driving 16 fF, 173 ps) the placement estimate had not seen
loaded. The stage now repairs setup on global-route parasitics (167 buffers,
335 resized cells, to -0.4 ps), hold on placement parasitics (487 buffers),
legalises, and routes the whole design again, since the incremental route
after such a repair had crashed. After the second route: no overflow,
748,895 um of wire, setup -81.4 ps (TNS -1.3 ns), hold -49.5 ps, the worst
still on two macros' write data and on scan inputs.

Detailed routing of that database (12 threads, 38 minutes):

=========  ==========
iteration  violations
=========  ==========
0          16,221
1          1,749
2          1,033
3          15
4          1
5          1
6          0
=========  ==========

No antenna violation was left, and 730,698 fillers went in.

Final timing (``make final``; SPEF from OpenRCX read for each corner,
both rounding states give the same figures):

=====  ======  =========  ==========  ===========  =========
mode   corner  clock      WNS (ps)    TNS (ps)     failing
=====  ======  =========  ==========  ===========  =========
func   slow    clk        -29.6       -179.8       24
func   slow    axil_clk   +441.0      0            0
func   fast    clk        -43.7       -2,581.5     302
func   fast    axil_clk   -56.9       -2,017.7     54
shift  slow    both       +6,535.9    0            0
shift  fast    clk        -31.2       -460.6       65
shift  fast    axil_clk   +14.8       0            0
=====  ======  =========  ==========  ===========  =========

Setup came out 52 ps better than on global-route parasitics; hold at the
fast corner is the larger miss. This is the database of the first full
sign-off run (record "Sign-off").

Repair on the routed database
-----------------------------

``make eco`` (``flow/eco.tcl``) extracts the routed database with OpenRCX,
repairs and routes the touched nets again. On this database its extraction
read setup +59.3 ps and hold -143.1 ps (both corners loaded in one session,
so these are not sign-off's figures). Hold repair found 2,011 endpoints and
brought TNS from -42.5 ns to -1.9 ns (1,224 cells legalised), leaving -133.5
ps on ``g_lane[4].u_lane/product[9]/SI`` (RSZ-0064). Then:

1. commit f084081's predecessor: the incremental global route of the 2,362
   touched nets stopped on GRT-0116 (congestion). The route now sets the
   routing stage's layer adjustments first and may end congested
   (``-allow_congestion``), leaving the rest to the detailed router.
2. The second run, beside the full sign-off run, was killed by the kernel for
   memory at 35.6 GB on 12 threads; the stage now runs on 6
   (``ECO_CORES``).
3. A third run adds ``repair_design`` for the slew misses; it found nothing
   to repair, since it sees no parasitics on a routed database (EST-0027).

The third run passed its incremental global route, with congestion left
(GRT-0115), and its detailed router reported 0 violations at 20% of the
first pass and 779,002 at 30%, at 32 GB on 6 threads. It was stopped there.
Why the router met so many violations on a database that had routed clean
was not found; the congested incremental guides are the first suspect. The
routed database of the sign-off run therefore carries no repair after
routing.
