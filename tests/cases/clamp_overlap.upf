create_power_domain PD_SW
create_power_domain PD_AO -elements {u_ao}

# both strategies cover every output of PD_SW
set_isolation iso_ports -domain PD_SW -applies_to outputs -clamp_value 0 \
  -isolation_signal u_ao/port_pass -isolation_sense low -location fanout
use_interface_cell clamp_ports -domain PD_SW -strategy iso_ports \
  -lib_cells AND2x2_ASAP7_75t_R

set_isolation iso_internal -domain PD_SW -applies_to outputs -clamp_value 0 \
  -isolation_signal u_ao/internal_pass -isolation_sense low -location fanout
use_interface_cell clamp_internal -domain PD_SW -strategy iso_internal \
  -lib_cells AND2x2_ASAP7_75t_R
