VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 52 ;
    - spare_c00_nand2x1_1 NAND2x1_ASAP7_75t_L + FIRM ( 11080 10000 ) N ;
    - spare_c00_nand2x1_2 NAND2x1_ASAP7_75t_L + FIRM ( 11080 10000 ) N ;
    - spare_c00_nand2x1_3 NAND2x1_ASAP7_75t_L + FIRM ( 12160 10000 ) N ;
    - spare_c00_nand2x1_4 NAND2x1_ASAP7_75t_L + FIRM ( 13240 10000 ) N ;
    - spare_c00_nor2x1_1 NOR2x1_ASAP7_75t_L + FIRM ( 14320 10000 ) N ;
    - spare_c00_nor2x1_2 NOR2x1_ASAP7_75t_L + FIRM ( 15400 10000 ) N ;
    - spare_c00_nor2x1_3 NOR2x1_ASAP7_75t_L + FIRM ( 16480 10000 ) N ;
    - spare_c00_nor2x1_4 NOR2x1_ASAP7_75t_L + FIRM ( 17560 10000 ) N ;
    - spare_c00_invx1_1 INVx1_ASAP7_75t_L + FIRM ( 18640 10000 ) N ;
    - spare_c00_invx1_2 INVx1_ASAP7_75t_L + FIRM ( 19720 10000 ) N ;
    - spare_c00_invx1_3 INVx1_ASAP7_75t_L + FIRM ( 20800 10000 ) N ;
    - spare_c00_bufx2_1 BUFx2_ASAP7_75t_L + FIRM ( 21880 10000 ) N ;
    - spare_c00_bufx2_2 BUFx2_ASAP7_75t_L + FIRM ( 22960 10000 ) N ;
    - spare_c00_xor2x1_1 XOR2x1_ASAP7_75t_L + FIRM ( 24040 10000 ) N ;
    - spare_c00_xnor2x1_1 XNOR2x1_ASAP7_75t_L + FIRM ( 25120 10000 ) N ;
    - spare_c00_aoi22x1_1 AOI22x1_ASAP7_75t_L + FIRM ( 26200 10000 ) N ;
    - spare_c00_aoi22x1_2 AOI22x1_ASAP7_75t_L + FIRM ( 27280 10000 ) N ;
    - spare_c00_oai22x1_1 OAI22x1_ASAP7_75t_L + FIRM ( 28360 10000 ) N ;
    - spare_c00_ao22x1_1 AO22x1_ASAP7_75t_L + FIRM ( 29440 10000 ) N ;
    - spare_c00_ao22x1_2 AO22x1_ASAP7_75t_L + FIRM ( 30520 10000 ) N ;
    - spare_c00_dffhqnx1_1 DFFHQNx1_ASAP7_75t_L + FIRM ( 31600 10000 ) N ;
    - spare_c00_sdfhx1_1 SDFHx1_ASAP7_75t_L + FIRM ( 32680 10000 ) N ;
    - spare_c00_tiehix1_1 TIEHIx1_ASAP7_75t_L + FIRM ( 33760 10000 ) N ;
    - spare_c00_tielox1_1 TIELOx1_ASAP7_75t_L + FIRM ( 34840 10000 ) N ;
    - spare_c00_tie TIELOx1_ASAP7_75t_L + FIRM ( 35920 10000 ) N ;
    - spare_c01_nand2x1_1 NAND2x1_ASAP7_75t_L + FIRM ( 60000 10000 ) N ;
    - spare_c01_nand2x1_2 NAND2x1_ASAP7_75t_L + FIRM ( 61080 10000 ) N ;
    - spare_c01_nand2x1_3 NAND2x1_ASAP7_75t_L + FIRM ( 62160 10000 ) N ;
    - spare_c01_nand2x1_4 NAND2x1_ASAP7_75t_L + FIRM ( 63240 10000 ) N ;
    - spare_c01_nor2x1_1 NOR2x1_ASAP7_75t_L + FIRM ( 64320 10000 ) N ;
    - spare_c01_nor2x1_2 NOR2x1_ASAP7_75t_L + FIRM ( 65400 10000 ) N ;
    - spare_c01_nor2x1_3 NOR2x1_ASAP7_75t_L + FIRM ( 66480 10000 ) N ;
    - spare_c01_nor2x1_4 NOR2x1_ASAP7_75t_L + FIRM ( 67560 10000 ) N ;
    - spare_c01_invx1_1 INVx1_ASAP7_75t_L + FIRM ( 68640 10000 ) N ;
    - spare_c01_invx1_2 INVx1_ASAP7_75t_L + FIRM ( 69720 10000 ) N ;
    - spare_c01_invx1_3 INVx1_ASAP7_75t_L + FIRM ( 70800 10000 ) N ;
    - spare_c01_bufx2_1 BUFx2_ASAP7_75t_L + FIRM ( 71880 10000 ) N ;
    - spare_c01_bufx2_2 BUFx2_ASAP7_75t_L + FIRM ( 72960 10000 ) N ;
    - spare_c01_xnor2x1_1 XNOR2x1_ASAP7_75t_L + FIRM ( 74040 10000 ) N ;
    - spare_c01_aoi22x1_1 AOI22x1_ASAP7_75t_L + FIRM ( 75120 10000 ) N ;
    - spare_c01_aoi22x1_2 AOI22x1_ASAP7_75t_L + FIRM ( 76200 10000 ) N ;
    - spare_c01_oai22x1_1 OAI22x1_ASAP7_75t_L + FIRM ( 77280 10000 ) N ;
    - spare_c01_ao22x1_1 AO22x1_ASAP7_75t_L + FIRM ( 78360 10000 ) N ;
    - spare_c01_ao22x1_2 AO22x1_ASAP7_75t_L + FIRM ( 79440 10000 ) N ;
    - spare_c01_dffhqnx1_1 DFFHQNx1_ASAP7_75t_L + FIRM ( 80520 10000 ) N ;
    - spare_c01_sdfhx1_1 SDFHx1_ASAP7_75t_L + FIRM ( 81600 10000 ) N ;
    - spare_c01_tiehix1_1 TIEHIx1_ASAP7_75t_L + FIRM ( 82680 10000 ) N ;
    - spare_c01_tielox1_1 TIELOx1_ASAP7_75t_L + FIRM ( 83760 10000 ) N ;
    - spare_c01_tie TIELOx1_ASAP7_75t_L + FIRM ( 84840 10000 ) N ;
    - u_ctrl.state_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 150000 90000 ) N ;
    - u_heap.entry_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 12000 11000 ) N ;
    - logic_far NAND2x1_ASAP7_75t_R + PLACED ( 190000 95000 ) N ;
END COMPONENTS
NETS 3 ;
    - spare_c00_tie_net ( spare_c00_nand2x1_1 A ) ( spare_c00_nand2x1_1 B ) ( spare_c00_nand2x1_2 A ) ( spare_c00_nand2x1_2 B ) ( spare_c00_nand2x1_3 A ) ( spare_c00_nand2x1_3 B ) ( spare_c00_nand2x1_4 A ) ( spare_c00_nand2x1_4 B ) ( spare_c00_nor2x1_1 A ) ( spare_c00_nor2x1_1 B ) ( spare_c00_nor2x1_2 A ) ( spare_c00_nor2x1_2 B ) ( spare_c00_nor2x1_3 A ) ( spare_c00_nor2x1_3 B ) ( spare_c00_nor2x1_4 A ) ( spare_c00_nor2x1_4 B ) ( spare_c00_invx1_1 A ) ( spare_c00_invx1_2 A ) ( spare_c00_invx1_3 A ) ( spare_c00_bufx2_1 A ) ( spare_c00_bufx2_2 A ) ( spare_c00_xor2x1_1 A ) ( spare_c00_xor2x1_1 B ) ( spare_c00_xnor2x1_1 A ) ( spare_c00_xnor2x1_1 B ) ( spare_c00_aoi22x1_1 A1 ) ( spare_c00_aoi22x1_1 A2 ) ( spare_c00_aoi22x1_1 B1 ) ( spare_c00_aoi22x1_1 B2 ) ( spare_c00_aoi22x1_2 A1 ) ( spare_c00_aoi22x1_2 A2 ) ( spare_c00_aoi22x1_2 B1 ) ( spare_c00_aoi22x1_2 B2 ) ( spare_c00_oai22x1_1 A1 ) ( spare_c00_oai22x1_1 A2 ) ( spare_c00_oai22x1_1 B1 ) ( spare_c00_oai22x1_1 B2 ) ( spare_c00_ao22x1_1 A1 ) ( spare_c00_ao22x1_1 A2 ) ( spare_c00_ao22x1_1 B1 ) ( spare_c00_ao22x1_1 B2 ) ( spare_c00_ao22x1_2 A1 ) ( spare_c00_ao22x1_2 A2 ) ( spare_c00_ao22x1_2 B1 ) ( spare_c00_ao22x1_2 B2 ) ( spare_c00_dffhqnx1_1 D ) ( spare_c00_dffhqnx1_1 CLK ) ( spare_c00_sdfhx1_1 D ) ( spare_c00_sdfhx1_1 SE ) ( spare_c00_sdfhx1_1 SI ) ( spare_c00_sdfhx1_1 CLK ) ( spare_c00_tie L ) ;
    - spare_c01_tie_net ( spare_c01_nand2x1_1 A ) ( spare_c01_nand2x1_1 B ) ( spare_c01_nand2x1_2 A ) ( spare_c01_nand2x1_2 B ) ( spare_c01_nand2x1_3 A ) ( spare_c01_nand2x1_3 B ) ( spare_c01_nand2x1_4 A ) ( spare_c01_nand2x1_4 B ) ( spare_c01_nor2x1_1 A ) ( spare_c01_nor2x1_1 B ) ( spare_c01_nor2x1_2 A ) ( spare_c01_nor2x1_2 B ) ( spare_c01_nor2x1_3 A ) ( spare_c01_nor2x1_3 B ) ( spare_c01_nor2x1_4 A ) ( spare_c01_nor2x1_4 B ) ( spare_c01_invx1_1 A ) ( spare_c01_invx1_2 A ) ( spare_c01_invx1_3 A ) ( spare_c01_bufx2_1 A ) ( spare_c01_bufx2_2 A ) ( spare_c01_xnor2x1_1 A ) ( spare_c01_xnor2x1_1 B ) ( spare_c01_aoi22x1_1 A1 ) ( spare_c01_aoi22x1_1 A2 ) ( spare_c01_aoi22x1_1 B1 ) ( spare_c01_aoi22x1_1 B2 ) ( spare_c01_aoi22x1_2 A1 ) ( spare_c01_aoi22x1_2 A2 ) ( spare_c01_aoi22x1_2 B1 ) ( spare_c01_aoi22x1_2 B2 ) ( spare_c01_oai22x1_1 A1 ) ( spare_c01_oai22x1_1 A2 ) ( spare_c01_oai22x1_1 B1 ) ( spare_c01_oai22x1_1 B2 ) ( spare_c01_ao22x1_1 A1 ) ( spare_c01_ao22x1_1 A2 ) ( spare_c01_ao22x1_1 B1 ) ( spare_c01_ao22x1_1 B2 ) ( spare_c01_ao22x1_2 A1 ) ( spare_c01_ao22x1_2 A2 ) ( spare_c01_ao22x1_2 B1 ) ( spare_c01_ao22x1_2 B2 ) ( spare_c01_dffhqnx1_1 D ) ( spare_c01_dffhqnx1_1 CLK ) ( spare_c01_sdfhx1_1 D ) ( spare_c01_sdfhx1_1 SE ) ( spare_c01_sdfhx1_1 SI ) ( spare_c01_sdfhx1_1 CLK ) ( spare_c01_tie L ) ;
    - n1 ( spare_c01_nand2x1_1 Y ) ( u_ctrl.state_reg D ) ;
END NETS
END DESIGN
