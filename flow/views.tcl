# Hand-off views of bpu: abstract, netlist, parasitics and constraints, one more SDC, or one corner's Liberty
set flow_dir $::env(FLOW_DIR)
set views_dir $::env(VIEWS_DIR)
set top $::env(DESIGN_TOP)
set step $::env(VIEW_STEP)
set_thread_count $::env(NUM_THREADS)

if {$step eq "abstract"} {
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
  read_liberty $::env(MACRO_LIB)
  read_db $flow_dir/$::env(VIEW_SOURCE).odb
  set ::clock_tree_built 1
  read_sdc $::env(FUNC_SDC)

  # Abstract and netlist
  write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
  # Copies keep their source's time, which would leave the views older than
  # the database that they come from and make every later target rebuild
  # them; each copy is stamped with the time it was made.
  file copy -force $flow_dir/$::env(VIEW_SOURCE).v $views_dir/$top.v
  file mtime $views_dir/$top.v [clock seconds]

  # Constraints
  # The hand-off SDC is the functional mode as timed here, flattened to plain
  # commands. The Liberty sessions read a copy without the clock ports' driving
  # cell, which the timing model would otherwise add to every arc.
  write_sdc -no_timestamp $views_dir/$top.sdc
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set full [open $views_dir/$top.sdc]
  set model [open $views_dir/${top}_model.sdc w]
  foreach line [split [read $full] \n] {
    if {[regexp {^set_driving_cell .*\[get_ports \{(\S+)\}\]$} $line -> port] && $port in $clock_ports} {
      continue
    }
    puts $model $line
  }
  close $full
  close $model

  # Parasitics
  # The kit has one set of extraction rules, so both corners get the same
  # network.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $views_dir/${top}_ss.spef
  file copy -force $views_dir/${top}_ss.spef $views_dir/${top}_ff.spef
  file mtime $views_dir/${top}_ff.spef [clock seconds]

  # GDS
  file copy -force $flow_dir/$::env(VIEW_SOURCE).gds $views_dir/$top.gds
  file mtime $views_dir/$top.gds [clock seconds]

  # Shift mode constraints
  # OpenSTA has no command that drops the functional constraints, so a second
  # session on the same database reads the shift SDC.
  exec env VIEW_STEP=shift [info nameofexecutable] -no_init -no_splash -exit \
    -threads $::env(NUM_THREADS) [info script] >@ stdout 2>@ stderr
} elseif {$step in {shift 1066}} {
  # Shift mode, or the functional mode of the 1066.6 ps grade
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
  read_liberty $::env(MACRO_LIB)
  read_db $flow_dir/$::env(VIEW_SOURCE).odb
  set ::clock_tree_built 1
  read_sdc [expr {$step eq "shift" ? $::env(SHIFT_SDC) : $::env(FUNC_SDC_1066)}]
  write_sdc -no_timestamp $views_dir/${top}_$step.sdc
} else {
  # One corner per session
  # With both corners loaded, the fast model would take the slow
  # clock-to-output times.
  set libs [expr {$step eq "ss" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
  foreach lib $libs {
    read_liberty $lib
  }
  read_liberty $::env(MACRO_LIB)
  read_db $flow_dir/$::env(VIEW_SOURCE).odb
  read_sdc $views_dir/${top}_model.sdc
  read_spef $views_dir/${top}_$step.spef
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${top}_$step -cell_name $top $views_dir/${top}_$step.lib
}
