VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 28 ;
    - u_ram fakeram_256x64 + PLACED ( 10000 2000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - u_c0 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_c1 BUFx2_ASAP7_75t_R + PLACED ( 540 270 ) N ;
    - u_c2 BUFx2_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - u_c4 BUFx2_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - u_c5 BUFx2_ASAP7_75t_R + PLACED ( 2700 270 ) N ;
    - u_c6 BUFx2_ASAP7_75t_R + PLACED ( 3240 540 ) N ;
    - u_c8 BUFx2_ASAP7_75t_R + PLACED ( 4320 0 ) N ;
    - u_c9 BUFx2_ASAP7_75t_R + PLACED ( 4860 270 ) N ;
    - u_c10 BUFx2_ASAP7_75t_R + PLACED ( 5400 540 ) N ;
    - u_c11 BUFx2_ASAP7_75t_R + PLACED ( 5940 810 ) N ;
    - u_c12 BUFx2_ASAP7_75t_R + PLACED ( 6480 0 ) N ;
    - u_c13 BUFx2_ASAP7_75t_R + PLACED ( 7020 270 ) N ;
    - u_c14 BUFx2_ASAP7_75t_R + PLACED ( 7560 540 ) N ;
    - u_c15 BUFx2_ASAP7_75t_R + PLACED ( 8100 810 ) N ;
    - u_c16 BUFx2_ASAP7_75t_R + PLACED ( 8640 0 ) N ;
    - u_c17 BUFx2_ASAP7_75t_R + PLACED ( 9180 270 ) N ;
    - u_k AOI221x1_ASAP7_75t_L + PLACED ( 2000 1350 ) N ;
    - eco_u_b_and AND2x2_ASAP7_75t_R + PLACED ( 100 1350 ) N ;
    - eco_u_b_nor NOR3x1_ASAP7_75t_R + PLACED ( 424 1350 ) N ;
    - u_i INVx1_ASAP7_75t_L + PLACED ( 1000 1350 ) N ;
    - u_c3 BUFx4_ASAP7_75t_R + PLACED ( 1620 810 ) N ;
    - u_c7 BUFx2_ASAP7_75t_R + PLACED ( 3834 810 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 5000 2700 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 8000 540 ) N ;
    - spare_c00_nand2x1_1 NAND2x1_ASAP7_75t_L + FIRM ( 540 2700 ) N ;
    - spare_c00_tie TIELOx1_ASAP7_75t_L + FIRM ( 1620 2700 ) N ;
END COMPONENTS
END DESIGN
