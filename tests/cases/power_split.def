VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hpe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 80000 ) ;
COMPONENTS 12 ;
    - input1 BUFx2_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 2160 2430 ) FS ;
    - u_dispatch._100_ NAND2xp33_ASAP7_75t_R + PLACED ( 3240 2160 ) N ;
    - rebuffer1 BUFx2_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
    - u_dispatch.queue_valid\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 2160 ) N ;
    - u_dispatch.u_clock_gate.u_cell ICGx1_ASAP7_75t_R + PLACED ( 5400 2430 ) FS ;
    - clkbuf_0_core_clk BUFx4_ASAP7_75t_R + PLACED ( 8424 2160 ) N ;
    - u_key_batch.g_group\[0\].g_column\[0\].u_sram.u_macro.clk_buffer BUFx4_ASAP7_75t_R + PLACED ( 20000 2160 ) N ;
    - u_key_batch.g_group\[0\].g_column\[0\].u_sram.u_macro fakeram_256x64 + FIXED ( 20000 10000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 6480 2160 ) N ;
    - FILLER_0_2 DECAPx2_ASAP7_75t_R + PLACED ( 6480 2430 ) FS ;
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
NETS 11 ;
    - cmd_valid ( PIN cmd_valid ) ( input1 A ) + USE SIGNAL ;
    - net1 ( input1 Y ) ( hold1 A ) + USE SIGNAL ;
    - net2 ( hold1 Y ) ( u_dispatch._100_ A ) + USE SIGNAL ;
    - u_dispatch.queue_valid\[0\] ( u_dispatch.queue_valid\[0\]$_DFF_P_ QN ) ( u_dispatch._100_ B )
      ( u_dispatch.u_clock_gate.u_cell ENA ) + USE SIGNAL ;
    - u_dispatch._000_ ( u_dispatch._100_ Y ) ( rebuffer1 A ) + USE SIGNAL ;
    - net3 ( rebuffer1 Y ) ( u_dispatch.queue_valid\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( clkbuf_0_core_clk A ) + USE CLOCK ;
    - clknet_0_core_clk ( clkbuf_0_core_clk Y ) ( u_dispatch.u_clock_gate.u_cell CLK )
      ( u_key_batch.g_group\[0\].g_column\[0\].u_sram.u_macro.clk_buffer A ) + USE CLOCK ;
    - u_dispatch.gated_clk ( u_dispatch.u_clock_gate.u_cell GCLK ) ( u_dispatch.queue_valid\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
    - u_key_batch.g_group\[0\].g_column\[0\].u_sram.u_macro.clk_clock ( u_key_batch.g_group\[0\].g_column\[0\].u_sram.u_macro.clk_buffer Y )
      ( u_key_batch.g_group\[0\].g_column\[0\].u_sram.u_macro clk ) + USE CLOCK ;
    - ring_clk ( PIN ring_clk ) + USE CLOCK ;
END NETS
END DESIGN
