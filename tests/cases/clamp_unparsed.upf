create_power_domain PD_SW
create_power_domain PD_AO -elements {u_ao}

# a pair with a third name
set_isolation iso_ports -domain PD_SW -applies_to outputs -clamp_value 0 \
  -isolation_signal u_ao/port_pass -isolation_sense low -location fanout \
  -elements {u_ao/sw_cmd_ready} \
  -instance {
    {u_ao/u_clamp_cmd_ready/g_bit[0]/u_and u_ao/sw_cmd_ready u_ao/cmd_ready}
  }
