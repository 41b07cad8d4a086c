VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hpe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 4 ;
    - input1 HB2xp67_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 2160 2430 ) FS ;
    - u_dispatch.queue_valid\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 2160 ) N ;
    - u_dispatch.queue_valid\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 2430 ) FS ;
END COMPONENTS
PINS 3 ;
    - cmd_valid + NET cmd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 19 )
        + PLACED ( 1998 18 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 8424 42 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 8616 42 ) N ;
END PINS
NETS 5 ;
    - cmd_valid ( PIN cmd_valid ) ( input1 A ) ( hold1 A ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( u_dispatch.queue_valid\[0\]$_DFF_P_ CLK ) ( u_dispatch.queue_valid\[1\]$_DFF_P_ CLK ) + USE CLOCK ;
    - ring_clk ( PIN ring_clk ) + USE CLOCK ;
    - _000001_ ( input1 Y ) ( u_dispatch.queue_valid\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - _000002_ ( hold1 Y ) ( u_dispatch.queue_valid\[1\]$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
