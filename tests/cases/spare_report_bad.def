VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hpe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
REGIONS 1 ;
    - PD_AO ( 0 0 ) ( 60000 5400 ) + TYPE FENCE ;
END REGIONS
COMPONENTS 18 ;
    - spare_ao_00_sdfh_0 SDFHx1_ASAP7_75t_R + FIXED ( 2160 2160 ) N ;
    - spare_ao_00_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 3510 2160 ) N ;
    - spare_ao_00_inv2_0 INVx2_ASAP7_75t_R + FIXED ( 3834 2160 ) N ;
    - spare_ao_00_tiehi TIEHIx1_ASAP7_75t_R + FIXED ( 4050 2160 ) N ;
    - spare_ao_00_tielo TIELOx1_ASAP7_75t_R + FIXED ( 4212 2160 ) N ;
    - spare_sw_00_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 2160 20160 ) N ;
    - spare_sw_00_inv2_0 INVx2_ASAP7_75t_R + FIXED ( 2484 20160 ) N ;
    - spare_sw_00_tiehi TIEHIx1_ASAP7_75t_R + FIXED ( 2700 20160 ) N ;
    - spare_sw_00_tielo TIELOx1_ASAP7_75t_R + FIXED ( 2862 20160 ) N ;
    - spare_sw_01_sdfh_0 SDFHx1_ASAP7_75t_R + FIXED ( 40068 30240 ) N ;
    - spare_sw_01_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 41418 30240 ) N ;
    - spare_sw_01_inv2_0 INVx2_ASAP7_75t_R + FIXED ( 41742 30240 ) N ;
    - spare_sw_01_tiehi TIEHIx1_ASAP7_75t_R + FIXED ( 41958 30240 ) N ;
    - spare_sw_01_tielo TIELOx1_ASAP7_75t_R + FIXED ( 42120 30240 ) N ;
    - u_core_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 10044 20160 ) N ;
    - u_core_1 NAND2x1_ASAP7_75t_R + PLACED ( 12042 24840 ) N ;
    - u_ao.u_far INVx2_ASAP7_75t_R + PLACED ( 55080 2160 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 30024 2160 ) N ;
END COMPONENTS
NETS 7 ;
    - spare_ao_00_tie_high ( spare_ao_00_tiehi H ) ( spare_ao_00_nand2_0 A ) ( spare_ao_00_nand2_0 B )
      ( spare_sw_00_nand2_0 B ) + USE SIGNAL ;
    - spare_ao_00_tie_low ( spare_ao_00_tielo L ) ( spare_ao_00_inv2_0 A ) ( spare_ao_00_sdfh_0 D )
      ( spare_ao_00_sdfh_0 SI ) ( spare_ao_00_sdfh_0 SE ) ( spare_ao_00_sdfh_0 CLK ) + USE SIGNAL ;
    - spare_sw_00_tie_high ( spare_sw_00_tiehi H ) ( spare_sw_00_nand2_0 A ) + USE SIGNAL ;
    - spare_sw_00_tie_low ( spare_sw_00_tielo L ) ( spare_sw_00_inv2_0 A ) + USE SIGNAL ;
    - spare_sw_01_tie_high ( spare_sw_01_tiehi H ) ( spare_sw_01_nand2_0 A ) ( spare_sw_01_nand2_0 B ) + USE SIGNAL ;
    - spare_sw_01_tie_low ( spare_sw_01_tielo L ) ( spare_sw_01_sdfh_0 D ) ( spare_sw_01_sdfh_0 SI )
      ( spare_sw_01_sdfh_0 SE ) ( spare_sw_01_sdfh_0 CLK ) + USE SIGNAL ;
    - u_core_0_q ( u_core_0 QN ) ( u_core_1 A ) + USE SIGNAL ;
END NETS
END DESIGN
