# spare_sw_47_sdfh_0 takes the place of the register left behind
set RETIRED_REGISTERS {g_hash_lane[1].u_hash_lane.hashed_key[10]$_DFFE_PP_}
set SPARES_IN_USE {spare_sw_47_sdfh_0}
