Trial placements
================

Two placements on the designed floorplan, each with scan flops, stitched
chains, OCV derates and uncertainty, and parasitics estimated from placement.
Clocks are ideal.

======================  ==============  ==============
                        commit cb2cfbd  commit 10f323f
======================  ==============  ==============
``LANE_MULTS``          8               4
synthesised cells       89,891          68,391
placed cells            99,497          77,222
core                    343.4 x 155.5   343.4 x 155.5
utilisation, placed     50.2%           45.1%
setup WNS, clk, slow    -220.7 ps       -119.5 ps
setup TNS               -29,894 ps      -16,309 ps
failing endpoints       601             401
hold WNS, clk, fast     -8.2 ps         -11.4 ps
axil_clk setup          +499.8 ps       +481.7 ps
SLVT share, placed      24.5%           21.1%
======================  ==============  ==============

The worst paths of the second run, by unit, from
``reports/3_place_func_slow.txt``::

  clk  g_lane[*].u_lane   worst  -85.9 failing 168  u_sched/fm_half -> g_lane[5].u_lane/product[31]
  clk  u_fm_in            worst  -72.5 failing   1  rst_n -> u_fm_in/in_ready
  clk  u_warp/u_cache     worst -119.5 failing 133  u_warp/u_cache/read_upper[2] -> u_warp/u_cache/tap_word[3][52]
  clk  u_warp/u_flow_in   worst  -62.3 failing   1  rst_n -> u_warp/u_flow_in/in_ready
  clk  u_warp/u_interp    worst  -90.5 failing  76  u_warp/u_interp/tap_half -> u_warp/u_interp/top_register[0][11]

Every one of these is a single select register that drives a wide mux far
from it, or a late input that meets several gates:

* The tile cache's macro select crosses the whole tile-cache row, about
  185 um, through about 500 ps of buffers before the bank and tap muxes. The
  fix is a register per bank after the 2:1 macro choice, with its own select,
  and the bank-to-tap reorder in the next cycle.
* The interpolator's and the lanes' channel-half selects fan out to every
  multiplier input in the same cycle as the multiply. The fix selects the half
  a cycle earlier into a register.
* ``rst_n`` arrives at 470 ps and crosses from the south edge to the west edge
  through about 215 ps of buffers, then five gates in ``stream_in``. The fix
  puts the pin first in the south group, nearest the west edge, and leaves the
  pin one gate before the ready register.

Hold at the fast corner misses only at macro inputs, which the clock tree and
hold repair address. Neither run was routed, so overflow and DRC were not
measured.
