VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 337392 170910 ) ;
COMPONENTS 3 ;
    - _092703_ AO21x1_ASAP7_75t_R + PLACED ( 246240 98280 ) N ;
    - _092704_ OAI21x1_ASAP7_75t_R + PLACED ( 247050 98010 ) FS ;
    - _092705_ INVx1_ASAP7_75t_R + PLACED ( 248130 98280 ) N ;
END COMPONENTS
NETS 3 ;
    - _007354_ ( _092704_ A1 ) ( _092703_ A1 ) + USE SIGNAL
      + ROUTED M2 ( 247293 98865 ) RECT ( 5 -9 23 9 )
      NEW M3 ( 247293 98433 ) ( * 98865 )
      NEW M2 ( 246321 98433 ) ( 247293 * )
      NEW M2 ( 245457 98397 ) ( 246321 * )
      NEW M1 ( 246321 98397 ) ( * 98433 )
      NEW M2 ( 247293 98865 ) VIA23
      NEW M2 ( 247293 98433 ) VIA23
      NEW M1 ( 246321 98433 ) VIA12
      NEW M1 ( 246321 98397 ) VIA12 ;
    - _007355_ ( _092705_ A ) ( _092704_ Y ) + USE SIGNAL
      + ROUTED M2 ( 248049 98667 ) ( 248841 * )
      NEW M1 TAPER ( 248049 98667 ) VIA12
      NEW M1 ( 248841 98667 ) VIA12 ;
    - VDD ( * VDD ) + USE POWER ;
END NETS
END DESIGN
