module hpe (cmd_ready,
    cmd_valid,
    core_clk,
    ring_clk,
    res_data);
 output cmd_ready;
 input cmd_valid;
 input core_clk;
 input ring_clk;
 output [1:0] res_data;

 DFFHQNx1_ASAP7_75t_R \u_cmd_in.ready_q$_DFF_P_  (.CLK(core_clk),
    .D(cmd_valid),
    .QN(cmd_ready));
 DFFHQNx1_ASAP7_75t_R \u_result_buf.res_data[0]$_DFF_P_  (.CLK(core_clk),
    .D(cmd_valid),
    .QN(res_data[0]));
 DFFHQNx1_ASAP7_75t_R \u_result_buf.res_data[1]$_DFF_P_  (.CLK(core_clk),
    .D(cmd_valid),
    .QN(res_data[1]));
endmodule
