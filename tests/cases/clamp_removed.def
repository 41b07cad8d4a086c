VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hpe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
REGIONS 1 ;
    - PD_AO ( 0 0 ) ( 20000 5000 ) ;
END REGIONS
GROUPS 1 ;
    - PD_AO u_ao/hold_ports$_DFF_P_ u_ao/_0001_ u_ao/_0002_
         u_ao/u_clamp_res_data.g_bit\[0\].u_and + REGION PD_AO ;
END GROUPS
END DESIGN
