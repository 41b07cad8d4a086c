VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hpe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 30000 ) ;
REGIONS 1 ;
    - PD_AO ( 1080 1080 ) ( 18920 4320 ) ;
END REGIONS
COMPONENTS 5 ;
    - clkbuf_0_core_clk BUFx12_ASAP7_75t_R + PLACED ( 9720 5400 ) N ;
    - u_bad_gate NAND2xp33_ASAP7_75t_R + PLACED ( 9720 10800 ) N ;
    - u_dispatch.queue_valid\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 5400 16200 ) N ;
    - clkbuf_0_ring_clk BUFx4_ASAP7_75t_R + PLACED ( 9720 2160 ) N ;
    - u_ao.ring_stop.data\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 2160 ) N ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10044 42 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 19 )
        + PLACED ( 10017 18 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 12000 20000 ) ( 15000 23000 ) ;
END BLOCKAGES
NETS 5 ;
    - core_clk ( PIN core_clk ) ( clkbuf_0_core_clk A ) + USE CLOCK ;
    - clknet_0_core_clk ( clkbuf_0_core_clk Y ) ( u_bad_gate A ) + USE CLOCK ;
    - gated_core_clk ( u_bad_gate Y ) ( u_dispatch.queue_valid\[0\]$_SDFF_PP0_ CLK ) + USE CLOCK ;
    - ring_clk ( PIN ring_clk ) ( clkbuf_0_ring_clk A ) + USE CLOCK ;
    - clknet_0_ring_clk ( clkbuf_0_ring_clk Y ) ( u_ao.ring_stop.data\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
END NETS
END DESIGN
