# a small kit buffer drives every input, and every port sees 10 fF
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# west and east banks
set bank_inputs [get_ports {bank*_req_ready bank*_rsp_valid bank*_rsp_tag* bank*_rsp_data*}]
set bank_outputs [get_ports {bank*_req_valid bank*_req_index* bank*_req_tag*}]
set_input_delay {*}$core_outside -max 408 $bank_inputs
set_input_delay {*}$core_outside -min 0 $bank_inputs
set_output_delay {*}$core_outside -max 296 $bank_outputs
set_output_delay {*}$core_outside -min 0 $bank_outputs

# mesh stop: commands and results
set mesh_inputs [get_ports {cmd_valid cmd_data* res_ready}]
set mesh_outputs [get_ports {cmd_ready res_valid res_data*}]
set_input_delay {*}$core_outside -max 333 $mesh_inputs
set_input_delay {*}$core_outside -min 0 $mesh_inputs
set_output_delay {*}$core_outside -max 333 $mesh_outputs
set_output_delay {*}$core_outside -min 0 $mesh_outputs

# register ring
set_input_delay {*}$ring_outside -max 1600 [get_ports ring_in*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in*]
set_output_delay {*}$ring_outside -max 1600 [get_ports ring_out*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out*]

# Scan pins sit on the south edge between the mesh stop and the ring pins, and
# take their neighbours' budgets in every mode: chains 0 to 15 shift on core_clk,
# 16 and 17 on ring_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

set_input_delay {*}$core_outside -max 333 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 333 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_outside -max 1600 [get_ports {scan_in[16] scan_in[17]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[16] scan_in[17]}]
set_output_delay {*}$ring_outside -max 1600 [get_ports {scan_out[16] scan_out[17]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[16] scan_out[17]}]
