module hpe (cmd_ready,
    cmd_valid,
    core_clk,
    iso_en,
    ring_clk,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 output cmd_ready;
 input cmd_valid;
 input core_clk;
 input iso_en;
 input ring_clk;
 input scan_en;
 input test_mode;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire _01_;
 wire _02_;
 wire _03_;
 wire _04_;
 wire _05_;
 wire _06_;
 wire _07_;
 wire _08_;
 wire _09_;
 wire _10_;
 wire _11_;
 wire \u_ao/port_pass ;
 wire \u_ao/_01_ ;
 wire \u_ao/_02_ ;
 wire \u_ao/_03_ ;
 wire spare_group_0_low;
 wire spare_group_1_low;
 wire spare_group_1_high;

 BUFx2_ASAP7_75t_R rebuffer1 (.A(scan_in[0]),
    .Y(_01_));
 SDFHx1_ASAP7_75t_R \u_cmd_in.beat_q[0]$_DFF_P_  (.CLK(core_clk),
    .QN(_02_),
    .D(cmd_valid),
    .SE(scan_en),
    .SI(_01_));
 ICGx1_ASAP7_75t_R \u_cmd_in.u_gate.u_icg  (.ENA(cmd_valid),
    .GCLK(_03_),
    .SE(test_mode),
    .CLK(core_clk));
 SDFHx1_ASAP7_75t_R \u_cmd_in.beat_q[1]$_DFF_P_  (.CLK(_03_),
    .QN(_04_),
    .D(_02_),
    .SE(scan_en),
    .SI(_02_));
 SDFHx1_ASAP7_75t_R \u_cmd_in.beat_q[2]$_DFF_P_  (.CLK(core_clk),
    .QN(_07_),
    .D(_02_),
    .SE(scan_en),
    .SI(_04_));
 SDFHx1_ASAP7_75t_R \u_packer.count_q[0]$_DFF_P_  (.CLK(core_clk),
    .QN(_08_),
    .D(cmd_valid),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \u_packer.count_q[1]$_DFF_P_  (.CLK(spare_group_0_low),
    .D(spare_group_0_low),
    .SE(spare_group_0_low),
    .SI(spare_group_0_low));
 SDFHx1_ASAP7_75t_R \u_packer.count_q[2]$_DFF_P_  (.CLK(core_clk),
    .QN(_09_),
    .D(_11_),
    .SE(scan_en),
    .SI(_11_));
 INVx1_ASAP7_75t_R \u_ao/u_pass_inv  (.A(iso_en),
    .Y(\u_ao/port_pass ));
 AND2x2_ASAP7_75t_R \u_ao/u_clamp_cmd_ready.g_bit[0].u_and  (.A(_07_),
    .B(\u_ao/port_pass ),
    .Y(cmd_ready));
 AND2x2_ASAP7_75t_R \u_ao/u_clamp_scan_out.g_bit[0].u_and  (.A(_07_),
    .B(\u_ao/port_pass ),
    .Y(_10_));
 BUFx2_ASAP7_75t_R output1 (.A(_10_),
    .Y(scan_out[0]));
 AND2x2_ASAP7_75t_R \u_ao/u_clamp_scan_out.g_bit[1].u_and  (.A(_09_),
    .B(\u_ao/port_pass ),
    .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_R \u_ao/scratch[0]$_DFF_P_  (.CLK(ring_clk),
    .QN(\u_ao/_01_ ),
    .D(cmd_valid),
    .SE(scan_en),
    .SI(scan_in[2]));
 INVx1_ASAP7_75t_R \u_ao/_16_  (.A(\u_ao/_01_ ),
    .Y(\u_ao/_02_ ));
 SDFHx1_ASAP7_75t_R \u_ao/scratch[1]$_DFF_P_  (.CLK(ring_clk),
    .QN(\u_ao/_03_ ),
    .D(\u_ao/_01_ ),
    .SE(scan_en),
    .SI(\u_ao/_02_ ));
 BUFx2_ASAP7_75t_R \u_ao.scan_out_buffer_2  (.A(\u_ao/_03_ ),
    .Y(scan_out[2]));
 TIELOx1_ASAP7_75t_R spare_group_0_tie_low (.L(spare_group_0_low));
 SDFHx1_ASAP7_75t_R spare_group_0_flop (.CLK(core_clk),
    .QN(_11_),
    .D(_08_),
    .SE(scan_en),
    .SI(_08_));
 BUFx2_ASAP7_75t_R spare_group_0_buffer (.A(spare_group_0_low));
 TIELOx1_ASAP7_75t_R spare_group_1_tie_low (.L(spare_group_1_low));
 TIEHIx1_ASAP7_75t_R spare_group_1_tie_high (.H(spare_group_1_high));
 SDFHx1_ASAP7_75t_R spare_group_1_flop (.CLK(spare_group_1_low),
    .D(spare_group_1_low),
    .SE(spare_group_1_high),
    .SI(spare_group_1_low));
endmodule
