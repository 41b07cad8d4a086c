source [file join [file dirname [info script]] settings.tcl]
read_lef $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef
foreach vt $VT_FLAVORS {
  read_lef $PLATFORM_DIR/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $MACRO_MASTERS {
  read_lef $PLATFORM_DIR/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# supply wires hide the cells, so only their outline stays
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Blockages/*" visible true
gui::fit
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set width 900
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  $::env(PICTURE_FILE)
exit
