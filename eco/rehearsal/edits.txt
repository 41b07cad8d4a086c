# metal revision bit 0 from 0 to 1: the read mux takes it from the tie-high cell
disconnect u_ao/_4277_ A u_ao/_1717_
connect u_ao/_4277_ A u_ao/_1531_

# The OR2 gate _106532_ is rebuilt as a NOR2 and an inverter of spare_sw_15, its nearest
# group. The old gate stays in place with its inputs on the group's tie-low net.
net eco_rehearsal_or2_n
disconnect spare_sw_15_nor2_0 A spare_sw_15_tie_low
disconnect spare_sw_15_nor2_0 B spare_sw_15_tie_low
disconnect spare_sw_15_inv2_0 A spare_sw_15_tie_low
disconnect _106532_ A _034380_
disconnect _106532_ B _033489_
disconnect _106532_ Y _047291_
connect spare_sw_15_nor2_0 A _034380_
connect spare_sw_15_nor2_0 B _033489_
connect spare_sw_15_nor2_0 Y eco_rehearsal_or2_n
connect spare_sw_15_inv2_0 A eco_rehearsal_or2_n
connect spare_sw_15_inv2_0 Y _047291_
connect _106532_ A spare_sw_15_tie_low
connect _106532_ B spare_sw_15_tie_low

# Register hashed_key[10] of hash lane 1 moves onto the scan flop spare_sw_47_sdfh_0 of its
# nearest group. The spare takes the register's data, scan input (its chain predecessor's
# output), scan enable and output net (the successor's scan input and the logic), so the
# chain keeps its length and order, and its clock from clknet_leaf_266_core_clk, the leaf
# of the ungated core_clk tree nearest to it. The retired register is tied from the group.
disconnect spare_sw_47_sdfh_0 CLK spare_sw_47_tie_low
disconnect spare_sw_47_sdfh_0 D spare_sw_47_tie_low
disconnect spare_sw_47_sdfh_0 SE spare_sw_47_tie_low
disconnect spare_sw_47_sdfh_0 SI spare_sw_47_tie_low
disconnect g_hash_lane[1].u_hash_lane.hashed_key[10]$_DFFE_PP_ CLK clknet_leaf_266_core_clk
disconnect g_hash_lane[1].u_hash_lane.hashed_key[10]$_DFFE_PP_ D _050615_
disconnect g_hash_lane[1].u_hash_lane.hashed_key[10]$_DFFE_PP_ SE net1267
disconnect g_hash_lane[1].u_hash_lane.hashed_key[10]$_DFFE_PP_ SI _017258_
disconnect g_hash_lane[1].u_hash_lane.hashed_key[10]$_DFFE_PP_ QN _015573_
connect spare_sw_47_sdfh_0 CLK clknet_leaf_266_core_clk
connect spare_sw_47_sdfh_0 D _050615_
connect spare_sw_47_sdfh_0 SE net1267
connect spare_sw_47_sdfh_0 SI _017258_
connect spare_sw_47_sdfh_0 QN _015573_
connect g_hash_lane[1].u_hash_lane.hashed_key[10]$_DFFE_PP_ CLK spare_sw_47_tie_low
connect g_hash_lane[1].u_hash_lane.hashed_key[10]$_DFFE_PP_ D spare_sw_47_tie_low
connect g_hash_lane[1].u_hash_lane.hashed_key[10]$_DFFE_PP_ SE spare_sw_47_tie_low
connect g_hash_lane[1].u_hash_lane.hashed_key[10]$_DFFE_PP_ SI spare_sw_47_tie_low
