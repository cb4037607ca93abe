Spare clusters, B stepping
==========================

Written by scripts/spare_map.py from build/kafue_corr_b/6_final.odb. Its 38
clusters hold 1,634 cells, of which 18 are used, in 7 clusters. A cell is used
when an input other than a flop's clock and scan pins has left the cluster's
tie-low, or when its output drives a load (for a flop, a load off its scan
path). Positions are the centres of the clusters' extents, in die coordinates.

A cluster holds 43 cells, its tie-low among them, unless its row says
otherwise: AND2x2 2, AO22x1 2, AOI21x1 2, AOI22x1 2, BUFx4 2, FAx1 1, INVx2 4,
MAJx2 1, NAND2x1 4, NAND2x2 1, NAND3x1 2, NOR2x1 4, NOR2x2 1, OAI21x1 2,
OAI22x1 2, OR2x2 2, SDFHx1 2, TIEHIx1 1, TIELOx1 2, XNOR2x1 2, XOR2x1 2.

=======  =====  =====  ==========  ==========  =====  ====  ===============================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================
cluster  x um   y um   extent um   flop clock  cells  free  used cells
=======  =====  =====  ==========  ==========  =====  ====  ===============================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================
0        15.4   21.1   2.1 x 4.9   clk         43     43    -
1        61.1   20.9   38.9 x 3.5  clk         43     43    -
2        103.8  20.8   38.6 x 4.9  clk         43     43    -
3        129.1  20.9   2.4 x 4.6   clk         43     43    -
4        182.9  20.9   21.7 x 4.1  clk         43     43    -
5        220.5  20.7   5.0 x 2.4   clk         43     43    -
6        260.7  20.9   6.9 x 3.0   clk         43     43    -
7        300.6  20.9   6.0 x 1.4   clk         43     43    -
8        15.4   57.8   2.1 x 4.9   clk         43     43    -
9        61.2   57.6   38.7 x 3.5  clk         43     43    -
10       103.8  57.5   38.7 x 4.9  clk         43     43    -
11       129.2  57.6   2.1 x 4.6   clk         43     43    -
12       182.9  57.4   21.7 x 4.6  clk         43     43    -
13       220.5  57.4   5.0 x 2.4   clk         43     43    -
14       260.9  57.8   6.5 x 2.7   clk         43     43    -
15       300.5  58.0   6.2 x 2.7   clk         43     43    -
16       21.7   94.8   6.7 x 2.7   clk         43     42    tiehix1_0: H to u_warp/u_addr/_1379_/A2, H to u_warp/u_addr/_1343_/C
17       61.9   94.4   6.0 x 1.4   clk         43     42    tiehix1_0: H to u_warp/u_addr/_1371_/A2, H to u_warp/u_addr/_1365_/C, H to u_warp/u_addr/_0986_/E
18       101.3  94.8   6.6 x 3.2   clk         43     43    -
19       141.2  94.1   6.3 x 3.5   clk         43     43    -
20       181.2  94.6   6.8 x 2.4   clk         43     43    -
21       220.5  94.1   5.0 x 2.4   clk         43     43    -
22       260.7  94.4   6.2 x 3.0   clk         43     43    -
23       300.3  94.5   6.8 x 3.2   clk         43     43    -
24       22.1   131.1  6.5 x 1.9   clk         43     43    -
25       61.9   131.2  6.0 x 1.1   clk         43     41    nor2x1_0: A from u_warp/u_addr/_0226_, B from u_warp/u_addr/y_above_127, Y to spare_26_aoi21x1_0/A2; invx2_0: A from u_warp/u_addr/_0220_, Y to spare_25_nor2x1_0/B
26       101.6  131.1  5.9 x 1.9   clk         43     42    aoi21x1_0: A1 from u_warp/u_addr/in_range_0, A2 from u_warp/u_addr/in_range_1, B from u_warp/u_addr/sample_counted_n, Y to spare_27_bufx4_0/A
27       141.4  131.4  6.1 x 3.0   clk         43     41    oai21x1_0: A1 from u_regs/clamp_event, A2 from u_regs/clamp_keep, B from u_regs/_0314_, Y to spare_36_sdfhx1_0/D; bufx4_0: A from u_warp/u_addr/clamp_event, Y to spare_27_oai21x1_0/A1
28       181.1  131.5  6.9 x 2.7   clk         43     43    -
29       220.5  130.8  5.0 x 2.4   clk         43     43    -
30       254.5  130.9  2.1 x 4.3   clk         43     43    -
31       300.5  131.2  6.2 x 1.6   clk         43     43    -
32       76.6   95.7   6.6 x 2.4   clk         43     43    -
33       84.9   96.1   6.5 x 3.2   clk         43     43    -
34       76.5   103.5  6.6 x 2.4   clk         43     41    nor2x1_0: A from u_warp/u_addr/_0507_, B from u_warp/u_addr/_0525_, Y to spare_26_aoi21x1_0/A1; aoi22x1_1: A1 from u_warp/flow_valid, A2 from u_warp/u_addr/held_in_frame, B1 from u_warp/u_addr/coordinate_valid, B2 from u_warp/u_addr/tap_in_frame, Y to spare_26_aoi21x1_0/B
35       84.1   103.8  7.6 x 4.0   clk         43     43    -
36       148.2  146.9  6.3 x 2.7   axil_clk    43     34    ao22x1_0: A1 from spare_36_sdfhx1_0_q, A2 from u_regs/read_irq_status, B1 from u_regs/_0207_, B2 from u_regs/_0207_, Y to u_regs/rdata\[1\]$_SDFFCE_PN0P_/D; invx2_1: A from u_regs/read_irq_status_n, Y to spare_36_ao22x1_0/A2; invx2_3: A from u_regs/_0336_, Y to spare_36_nand2x1_0/B; sdfhx1_0: D from u_regs/clamp_status_next_n, QN to spare_36_ao22x1_0/A1; nand2x1_0: A from u_regs/_0540_, B from u_regs/write_data_bit_1, Y to spare_36_and2x2_1/B; nand3x1_0: A from u_regs/read_bits_3_2_zero, B from u_regs/read_high_zero, C from net11561, Y to spare_36_invx2_1/A; nor2x1_1: A from u_regs/_0452_, B from u_regs/_0447_, Y to spare_36_nand3x1_0/B; nor2x1_0: A from u_regs/_0450_, B from net11743, Y to spare_36_nand3x1_0/A; and2x2_1: A from spare_36_sdfhx1_0_q, B from u_regs/clamp_clear_n, Y to spare_27_oai21x1_0/A2
37       156.2  146.3  6.4 x 3.2   axil_clk    43     43    -
=======  =====  =====  ==========  ==========  =====  ====  ===============================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================
