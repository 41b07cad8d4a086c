VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hpe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 3 ;
    - u_dispatch.queue_valid\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - _000010_ INVx1_ASAP7_75t_R + PLACED ( 5400 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 2160 2430 ) FS ;
END COMPONENTS
NETS 2 ;
    - _000001_ ( _000010_ Y ) ( hold1 A ) ;
    - _000002_ ( hold1 Y ) ( u_dispatch.queue_valid\[0\]$_SDFF_PP0_ D ) ;
END NETS
END DESIGN
