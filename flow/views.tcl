set RESULTS_DIR $::env(RESULTS_DIR)
set VIEWS_DIR $RESULTS_DIR/views
set MODEL_SDC $RESULTS_DIR/views_model.sdc
set DESIGN $::env(DESIGN_NAME)
file mkdir $VIEWS_DIR

# Without VIEW_CORNER the session loads both corners, as the finish stage did, and writes the
# constraints and the abstract. Each timing model has a session of its own, because with both
# corners loaded the fast model would take the slow corner's delays.
if {![info exists ::env(VIEW_CORNER)] || $::env(VIEW_CORNER) eq ""} {
  source [file join [file dirname [info script]] setup.tcl]
  load_design $RESULTS_DIR/finish.odb
  foreach corner {slow fast} {
    read_spef -corner $corner $RESULTS_DIR/finish.spef
  }
  read_constraints_behind_tree

  # constraints as closed, each port budget on its reference register
  write_sdc $VIEWS_DIR/$DESIGN.sdc

  # The models are written without the port drivers, because a model counts the driver of
  # the clock port into every arc and the top brings its own drivers.
  set sdc [open $VIEWS_DIR/$DESIGN.sdc]
  set model [open $MODEL_SDC w]
  while {[gets $sdc line] >= 0} {
    if {![string match set_driving_cell* $line]} {
      puts $model $line
    }
  }
  close $sdc
  close $model

  # The keep-out stays open on its layers, so that the slice can place its sensor there. The
  # routing blockages that kept the block's own wires out are dropped in this session only.
  foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] in $KEEPOUT_LAYERS} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef $VIEWS_DIR/$DESIGN.lef

} else {
  source [file join [file dirname [info script]] settings.tcl]
  set_thread_count $::env(NUM_CORES)

  # libraries of the one corner
  set corner $::env(VIEW_CORNER)
  set corner_tags {slow SS fast FF}
  if {![dict exists $corner_tags $corner]} {
    error "VIEW_CORNER $corner: the flow has the corners [dict keys $corner_tags] only"
  }
  set tag [dict get $corner_tags $corner]
  set LIB_DIR $PLATFORM_DIR/lib/NLDM
  define_corners $corner
  foreach vt $VT_FLAVORS {
    foreach lib [list AO_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
        OA_${vt}VT_${tag}_nldm_211120.lib.gz SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
        SEQ_${vt}VT_${tag}_nldm_220123.lib] {
      read_liberty $LIB_DIR/asap7sc7p5t_$lib
    }
  }
  foreach macro $MACRO_MASTERS {
    read_liberty $LIB_DIR/$macro.lib
  }

  read_db $RESULTS_DIR/finish.odb
  read_spef $RESULTS_DIR/finish.spef
  read_sdc $MODEL_SDC
  write_timing_model -corner $corner -library_name ${DESIGN}_$corner -cell_name $DESIGN \
    $VIEWS_DIR/${DESIGN}_$corner.lib
}
