VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 34200 57000 ) ;
TRACKS X 16 DO 534 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 890 STEP 64 LAYER M6 ;
TRACKS X 12 DO 712 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 1187 STEP 48 LAYER M4 ;
TRACKS X 9 DO 950 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 1583 STEP 36 LAYER M2 ;
TRACKS X 9 DO 950 STEP 36 LAYER M1 ;
COMPONENTS 1 ;
    - u_nbr_list.u_ram.u_macro fakeram_256x64 + FIXED ( 11400 5700 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 5400 0 ) ( 5400 57000 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 0 2160 ) ( 34200 2160 ) ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
