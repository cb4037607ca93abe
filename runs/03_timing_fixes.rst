Placement after the timing fixes
================================

Commit 7ff58ee, the same floorplan scripts, synthesis of the RTL with the
interpolator in difference form, the two-stage tile-cache read, the channel
half selected a cycle ahead in the interpolator and the lanes, and ``rst_n``
one gate from the ready registers and first in the south pin group.

======================  ==============  ==============
                        commit 10f323f  commit 7ff58ee
======================  ==============  ==============
synthesised cells       68,391          61,322
placed cells            77,222          61,902
core                    343.4 x 155.5   318.4 x 146.9
utilisation, floorplan  48.0%           48.0%
utilisation, placed     45.1%           48.9%
setup WNS, clk, slow    -119.5 ps       +10.9 ps
setup TNS               -16,309 ps      0
failing endpoints       401             0
hold WNS, clk, fast     -11.4 ps        -11.2 ps
axil_clk setup          +481.7 ps       +535.6 ps
SLVT share, placed      21.1%           25.1%
======================  ==============  ==============

From ``reports/3_place_timing.txt``::

  summary func   slow   setup  clk       wns      10.9 tns          0.0 failing      0
  summary func   slow   setup  axil_clk  wns     535.6 tns          0.0 failing      0
  summary func   fast   hold   clk       wns     -11.2 tns       -171.1 failing     30
  summary func   fast   hold   axil_clk  wns      16.7 tns          0.0 failing      0

Setup closes at the slow corner with scan flops, clock gates, OCV derates and
uncertainty, on parasitics estimated from placement and with ideal clocks. The
30 hold misses at the fast corner are all at macro inputs, which no repair has
yet been asked to fix; the clock tree stage will do that. The smaller
interpolator and tile cache took 7,000 cells off, so the core shrank with the
same 48% target. No global route was run, so overflow and DRC are not known.
