# Routed layout of the bad case that lists the hold buffer twice
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
COMPONENTS 9 ;
    - TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 270 ) N ;
    - FILLER_0_2 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 108 270 ) N ;
    - _001_ BUFx2_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - u_ctrl.state_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2160 540 ) N ;
    - _002_ INVx1_ASAP7_75t_R + PLACED ( 4320 540 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1620 540 ) N ;
    - clkbuf_leaf_0_clk_core BUFx12f_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 2160 810 ) FS ;
    - output1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 8640 540 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1620 540 ) N ;
END COMPONENTS
NETS 11 ;
    - a ( PIN a ) ( _001_ A ) + USE SIGNAL ;
    - n1 ( _001_ Y ) ( hold1 A ) + USE SIGNAL
      + ROUTED M2 ( 1215 675 ) ( 1755 * )
      NEW M2 ( 1755 675 ) VIA12 ;
    - net1 ( hold1 Y ) ( u_ctrl.state_q\[0\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M2 ( 1755 621 ) ( 2295 * ) ;
    - clk_core ( PIN clk_core ) ( clkbuf_leaf_0_clk_core A ) + USE CLOCK ;
    - clknet_leaf_0_clk_core ( clkbuf_leaf_0_clk_core Y ) ( u_ctrl.state_q\[0\]$_DFF_P_ CLK ) + USE CLOCK
      + ROUTED M3 ( 2295 945 ) ( * 675 ) ;
    - clk_cfg ( PIN clk_cfg ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_ctrl.state_q\[0\]$_DFF_P_ SE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( u_ctrl.state_q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - q ( u_ctrl.state_q\[0\]$_DFF_P_ QN ) ( _002_ A ) + USE SIGNAL ;
    - n2 ( _002_ Y ) ( output1 A ) + USE SIGNAL ;
    - y ( output1 Y ) ( PIN y ) + USE SIGNAL ;
END NETS
END DESIGN
