# Floorplan of the bad case after the scan swap
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
COMPONENTS 5 ;
    - TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 270 ) N ;
    - _001_ BUFx2_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - u_ctrl.state_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
    - _002_ INVx1_ASAP7_75t_R + PLACED ( 4320 540 ) N ;
    - _003_ BUFx2_ASAP7_75t_SL + PLACED ( 5400 540 ) N ;
END COMPONENTS
END DESIGN
