Spare clusters, first pass
==========================

Written by scripts/spare_map.py from build/kafue_corr/6_final.odb. Its 38
clusters hold 1,634 cells, none of them used. A cell is used when an input
other than a flop's clock and scan pins has left the cluster's tie-low, or when
its output drives a load (for a flop, a load off its scan path). Positions are
the centres of the clusters' extents, in die coordinates.

A cluster holds 43 cells, its tie-low among them, unless its row says
otherwise: AND2x2 2, AO22x1 2, AOI21x1 2, AOI22x1 2, BUFx4 2, FAx1 1, INVx2 4,
MAJx2 1, NAND2x1 4, NAND2x2 1, NAND3x1 2, NOR2x1 4, NOR2x2 1, OAI21x1 2,
OAI22x1 2, OR2x2 2, SDFHx1 2, TIEHIx1 1, TIELOx1 2, XNOR2x1 2, XOR2x1 2.

=======  =====  =====  ==========  ==========  =====  ====  ==========
cluster  x um   y um   extent um   flop clock  cells  free  used cells
=======  =====  =====  ==========  ==========  =====  ====  ==========
0        15.3   21.2   2.2 x 5.1   clk         43     43    -
1        61.2   20.9   38.7 x 3.5  clk         43     43    -
2        103.9  20.9   38.5 x 4.6  clk         43     43    -
3        129.2  20.9   2.1 x 4.6   clk         43     43    -
4        182.9  20.7   21.7 x 4.1  clk         43     43    -
5        220.5  20.7   5.0 x 2.4   clk         43     43    -
6        260.7  21.1   6.3 x 2.7   clk         43     43    -
7        300.6  21.1   6.0 x 1.1   clk         43     43    -
8        15.4   57.6   2.1 x 5.1   clk         43     43    -
9        61.2   57.6   38.7 x 3.5  clk         43     43    -
10       103.8  57.9   38.7 x 4.6  clk         43     43    -
11       129.0  57.5   2.4 x 4.9   clk         43     43    -
12       182.8  57.6   22.0 x 4.6  clk         43     43    -
13       220.5  57.4   5.1 x 2.4   clk         43     43    -
14       260.7  57.6   7.0 x 4.6   clk         43     43    -
15       300.6  58.0   6.2 x 2.7   clk         43     43    -
16       21.7   94.5   6.7 x 3.2   clk         43     43    -
17       61.9   94.6   6.0 x 1.4   clk         43     43    -
18       101.6  94.5   7.0 x 2.7   clk         43     43    -
19       141.0  94.6   7.0 x 3.0   clk         43     43    -
20       181.0  94.5   7.3 x 3.2   clk         43     43    -
21       220.5  94.1   5.0 x 2.4   clk         43     43    -
22       260.7  94.6   6.4 x 3.0   clk         43     43    -
23       300.4  94.6   6.5 x 3.0   clk         43     43    -
24       22.0   131.5  6.2 x 1.6   clk         43     43    -
25       61.9   131.2  6.0 x 1.1   clk         43     43    -
26       101.6  131.4  6.2 x 3.0   clk         43     43    -
27       141.0  131.2  7.0 x 3.2   clk         43     43    -
28       181.2  131.1  6.7 x 2.4   clk         43     43    -
29       220.5  130.8  5.0 x 2.4   clk         43     43    -
30       254.5  130.9  2.1 x 4.3   clk         43     43    -
31       300.5  131.2  6.2 x 1.6   clk         43     43    -
32       84.7   95.3   6.4 x 2.7   clk         43     43    -
33       92.5   95.6   6.6 x 2.7   clk         43     43    -
34       84.4   103.4  7.4 x 3.2   clk         43     43    -
35       92.5   104.0  6.6 x 4.3   clk         43     43    -
36       148.0  146.7  6.8 x 3.0   axil_clk    43     43    -
37       156.2  147.0  6.2 x 3.0   axil_clk    43     43    -
=======  =====  =====  ==========  ==========  =====  ====  ==========
