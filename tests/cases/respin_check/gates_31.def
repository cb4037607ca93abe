# written by scripts/respin_check.py --write-cases
VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 52 ;
    - FILLER_0_0 FILLER_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - clkbuf_0_clk BUFx12f_ASAP7_75t_L + PLACED ( 1620 270 ) N ;
    - spare_0_nand2x1_0 NAND2x1_ASAP7_75t_L + PLACED ( 2160 540 ) N ;
    - spare_0_nand2x1_1 NAND2x1_ASAP7_75t_L + PLACED ( 2700 810 ) N ;
    - spare_0_nand2x1_10 NAND2x1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - spare_0_nand2x1_11 NAND2x1_ASAP7_75t_L + PLACED ( 3780 1350 ) N ;
    - spare_0_nand2x1_12 NAND2x1_ASAP7_75t_L + PLACED ( 4320 1620 ) N ;
    - spare_0_nand2x1_13 NAND2x1_ASAP7_75t_L + PLACED ( 4860 1890 ) N ;
    - spare_0_nand2x1_14 NAND2x1_ASAP7_75t_L + PLACED ( 5400 2160 ) N ;
    - spare_0_nand2x1_15 NAND2x1_ASAP7_75t_L + PLACED ( 5940 2430 ) N ;
    - spare_0_nand2x1_16 NAND2x1_ASAP7_75t_L + PLACED ( 6480 2700 ) N ;
    - spare_0_nand2x1_17 NAND2x1_ASAP7_75t_L + PLACED ( 7020 2970 ) N ;
    - spare_0_nand2x1_18 NAND2x1_ASAP7_75t_L + PLACED ( 7560 3240 ) N ;
    - spare_0_nand2x1_19 NAND2x1_ASAP7_75t_L + PLACED ( 8100 3510 ) N ;
    - spare_0_nand2x1_2 NAND2x1_ASAP7_75t_L + PLACED ( 8640 3780 ) N ;
    - spare_0_nand2x1_20 NAND2x1_ASAP7_75t_L + PLACED ( 9180 4050 ) N ;
    - spare_0_nand2x1_21 NAND2x1_ASAP7_75t_L + PLACED ( 9720 4320 ) N ;
    - spare_0_nand2x1_22 NAND2x1_ASAP7_75t_L + PLACED ( 10260 4590 ) N ;
    - spare_0_nand2x1_23 NAND2x1_ASAP7_75t_L + PLACED ( 10800 4860 ) N ;
    - spare_0_nand2x1_24 NAND2x1_ASAP7_75t_L + PLACED ( 11340 5130 ) N ;
    - spare_0_nand2x1_25 NAND2x1_ASAP7_75t_L + PLACED ( 11880 0 ) N ;
    - spare_0_nand2x1_26 NAND2x1_ASAP7_75t_L + PLACED ( 12420 270 ) N ;
    - spare_0_nand2x1_27 NAND2x1_ASAP7_75t_L + PLACED ( 12960 540 ) N ;
    - spare_0_nand2x1_28 NAND2x1_ASAP7_75t_L + PLACED ( 13500 810 ) N ;
    - spare_0_nand2x1_29 NAND2x1_ASAP7_75t_L + PLACED ( 14040 1080 ) N ;
    - spare_0_nand2x1_3 NAND2x1_ASAP7_75t_L + PLACED ( 14580 1350 ) N ;
    - spare_0_nand2x1_30 NAND2x1_ASAP7_75t_L + PLACED ( 15120 1620 ) N ;
    - spare_0_nand2x1_31 NAND2x1_ASAP7_75t_L + PLACED ( 15660 1890 ) N ;
    - spare_0_nand2x1_32 NAND2x1_ASAP7_75t_L + PLACED ( 16200 2160 ) N ;
    - spare_0_nand2x1_33 NAND2x1_ASAP7_75t_L + PLACED ( 16740 2430 ) N ;
    - spare_0_nand2x1_34 NAND2x1_ASAP7_75t_L + PLACED ( 17280 2700 ) N ;
    - spare_0_nand2x1_35 NAND2x1_ASAP7_75t_L + PLACED ( 17820 2970 ) N ;
    - spare_0_nand2x1_36 NAND2x1_ASAP7_75t_L + PLACED ( 18360 3240 ) N ;
    - spare_0_nand2x1_37 NAND2x1_ASAP7_75t_L + PLACED ( 18900 3510 ) N ;
    - spare_0_nand2x1_38 NAND2x1_ASAP7_75t_L + PLACED ( 19440 3780 ) N ;
    - spare_0_nand2x1_39 NAND2x1_ASAP7_75t_L + PLACED ( 19980 4050 ) N ;
    - spare_0_nand2x1_4 NAND2x1_ASAP7_75t_L + PLACED ( 20520 4320 ) N ;
    - spare_0_nand2x1_5 NAND2x1_ASAP7_75t_L + PLACED ( 21060 4590 ) N ;
    - spare_0_nand2x1_6 NAND2x1_ASAP7_75t_L + PLACED ( 21600 4860 ) N ;
    - spare_0_nand2x1_7 NAND2x1_ASAP7_75t_L + PLACED ( 22140 5130 ) N ;
    - spare_0_nand2x1_8 NAND2x1_ASAP7_75t_L + PLACED ( 22680 0 ) N ;
    - spare_0_nand2x1_9 NAND2x1_ASAP7_75t_L + PLACED ( 23220 270 ) N ;
    - spare_0_sdfhx1_0 SDFHx1_ASAP7_75t_L + PLACED ( 23760 540 ) N ;
    - spare_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 24300 810 ) N ;
    - spare_0_tiehix1_0 TIEHIx1_ASAP7_75t_L + PLACED ( 24840 1080 ) N ;
    - u_add FAx1_ASAP7_75t_R + PLACED ( 25380 1350 ) N ;
    - u_gate ICGx1_ASAP7_75t_R + PLACED ( 25920 1620 ) N ;
    - u_regs/flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 26460 1890 ) N ;
    - u_regs/flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 27000 2160 ) N ;
    - u_regs/flop_2 SDFHx1_ASAP7_75t_L + PLACED ( 27540 2430 ) N ;
    - u_regs/flop_3 SDFHx1_ASAP7_75t_L + PLACED ( 28080 2700 ) N ;
    - u_round/u_tie TIELOx1_ASAP7_75t_R + PLACED ( 28620 2970 ) N ;
END COMPONENTS
SPECIALNETS 0 ;
END SPECIALNETS
NETS 40 ;
    - chain_0 ( spare_0_nand2x1_0 Y ) ( spare_0_nand2x1_1 A ) + USE SIGNAL
      + ROUTED M3 ( 0 0 ) ( * 500 ) ;
    - chain_1 ( spare_0_nand2x1_1 Y ) ( spare_0_nand2x1_2 A ) + USE SIGNAL
      + ROUTED M3 ( 1 0 ) ( * 500 ) ;
    - chain_10 ( spare_0_nand2x1_10 Y ) ( spare_0_nand2x1_11 A ) + USE SIGNAL
      + ROUTED M3 ( 10 0 ) ( * 500 ) ;
    - chain_11 ( spare_0_nand2x1_11 Y ) ( spare_0_nand2x1_12 A ) + USE SIGNAL
      + ROUTED M3 ( 11 0 ) ( * 500 ) ;
    - chain_12 ( spare_0_nand2x1_12 Y ) ( spare_0_nand2x1_13 A ) + USE SIGNAL
      + ROUTED M3 ( 12 0 ) ( * 500 ) ;
    - chain_13 ( spare_0_nand2x1_13 Y ) ( spare_0_nand2x1_14 A ) + USE SIGNAL
      + ROUTED M3 ( 13 0 ) ( * 500 ) ;
    - chain_14 ( spare_0_nand2x1_14 Y ) ( spare_0_nand2x1_15 A ) + USE SIGNAL
      + ROUTED M3 ( 14 0 ) ( * 500 ) ;
    - chain_15 ( spare_0_nand2x1_15 Y ) ( spare_0_nand2x1_16 A ) + USE SIGNAL
      + ROUTED M3 ( 15 0 ) ( * 500 ) ;
    - chain_16 ( spare_0_nand2x1_16 Y ) ( spare_0_nand2x1_17 A ) + USE SIGNAL
      + ROUTED M3 ( 16 0 ) ( * 500 ) ;
    - chain_17 ( spare_0_nand2x1_17 Y ) ( spare_0_nand2x1_18 A ) + USE SIGNAL
      + ROUTED M3 ( 17 0 ) ( * 500 ) ;
    - chain_18 ( spare_0_nand2x1_18 Y ) ( spare_0_nand2x1_19 A ) + USE SIGNAL
      + ROUTED M3 ( 18 0 ) ( * 500 ) ;
    - chain_19 ( spare_0_nand2x1_19 Y ) ( spare_0_nand2x1_20 A ) + USE SIGNAL
      + ROUTED M3 ( 19 0 ) ( * 500 ) ;
    - chain_2 ( spare_0_nand2x1_2 Y ) ( spare_0_nand2x1_3 A ) + USE SIGNAL
      + ROUTED M3 ( 2 0 ) ( * 500 ) ;
    - chain_20 ( spare_0_nand2x1_20 Y ) ( spare_0_nand2x1_21 A ) + USE SIGNAL
      + ROUTED M3 ( 20 0 ) ( * 500 ) ;
    - chain_21 ( spare_0_nand2x1_21 Y ) ( spare_0_nand2x1_22 A ) + USE SIGNAL
      + ROUTED M3 ( 21 0 ) ( * 500 ) ;
    - chain_22 ( spare_0_nand2x1_22 Y ) ( spare_0_nand2x1_23 A ) + USE SIGNAL
      + ROUTED M3 ( 22 0 ) ( * 500 ) ;
    - chain_23 ( spare_0_nand2x1_23 Y ) ( spare_0_nand2x1_24 A ) + USE SIGNAL
      + ROUTED M3 ( 23 0 ) ( * 500 ) ;
    - chain_24 ( spare_0_nand2x1_24 Y ) ( spare_0_nand2x1_25 A ) + USE SIGNAL
      + ROUTED M3 ( 24 0 ) ( * 500 ) ;
    - chain_25 ( spare_0_nand2x1_25 Y ) ( spare_0_nand2x1_26 A ) + USE SIGNAL
      + ROUTED M3 ( 25 0 ) ( * 500 ) ;
    - chain_26 ( spare_0_nand2x1_26 Y ) ( spare_0_nand2x1_27 A ) + USE SIGNAL
      + ROUTED M3 ( 26 0 ) ( * 500 ) ;
    - chain_27 ( spare_0_nand2x1_27 Y ) ( spare_0_nand2x1_28 A ) + USE SIGNAL
      + ROUTED M3 ( 27 0 ) ( * 500 ) ;
    - chain_28 ( spare_0_nand2x1_28 Y ) ( spare_0_nand2x1_29 A ) + USE SIGNAL
      + ROUTED M3 ( 28 0 ) ( * 500 ) ;
    - chain_29 ( spare_0_nand2x1_29 Y ) ( spare_0_sdfhx1_0 D ) + USE SIGNAL
      + ROUTED M3 ( 29 0 ) ( * 500 ) ;
    - chain_3 ( spare_0_nand2x1_3 Y ) ( spare_0_nand2x1_4 A ) + USE SIGNAL
      + ROUTED M3 ( 3 0 ) ( * 500 ) ;
    - chain_4 ( spare_0_nand2x1_4 Y ) ( spare_0_nand2x1_5 A ) + USE SIGNAL
      + ROUTED M3 ( 4 0 ) ( * 500 ) ;
    - chain_5 ( spare_0_nand2x1_5 Y ) ( spare_0_nand2x1_6 A ) + USE SIGNAL
      + ROUTED M3 ( 5 0 ) ( * 500 ) ;
    - chain_6 ( spare_0_nand2x1_6 Y ) ( spare_0_nand2x1_7 A ) + USE SIGNAL
      + ROUTED M3 ( 6 0 ) ( * 500 ) ;
    - chain_7 ( spare_0_nand2x1_7 Y ) ( spare_0_nand2x1_8 A ) + USE SIGNAL
      + ROUTED M3 ( 7 0 ) ( * 500 ) ;
    - chain_8 ( spare_0_nand2x1_8 Y ) ( spare_0_nand2x1_9 A ) + USE SIGNAL
      + ROUTED M3 ( 8 0 ) ( * 500 ) ;
    - chain_9 ( spare_0_nand2x1_9 Y ) ( spare_0_nand2x1_10 A ) + USE SIGNAL
      + ROUTED M3 ( 9 0 ) ( * 500 ) ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK
      + ROUTED M5 ( 100 0 ) ( 100 2000 ) ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( spare_0_sdfhx1_0 CLK ) ( u_gate CLK ) ( u_regs/flop_0 CLK ) ( u_regs/flop_1 CLK ) ( u_regs/flop_2 CLK ) + USE CLOCK
      + ROUTED M4 ( 200 0 ) ( 200 5000 ) ;
    - data_0 ( u_regs/flop_0 QN ) ( u_add A ) ( spare_0_nand2x1_0 A ) + USE SIGNAL
      + ROUTED M3 ( 0 0 ) ( * 900 ) ;
    - data_1 ( u_regs/flop_1 QN ) ( u_add B ) ( spare_0_nand2x1_0 B ) ( spare_0_nand2x1_1 B ) ( spare_0_nand2x1_2 B ) ( spare_0_nand2x1_3 B ) ( spare_0_nand2x1_4 B ) ( spare_0_nand2x1_5 B ) ( spare_0_nand2x1_6 B ) ( spare_0_nand2x1_7 B ) ( spare_0_nand2x1_8 B ) ( spare_0_nand2x1_9 B ) ( spare_0_nand2x1_10 B ) ( spare_0_nand2x1_11 B ) ( spare_0_nand2x1_12 B ) ( spare_0_nand2x1_13 B ) ( spare_0_nand2x1_14 B ) ( spare_0_nand2x1_15 B ) ( spare_0_nand2x1_16 B ) ( spare_0_nand2x1_17 B ) ( spare_0_nand2x1_18 B ) ( spare_0_nand2x1_19 B ) ( spare_0_nand2x1_20 B ) ( spare_0_nand2x1_21 B ) ( spare_0_nand2x1_22 B ) ( spare_0_nand2x1_23 B ) ( spare_0_nand2x1_24 B ) ( spare_0_nand2x1_25 B ) ( spare_0_nand2x1_26 B ) ( spare_0_nand2x1_27 B ) ( spare_0_nand2x1_28 B ) ( spare_0_nand2x1_29 B ) + USE SIGNAL
      + ROUTED M3 ( 300 0 ) ( * 900 ) ;
    - data_2 ( u_regs/flop_2 QN ) ( u_add C ) + USE SIGNAL
      + ROUTED M3 ( 600 0 ) ( * 900 ) ;
    - data_3 ( u_regs/flop_3 QN ) ( u_add A ) + USE SIGNAL
      + ROUTED M3 ( 900 0 ) ( * 900 ) ;
    - gated ( u_gate GCLK ) ( u_regs/flop_3 CLK ) + USE SIGNAL
      + ROUTED M4 ( 400 0 ) ( 400 3000 ) ;
    - round ( spare_0_tiehix1_0 H ) ( u_add CI ) + USE SIGNAL
      + ROUTED M2 ( 0 350 ) ( 900 * ) ;
    - spare_0_low ( spare_0_tie L ) ( spare_0_nand2x1_30 A ) ( spare_0_nand2x1_30 B ) ( spare_0_nand2x1_31 A ) ( spare_0_nand2x1_31 B ) ( spare_0_nand2x1_32 A ) ( spare_0_nand2x1_32 B ) ( spare_0_nand2x1_33 A ) ( spare_0_nand2x1_33 B ) ( spare_0_nand2x1_34 A ) ( spare_0_nand2x1_34 B ) ( spare_0_nand2x1_35 A ) ( spare_0_nand2x1_35 B ) ( spare_0_nand2x1_36 A ) ( spare_0_nand2x1_36 B ) ( spare_0_nand2x1_37 A ) ( spare_0_nand2x1_37 B ) ( spare_0_nand2x1_38 A ) ( spare_0_nand2x1_38 B ) ( spare_0_nand2x1_39 A ) ( spare_0_nand2x1_39 B ) + USE SIGNAL
      + ROUTED M2 ( 0 600 ) ( 9000 * ) ;
    - spare_0_sdfhx1_0_q ( spare_0_sdfhx1_0 QN ) + USE SIGNAL ;
END NETS
END DESIGN
