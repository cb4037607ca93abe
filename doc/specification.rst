Kafue-CORR specification
========================

Kafue-CORR is the warped local correlation unit of the optical-flow and stereo
NPU. At each pyramid level it upsamples the previous level's coarse flow,
warps the second feature map by it, and correlates every pixel of the first
feature map against a 7x7 window of the warped map. The 49 costs of a pixel
are quantized to INT8 and leave on the east edge as seven 64-bit beats. The
block is ``kafue_corr``, one flat partition in ASAP7 with 18 SRAM macros, at
943 ps on ``clk``. The NPU instantiates the same layout twice.

The ports, streams, registers and reset behaviour are given in the interface
document (Interface, all sections). This document defines what is computed,
the order and pacing of work, and the implementation plan.

Arithmetic
----------

All shifts of signed values are arithmetic, so a right shift rounds towards
minus infinity.

Flow upsampling
~~~~~~~~~~~~~~~

For warped pixel ``(u, w)`` the coarse taps and weights along x are
``(i - 1, 1)`` and ``(i, 3)`` when ``u = 2i``, and ``(i, 3)`` and ``(i + 1, 1)``
when ``u = 2i + 1``, with each tap clamped into ``0`` to ``Wc - 1``. The y taps
are formed the same way from ``w`` and clamped into ``0`` to ``Hc - 1``. For
each component

``S = sum over the four taps of (x weight) * (y weight) * flow``

``f = (S + 4) >> 3``

so ``f`` is the bilinear value in fine pixels (doubled) with five fractional
bits. On the coarsest level ``f = 0`` for both components.

Sample position and clamp
~~~~~~~~~~~~~~~~~~~~~~~~~

The position is formed with four fractional bits:

``d = (f >> 1) + (f[0] & round_enable)``

where ``round_enable`` is 0 in the A stepping, which truncates the fifth bit.
The displacement ``d`` is clamped into ``-384`` to ``383`` for x and ``-128``
to ``127`` for y (in sixteenths), so that both bilinear taps stay within 24
columns and 8 rows of the pixel. The sample position is then
``(16 u + dx, 16 w + dy)``, its integer part ``(x0, y0)`` and its fractional
part ``(ax, ay)`` in sixteenths. The taps are ``x0`` and ``x0 + 1`` clamped
into ``0`` to ``W - 1``, and ``y0`` and ``y0 + 1`` clamped into ``0`` to
``H - 1``.

Interpolation
~~~~~~~~~~~~~

For each of the 16 channels, with ``p00`` at ``(x0, y0)``, ``p10`` at
``(x0 + 1, y0)``, ``p01`` at ``(x0, y0 + 1)`` and ``p11`` at
``(x0 + 1, y0 + 1)`` (all signed INT8):

``v = ((16 - ax) p00 + ax p10) (16 - ay) + ((16 - ax) p01 + ax p11) ay``

``warped = (v + 128) >> 8``

which always lies in the INT8 range. A warped pixel whose ``(u, w)`` lies
outside the frame is 0 in every channel.

Correlation and quantizer
~~~~~~~~~~~~~~~~~~~~~~~~~

For output pixel ``(x, y)``, first-map pixel ``F`` and warped pixels ``P``:

``cost(dx, dy) = sum over c of F[c] * P(x + dx, y + dy)[c]``

for ``dx`` and ``dy`` from -3 to 3. The sum is exact in 20 bits. Each cost is
quantized with the level's ``SCALE`` (0 to 255) and ``SHIFT`` (0 to 31):

``q = saturate((cost * SCALE + r) >> SHIFT)``

with ``r = 2^(SHIFT - 1)`` when ``SHIFT`` is above 0 and ``r = 0`` otherwise,
and saturation into ``-128`` to ``127``.

Strips and sample order
-----------------------

Strip ``s`` warps the columns ``58s - 3`` to ``58s + Ws + 2``, which are
``Js = Ws + 6`` samples a row, 64 for a full strip. Sample ``j`` of a row is
at ``u = 58s - 3 + j``. The warp takes the samples of a strip in raster order,
rows 0 to ``H - 1``, and the strips in order. Its tile cache holds the fill
columns ``58s - 27`` to ``58s + 84``, so cache column ``k`` is the fill beat
``k`` of a row and sample ``j`` sits at cache column ``j + 24``.

The fill prefix of sample ``(j, w)`` is the fill beats 0 to
``min(112 H - 1, D(j, w))`` with ``D(j, w) = 112 (w + 8) + 48 + ceil(7 j / 4)``.
It covers the sample's whole reach (row ``w + 8`` up to cache column
``j + 48``), and it grows by 1.75 beats a sample, so that the prefix of the
last sample of a row also holds the first 48 beats of fill row ``w + 9``. Its
coarse-flow prefix is beats 0 to
``33 * min((w + 1) >> 1, Hc - 1) + ((u + 1) >> 1) - (29s - 2)``. A sample
outside the frame depends on nothing. These prefixes depend on no data, so
the window dependencies in the interface document follow from them.

Pacing
------

The unit holds back input so that no window completes long before the lanes
can take it. Every window ``p`` has one paced beat:

* the fill beat ``c(p)`` when ``c(p) > c(p - 1)`` (taking ``c(p - 1) = -1``
  for the first pixel of a strip) and ``D(jl, wl) < 112 H``, so that no
  earlier sample needs that beat;
* otherwise the first-map beat of ``p``. This happens where the reach is
  clamped by the right or bottom edge of the frame, so that several windows
  share their last fill beat, and where ``D(jl, wl)`` runs past the end of the
  strip's fill, so that the strip's last fill beat ends the prefix of many
  samples. On a frame of 10 rows or fewer the whole strip is paced by the
  first map.

A paced beat is taken only when both of these hold:

* the lanes will be free for ``p`` within 14 cycles (with a pixel time of 28
  cycles, pixel ``p - 1`` started at least 14 cycles earlier, or ``p`` is the
  first pixel of the level);
* the warp has issued every sample before the last sample of ``p``.

Every other beat is taken as soon as there is room for it. The first map runs
ahead into the delay line, and the coarse flow and the fill beats between paced
beats fill their buffers. Warped samples that complete no window are issued as
soon as their inputs are in and the line buffer has room.

Room
~~~~

Rows are counted across strips (global row ``sH + w``) for the buffers that
are rings.

============================  ===============================================================
buffer                        a beat or sample may enter when
============================  ===============================================================
tile cache (18 rows)          fill row ``F`` when the newest sample to have read the cache is
                              in global row ``F - 9`` or later (rows 0 to 9 before the first
                              sample)
coarse flow rows (3 rows)     coarse row ``R`` when it is no more than two rows below the
                              lowest coarse row read by the next sample to be upsampled
line buffer (8 rows)          a sample of global row ``G`` when the lanes are on global row
                              ``G - 4`` or later
first-map delay line          first-map pixel ``p`` when fewer than 128 pixels are waiting
============================  ===============================================================

Latency
~~~~~~~

A pixel starts in the lanes when the previous pixel has run its 28 cycles, its
first-map pixel is in the delay line, and the last sample of its window (column
``x + 3`` of row ``wl``, counting a sample outside the frame too) has been issued
at least one cycle earlier. The warp pipeline is no more than 12 cycles from issue
to line-buffer write, and the lanes read the newest column (``dx = +3``) in
the last four cycles of a pixel, so the last sample is always written in time.
Each column's beat leaves as soon as the column is done, and the first cost beat
leaves no more than 14 cycles after the start.

In the worst case the paced beat is taken 14 cycles before the lanes are free,
so the pixel starts no more than 14 cycles after it, and its first beat leaves
no more than 28 cycles after it, against the bound of 36. A fill beat that
earlier samples also need is never a paced beat, because holding it would
leave those samples waiting for it, and taking it early would let a window
complete with up to 200 samples still to warp (the first pixel of a level of 9
rows, for example).

Throughput
~~~~~~~~~~

With every stream at full rate, pixel ``p`` starts 28 cycles after ``p - 1``
everywhere but at a strip change and in strips of four columns or fewer, where
the 112 fill beats of a row serve so few pixels that the fill stream sets the
rate. At a row end the seven samples at the start
of row ``y + 4`` need 12 fill beats, which are in before the paced beat of the
first pixel of row ``y + 1`` because the prefix of the last sample of row
``y + 3`` already holds the head of fill row ``y + 12``.

Lane width
~~~~~~~~~~

The lanes have ``LANE_MULTS`` multipliers each, so a cost takes ``16 / M``
cycles and a pixel ``7 * 16 / M``. The plan put ``M`` at 8 for one pixel every
14 cycles, with 4 to 16 acceptable once synthesis gave the size, the aim being
the placed cell count nearest 48,000. The first synthesis of the whole RTL
(slow corner, every Vt, the speed mapping of the flow) gave:

==============  ==================  ==========================  ===============
``LANE_MULTS``  synthesised cells   lanes (seven)               cycles a pixel
==============  ==================  ==========================  ===============
8               89,891              32,200                      14
4               76,865              18,235                      28
==============  ==================  ==========================  ===============

``LANE_MULTS`` is therefore 4. The count is still well above the plan at either
setting, because the quantizer (13,100 cells) and the interpolator (13,200
cells) came out three to five times their estimates, and about 10,000 repair
buffers come on top in placement. At 4 the seven costs of a column arrive only
every four cycles, so the quantizer now shares two paths over those cycles,
which took it to about 3,000 cells, and the interpolator now uses the exact
difference form ``16 p00 + ax (p10 - p00)`` of each sum, which took it to
about 4,400. At 16 a lane would need more than one
line-buffer word a cycle and a register window of its own, which this design
does not have. The throughput follows the lane width, one pixel every 28
cycles.

Units
-----

==================  ==============================================================
unit                function
==================  ==============================================================
``stream_in``       boundary register and two-entry skid buffer for a stream
``flow_rows``       coarse flow ring of three rows in the 64x64 register file
``flow_upsample``   2x bilinear upsampling and doubling, two cycles
``warp_addr``       coordinate add, clamp, ring arithmetic, clamped-coordinate
                    register, bank select and row offset to the macros
``tile_cache``      eight 256x128 macros, fill writes, warp reads, bank word
                    registers and the bank-to-tap reorder
``warp_interp``     bilinear interpolation, eight channels a cycle
``line_buffer``     eight 128x64 register files, one warped row each
``fm_delay``        first-map delay line in the 256x64 macro, operand register
``rotator``         line-buffer bank to lane rotation, zero rows outside the frame
``corr_lane``       ``LANE_MULTS`` multipliers, adder tree and accumulator
``quantizer``       scale, round and saturate paths shared over a column's
                    cycles (two at ``M = 4``), and the beat packer
``corr_sched``      strip, row and pixel sequencing, pacing, lane start
``axil_regs``       AXI4-Lite slave, registers and interrupt
==================  ==============================================================

Memories
~~~~~~~~

The tile cache has four banks by (cache column parity, global fill row
parity), each two macros deep. A bank holds nine rows of 56 cache columns,
504 words, and the word address is the row slot times 56 plus the cache column
divided by two. Global fill row ``F`` has ring position ``F mod 18``, parity
``F mod 2`` and row slot ``(F mod 18) >> 1``. The four taps of a sample always
fall in four different banks. A warp read takes priority over a fill write on a
macro, and a fill write may use the other macro of the bank in the same cycle.

The line buffer holds global row ``G`` in bank ``G mod 8``, at word
``2 j + h`` for sample ``j`` and channel half ``h``. Rows outside the frame are
never written, and the rotator gives zeros for them.

The delay line is a ring of 128 first-map pixels, two words each. The coarse
flow ring holds three coarse rows of 33 vectors, two vectors a word.

Respin provisions
~~~~~~~~~~~~~~~~~

The fifth fractional bit of the upsampled flow is kept up to the coordinate
adders, whose carry-in is that bit ANDed with ``round_enable``. In the A
stepping ``round_enable`` is the output of a kept tie-low cell, so the
respin moves one tie input per axis and changes no gate on the path. The
clamp comparators' outputs exist in the A stepping, and bit 1 of
``IRQ_STATUS`` is kept free for the clamp flag.

Static timing propagates the tie-low constant, which leaves the carry paths
untimed in the A stepping. Placement, the clock tree and global routing are
therefore repaired with both ``round_enable`` outputs held at 1 by case
analysis, and the final timing report gives both states at both corners, so
that the respin meets 943 ps on the frozen placement. Spare clusters with
tie-high cells sit on the warp address unit for the same change.

Sizes and margins
-----------------

=============================  ===========================================  ===============
quantity                       derivation                                   use
=============================  ===========================================  ===============
warped columns of a strip      58 output columns and 3 on each side         64 samples
tile-cache columns             64 warped columns and 24 on each side        112, 56 a bank
tile-cache words a bank        9 row slots of 56 columns                    504 of 512
tile-cache rows                17 in reach (``w - 8`` to ``w + 8``) and 1   18
                               for the fill to run ahead
coarse columns of a strip      taps of columns ``58s - 3`` to ``58s + 60``  33, 17 words
coarse-flow words              3 rows of 17                                 51 of 64
line-buffer words a bank       64 samples of two words                      128 of 128
line-buffer banks              7 window rows and 1 being written            8
delay-line pixels              two strip rows of 58 ahead of the lanes      116 of 128
latency                        14 to the start, 14 to the first beat        28 of 36
=============================  ===========================================  ===============

Floorplan
---------

The outline is fixed: the core is 318.384 by 146.88 um (2.17 to 1, long side
west to east) inside margins of 2.16 um, a die of 322.704 by 151.2 um
(48,793 um2). It was sized at RTL freeze for 48% utilisation of the
synthesised cells with their scan flops and the macros, and the floorplan
states it as numbers, so that a new synthesis can't move it.
The eight tile-cache macros (84 um tall) stand in one row against the south
edge from x = 15.5 um, in pairs whose pin edges face a shared channel, with
``warp_addr`` and the interpolator in the band above them. The line-buffer
macros stand in two columns of four east of the tile cache, their pin edges
facing a channel between them, and the correlation region (rotator, lanes and
quantizer) takes the east part of the core next to the cost pins. The
delay-line macro sits against the north edge east of the line buffer, and the
coarse-flow macro against the west edge above the tile cache. The first-map,
coarse-flow and fill pins run from north to south on the west edge, the cost
pins on the east edge, the register slave and interrupt in the middle of the
north edge, and the clocks, resets and scan pins on the south edge east of the
tile cache, ``rst_n`` first. The clock pins stand side by side, ``clk`` at
x = 240.1 um and ``axil_clk`` at 242.3 um. Paths between the two clocks share
no tree inside the block, so the NPU must bring both pins in with matched
skew, and a ``clk`` pin further west, which would save about 15 ps of
insertion, would leave it two separated pins to match within the 8 ps hold
uncertainty. The west taps are fed over the tile-cache macros instead.
Signals route on M1 to M7, and the grid carries
``VDD`` and ``VSS`` on M8 and M9 with the block's pins on M9. The flow's
scripts give the exact figures.

Power grid
----------

The grid carries ``VDD`` and ``VSS`` from the block's M9 pins down to the
cell rails on M1 and M2. Standard cells are reached by the core grid, and
every macro by a grid of its own over its outline and a 1.08 um halo. The
static drop must stay under 3% of 0.7 V (21 mV) on each rail.

=====  ===========================  ===========================================
layer  core grid (width, pitch)     macro grids (width, pitch)
=====  ===========================  ===========================================
M1-M2  rails, 0.018 um              none (the macros block M1 to M4)
M5     0.12 um, 5.4 um              0.312 um, 2.16 um on register files, 4.32 um on RAMs
M6     0.288 um, 10.8 um            0.288 um, 2.7 um on register files, 5.4 um on RAMs
M7     0.544 um, 21.6 um            0.544 um, 4.32 um on register files, 8.64 um on RAMs
M8     1.6 um, 21.6 um              joined to the macro grids' M7
M9     1.6 um, 21.6 um (pins)
=====  ===========================  ===========================================

The pitches follow the current that each region draws. A line-buffer
register file draws about 7.5 mW (10.7 mA) on 8.36 by 33.6 um, ten times the
density of the logic around it, and the coarse-flow file 7.3 mW on 8.36 by
28 um. Through the core grid alone such a file is fed by one or two 0.12 um
M5 straps, 42 ohm between M6 feeds, and the drop was 47.5 mV (6.8%). With
four 0.312 um straps over each file and M6 every 2.7 um, a strap segment is
4 ohm and carries 0.2 mA, and M7 every 4.32 um takes the current straight
up to M8. The tile-cache and delay-line RAMs draw 4.5 to 6 mW on two to four
times the area, so half that density serves them. The macro grids lie only
over the macros, where M1 to M4 are blocked and M5 to M7 carry few signals,
so the logic keeps every signal track that the core grid leaves it. The
core grid's own straps take 4.4% of the M5 tracks and 5.3% of M6.

Clocks and resets
-----------------

``axil_clk`` is ``clk`` divided by two in the NPU clock controller and is
phase-aligned with it at the ports, so both are timed together and no path
between them needs a synchronizer. A start request crosses from the register
domain as a pulse of one ``axil_clk`` cycle, which the core takes on its first
cycle. Events from the core (level done, busy, core in reset) are held for
at least two ``clk`` cycles so that an ``axil_clk`` edge always sees them.

Clock trees
~~~~~~~~~~~

Each clock enters at its pin on the south edge and drives a top tree of
strong buffers that ends at taps of one arrival. The top tree of ``clk`` is
an H-tree over the core in two buffered levels: the root buffer at the pin
drives the buffer at the centre of the core, which drives a buffer at the
middle of each quadrant over an H of wire, and each of those drives four taps
over a smaller H. The taps stand at 1/8, 3/8, 5/8 and 7/8 of the core's width
and height (x 41.96, 121.55, 201.15 and 280.75 um, y 20.52, 57.24, 93.96 and
130.68 um), so that every tap column falls where cells can stand: the first
and third tile-cache pin channels, the gap west of the line buffer and the
correlation region. Each tap serves an area of about 80 by 37 um, which
covers the west column, the band north of the tile cache, the tile-cache pin
channels over the macros, the line-buffer channel and the correlation region.
The top tree's nets below the root buffers are five tracks wide (0.12 um on
M4 and M5, 0.16 um on M6 and M7) at twice the spacing; the port nets, about
1 um long, keep the minimum width. ASAP7's width tables on M4 to M7 go from the
minimum straight to five tracks, so a double-width wire is not legal, and the
wider wire cuts the resistance of the 155 um from the pin to the centre about
five times.

Every register and macro clock pin hangs on the tree that the tree builder
grows from its nearest tap. A clock gate stands at the centre of its
registers, and a gate whose registers lie in the areas of several taps is
cloned, one clone for each area that holds at least eight of them. Gates are
ICGx4 cells in LVT. Beside every tap stands a gate tap, driven by the same
quadrant buffer, which feeds the gates of the tap's area directly and its
macro clock pins through a BUFx8 stage buffer each, so that a gate and its
own tree take about as long as a tap and its tree, and no pad drives a
macro's 25 fF clock pin. ``axil_clk`` has a root buffer at its pin, repeaters every 80 um to the
centre of its registers, a tap and a gate tap.

The taps, gates and macro pins are trimmed to one arrival by pads (BUFx2,
about 22 ps at the slow corner) between a tap and its tree's root, between a
gate tap and a gate, or in front of a macro's stage buffer. The trim finds the earliest arrival that each tap or gate could
reach without pads and brings every one to the latest of those, for both
clocks together, with the gates and macros padded to the mean that the taps'
registers will have. It runs on the tree builder's wire estimate, again
after the tree stage's repair, on the global route's wires, and in each
repair round on the routed database's extracted wires. The wire estimate and
the global route take every clock wire as a minimum-width track, so they see
neither the top tree's width nor the capacitance that comes with it: on
extracted wires the taps' inputs came 17 to 48 ps later than on the global
route, unevenly by quadrant, while the trees below the taps and gates moved
by less than 14 ps. On extracted wires the trim also changes up to two pads
of a tap, gate or macro pin to RVT (about +7.5 ps) or SLVT (about -4.7 ps),
which brings each within about 4 ps of its target, where whole pads leave up
to 11 ps against the 12 ps row below. A register clock pin over the slew
limit and more than 25 um from its leaf moves to a leaf of its own branch
within 25 um that arrives within 15 ps of its own, or else gets a leaf
buffer of its own beside it, of its leaf's cell and fed from its leaf's
input.

The port, its wire and the top tree down to the taps are common to every path
between two registers of one tap, and down to the quadrant buffer or the
centre for paths between taps. A path with launch insertion L, capture
insertion C and common part K carries 0.05 (L + C) - 0.10 K of derate at
setup. With L = C = 430 ps nominal, that is 43 ps when nothing but the port is
common and at most 21.5 ps when K is at least half of C, which is the margin
that the setup target below gains over release 1.0.

==============================================  ======================================
quantity (slow corner, late-derated arrivals)   target
==============================================  ======================================
insertion, mean of ``clk``                      at most 450 ps
every register and macro pin                    within 47 ps of its clock's mean, or
                                                of its stated offset
each gated branch's mean                        within 12 ps (about half a pad) of the
                                                ungated registers' mean
the two clocks' means                           within 12 ps
clock pin slew                                  at most 60 ps
common part on the worst register-to-register   on average at least half of the
setup path between each pair of regions         capture insertion
clock-network power on the workload             at most 5.55 mW, 30% below release
                                                1.0's 7.94 mW
hold buffers                                    at most half of release 1.0's count
==============================================  ======================================

The figures are read at the slow corner on the flow's final parasitics, with
the 5% late derate of the functional constraints, as ``scripts/clock_report.tcl``
reads them; 450 ps late-derated is 428.6 ps nominal. The 47 ps row is 5% of
the period. The common part is read from the clock reconvergence pessimism
credit (0.10 of the nominal common delay at these derates) by
``scripts/clock_common.tcl``; paths from ports get no such credit in the timer,
so they are left out and budgeted with the full derate. The regions are the
west column (x below 17.6 um), the tile-cache row (up to y 86.2 um), the band
north of it, the line-buffer columns (x 191.7 to 232.6 um) and the
correlation region.

Macro clock pins are scheduled on the mean unless the table below lists an
offset for them. The tile-cache macros are loaded by registers that drive all
eight of them across 174 um, and the fill path from the west column reaches
the two eastern macros last. On build m5, with every macro on the mean, that
path had 7.0 and 8.0 ps of setup slack into macros 6 and 7 at sign-off,
and the next worst path of the design had 21.2 ps. On the extracted wires
of that build's first repair round, at the slow corner, the paths out of
macros 6 and 7 had 409 ps and more of setup slack and their inputs 112 ps of
hold, and the other six macros had more than 230 ps of setup and hold slack
on every side, so they stay on the mean.

================================================  ======  ====================================
macro clock pin                                   offset  reason
================================================  ======  ====================================
``u_warp/u_cache/g_macro[6].u_ram/u_macro``       +30 ps  fill path into it, 7.0 ps on m5
``u_warp/u_cache/g_macro[7].u_ram/u_macro``       +30 ps  fill path into it, 8.0 ps on m5
================================================  ======  ====================================

A late offset of 30 ps would give the fill path about 37 ps and leave about
380 ps out of the macros and about 80 ps of hold into them. ``bank_word``,
its gate and its scan inputs stay on the mean. The offsets are set in
``flow/clock_offsets.tcl``, which the trims and the clock report read.

RTL freeze
----------

The RTL is frozen at commit c10d071, whose last functional change is that
of commit 7ff58ee. From there on an RTL change needs a reason from a report, a
review or a failing test, and coverage runs in continuous integration.

Changes after the freeze
~~~~~~~~~~~~~~~~~~~~~~~~

The check ``rtl`` of the sign-off run in the run record 'Sign-off' reported
123 of 5,901 registers of the final netlist as differing from the RTL.
Synthesis had named the interpolator's tap registers by memory words of its
own, and had dropped register bits without reset that are constants or
copies of other bits, so the check paired some registers with the wrong RTL
entries and found no partner for others. The RTL now stores exactly the bits
that synthesis keeps, with the same function, and the check passes on a new
synthesis of it.

============  ==============================================================
Module        Change
============  ==============================================================
warp_interp   ``top_register`` and ``bottom_register`` are packed arrays
              (8 by 12 bits), which keep one name for each bit
window_walk   ``fill_cap`` (112 H - 1) stores bits 17 to 4, and bits 3 to 0
              are always ones. ``height_last`` stores bits 10 to 1, and its
              bit 0 and ``height_even`` are the inverse of bit 0 of
              ``height_penult``
warp_seq      ``strip_end`` stores bits 23 to 4, and ``end_less_one`` is
              taken from them. ``end_less_row`` stores bits 23 to 5, shares
              bit 4 with ``strip_end``, and its bits 3 to 0 are zero
============  ==============================================================

A level of 8 columns by 2,046 to 2,048 rows failed the bench's long level,
which checks every cost beat of a level whose streams follow from its size.
At 2,048 rows ``warp_seq`` formed the strip's fill count (112 H) from bits 10
to 0 of the height, which are 0 there, and the level hung; at 2,046 and 2,047
the sum ``walk_row + k`` in ``corr_sched`` wrapped at 11 bits, so that rows
2,045 and 2,046 read as rows above the frame and gave zero costs. Both sums
are now one bit wider, and ``tests/long_levels.sh`` runs the long level at
heights 2,045 to 2,048 and at a width of 2,048.

============  ==============================================================
Module        Change
============  ==============================================================
warp_seq      the fill count of a strip is 128 H - 16 H modulo 2^18 with the
              whole 12-bit height in the second term
corr_sched    the row test of the rotator, ``walk_row + k >= 3``, is 12 bits
              wide
============  ==============================================================

B stepping
----------

The B stepping is a metal-only respin of the A stepping. Its base layers,
every instance and its placement, and both clock trees are those of the A
stepping. Each of its two changes is built from the spare clusters and from
rewired existing cells, with at most 30 gates and one spare flop a change.
Its RTL is the frozen RTL with the two changes applied as patches, which keep
the names of the A stepping so that the layout changes can be traced to them.

Rounding
~~~~~~~~

Both ``round_enable`` outputs are moved from their tie-low cells to a tie-high
cell of a spare cluster, so the displacement becomes

``d = (f >> 1) + f[0]``

which rounds the fifth fractional bit to nearest, a half upwards. The carry
can run into the integer part of the position, in either direction: the
sample moves to the next pixel with a fraction of 0 where ``f >> 1`` ends in
15 sixteenths (``f = 31`` gives ``d = 16``, and ``f = -1`` gives ``d = 0``).
The clamp of 'Sample position and clamp' applies to the rounded
displacement, so ``f = 767`` is clamped to 383 and ``f = -769`` gives -384
without a clamp. Every other step of the arithmetic is unchanged. The change
adds no gate, because the carry-in path exists in the A stepping and the
final timing report of the A stepping already covers it (Respin provisions).

Clamp flag
~~~~~~~~~~

Bit 1 of ``IRQ_STATUS`` becomes ``CLAMP``, a sticky flag that records that a
displacement was clamped. It is set by every warped sample in the frame
(``0 <= u <= W - 1``) whose rounded displacement lies outside ``-384`` to
``383`` along x or outside ``-128`` to ``127`` along y. A sample outside the
frame never sets it, because its warped value is 0 whatever its
displacement. Every sample in the frame counts, whether or not it is the last
sample of a window, and a sample in the three columns that two strips share is
warped, and counts, in each strip. On the coarsest level ``f = 0``, so the
flag is never set.

The comparisons are made on ``clk`` in ``warp_addr``, in the cycle in which a
sample's upsampled flow arrives, and the flag is a register on ``axil_clk``.
The warp issues at most one sample every two cycles, so the flow register
holds a sample's flow for two ``clk`` cycles. The set term is the comparison
result qualified by the flow valid and the in-frame bit of the sample's held
fields in the arrival cycle, and by the coordinate valid and the in-frame bit
of its tap fields in the cycle after, so it lasts exactly two ``clk`` cycles
and the next ``axil_clk`` edge sees it in either phase. This is the two-cycle
rule of 'Clocks and resets', met by existing registers with no stretch flop.
The flag is therefore set on the ``axil_clk`` edge that ends the arrival
cycle, or on the one a ``clk`` cycle later. A clamped sample is warped well
before the first cost beat that depends on it leaves, so the flag of a level
is set before its ``DONE``.

=============================  ====================================================
event                          outcome for ``CLAMP``
=============================  ====================================================
clamped sample in the frame    set
write of 1 to bit 1            cleared
both on one ``axil_clk`` edge  set, as for ``DONE`` and ``START_ERROR``
start of a level               no change, so software clears the flag between levels
``axil_rst_n`` low             cleared one ``axil_clk`` cycle after the pin and held
                               at 0 until the registered copy is released. A clamp
                               in that time is lost, and a level that continues
                               through the reset sets the flag again with its
                               later clamps.
``rst_n`` low                  no change. The core reset stops the warp, so nothing
                               sets the flag until the next level starts.
=============================  ====================================================

The flag does not reach ``irq``, and ``IRQ_ENABLE`` has no bit for it. An
enable needs a second register bit, beyond the change's one spare flop, and a
source without one would raise ``irq`` for A-stepping software that never
clears it. Software reads ``CLAMP`` with ``DONE``.

Cells
~~~~~

=============  =================================================================  =====  =====
change         cells                                                              gates  flops
=============  =================================================================  =====  =====
rounding       both ``round_enable`` nets moved to the tie-high of a spare        0      0
               cluster on ``warp_addr``, the kept tie-low cells left unconnected
flag set       OR of the four clamp comparisons, qualified by the valid and       6      0
               in-frame flops
flag route     buffers towards the register slave                                 2      0
flag register  set, clear and register reset in front of a spare scan flop        5      1
               on ``axil_clk`` from a register-slave cluster
flag read      decode of ``IRQ_STATUS`` from address bits 4:2 and the existing    5      0
               decode of bits 11:5, gated by the read strobe and ORed into the
               D input of read data bit 1
flag total                                                                        18     1
=============  =================================================================  =====  =====

The final netlist of the A stepping was simulated against the RTL functions
that the changes connect to. With the tie nets left free, the rounded and
clamped displacement reaches the coordinate registers of ``warp_addr``
exactly as the RTL computes it, so the tie-high alone makes the rounding.
The four clamp comparisons, the valid and in-frame flops, the registered
``axil_rst_n``, the ``IRQ_STATUS`` write decode, bit 1 of the write data,
the read strobe and the decode of read address bits 11:5 each exist as a
net. The OR of the comparisons, the write of 1 to bit 1, and the decode of
the ``IRQ_STATUS`` read address do not, because synthesis merged the read
multiplexer into each bit, so the change builds them.

The set term runs from ``clk`` registers in ``warp_addr`` to the flag on
``axil_clk`` in the register slave, a path between the related clocks that
is timed in one ``clk`` period like the other events from the core. The
comparisons sit at x = 42 and 77 um, y = 99 to 112 um, and the register
slave's spare clusters at x = 146 and 154 um on the north edge, about
150 um of route, so the buffers are placed in the clusters along the way.
