module hpe (core_clk, ring_clk, iso_en, test_mode, cmd_valid, res_data);
 input core_clk;
 input ring_clk;
 input iso_en;
 input test_mode;
 input cmd_valid;
 output [1:0] res_data;
 wire q0;
 wire hold_n;
 wire held;
 wire pass;

 DFFHQNx1_ASAP7_75t_R \u_result_buf.res_data[0]$_DFF_P_  (.CLK(core_clk),
    .D(cmd_valid),
    .QN(q0));
 DFFHQNx1_ASAP7_75t_R \u_result_buf.res_data[1]$_DFF_P_  (.CLK(core_clk),
    .D(cmd_valid),
    .QN(res_data[1]));
 DFFHQNx1_ASAP7_75t_R \u_ao/hold_ports$_DFF_P_  (.CLK(ring_clk),
    .D(iso_en),
    .QN(hold_n));
 NOR2xp33_ASAP7_75t_R \u_ao/_0001_  (.A(hold_n),
    .B(test_mode),
    .Y(held));
 NOR2xp33_ASAP7_75t_R \u_ao/_0002_  (.A(iso_en),
    .B(held),
    .Y(pass));
 AND2x2_ASAP7_75t_R \u_ao/u_clamp_res_data.g_bit[0].u_and  (.A(q0),
    .B(pass),
    .Y(res_data[0]));
endmodule
