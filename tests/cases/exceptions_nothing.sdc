source constraints/hpe_func.sdc

# ring inputs end in the always-on ring stop, so this cut names no path
set_false_path -from [get_ports {ring_in[0]}] -to [get_ports {res_data[0]}]
