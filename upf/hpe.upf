# power domains
create_power_domain PD_SW
create_power_domain PD_AO -elements {u_ao}

# OpenROAD's own reader has no supply commands, so this part is skipped there
# and the grid script names the rails.
if {[llength [info commands create_supply_net]]} {
  # supply ports and nets
  create_supply_port VDD_SW
  create_supply_port VDD_AO
  create_supply_port VSS
  create_supply_net VDD_SW
  create_supply_net VDD_AO
  create_supply_net VSS
  connect_supply_net VDD_SW -ports VDD_SW
  connect_supply_net VDD_AO -ports VDD_AO
  connect_supply_net VSS -ports VSS

  # domain supplies, with the ground shared
  set_domain_supply_net PD_SW -primary_power_net VDD_SW -primary_ground_net VSS
  set_domain_supply_net PD_AO -primary_power_net VDD_AO -primary_ground_net VSS
}

# The package regulator switches VDD_SW, so PD_SW has no power switch.

# The clamps stand in the RTL as kit AND gates in u_ao on VDD_AO
# (u_ao/u_clamp_*/g_bit[*]/u_and). Each passes one signal that leaves PD_SW while
# its control is high and forces 0 otherwise. The port clamps follow port_pass and
# the clamps into the always-on logic follow internal_pass. Both controls fall with
# iso_en or with the sequencer's hold.
set_isolation iso_ports -domain PD_SW -applies_to outputs -clamp_value 0 \
  -isolation_signal u_ao/port_pass -isolation_sense low -location fanout
use_interface_cell clamp_ports -domain PD_SW -strategy iso_ports \
  -lib_cells AND2x2_ASAP7_75t_R

set_isolation iso_internal -domain PD_SW -applies_to outputs -clamp_value 0 \
  -isolation_signal u_ao/internal_pass -isolation_sense low -location fanout
use_interface_cell clamp_internal -domain PD_SW -strategy iso_internal \
  -lib_cells AND2x2_ASAP7_75t_R
