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
    - spare_0_nand2x1_24 NAND