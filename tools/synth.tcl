lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set platform $env(FLOW_HOME)/platforms/asap7

set_thread_count 4

# slow corner in three thresholds, with the macros last because the first library sets the units
foreach vt {RVT LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeregfile_64x64 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# wires as the layout will see them
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach cells {R L SL} {
  read_lef -library $platform/lef/asap7sc7p5t_28_${cells}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_64x64 fakeram7_64x256} {
  read_lef -library $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# DFFHQx4 has no scan twin, so scan insertion could not replace it. Scan
# flops are left to scan insertion.
set_dont_use {DFFHQx4_ASAP7_75t_* SDF*_ASAP7_75t_*}

# registers pair by name with the RTL, holding its value, for the equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The always-on unit keeps its ports, so no logic crosses the domain boundary
# and the power intent can name it.
set_keep_hierarchy -in_place hpe_ao

# the lane queues of the dispatch switch are one flop array of 5,824 bits
set_memory_limit 8192

read_rtl -top hpe {*}$rtl_files
link_design hpe

# clamp gates and clock gates stay as the RTL places them
set_dont_touch [get_cells {u_ao/*.u_and *.u_icg u_ao/*.u_icg}]

# both cells of each metal revision bit stay, the unread one too
set_dont_touch [get_cells {u_ao/u_metal_revision_*.u_tie_*}]

read_sdc -read_dir /opt/signoff $sdc_file

# Port budgets count from the mean clock arrival at the registers, so the ports
# are timed against ideal clocks here rather than against an estimated tree.
set_clock_latency 0 [all_clocks]

file mkdir $out_dir
synthesize -effort high -stages $out_dir/stages

report_results
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate > $out_dir/estimate.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist $out_dir/hpe.v
