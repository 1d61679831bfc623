# Global route with repair, antenna repair and detailed route of bpu
set flow_dir $::env(FLOW_DIR)
set step $::env(ROUTE_STEP)
set_thread_count $::env(NUM_THREADS)

# Design and corners
define_corners ss ff
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner ss $lib
}
read_liberty -corner ss $::env(MACRO_LIB)
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner ff $lib
}
read_liberty -corner ff $::env(MACRO_LIB)
if {$step eq "global"} {
  read_db $flow_dir/4_cts.odb
} else {
  read_db $flow_dir/5_1_grt.odb
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# scan_en free during repair, as at placement and after the tree
unset_case_analysis [get_ports scan_en]
# Sign-off holds scan_en by case analysis in both modes, so its paths are timed
# in neither. Their setup at the functional period would cost buffers for
# nothing, so only their hold is repaired here.
set_false_path -setup -from [get_ports scan_en]
source $::env(SETRC_TCL)
set_wire_rc -clock -layer M7
set_dont_use $::env(DONT_USE)

# Layers
# The clock layer range binds only nets that drive no register, so the trunk
# and the upper tree levels run on M6 and M7 and the leaves route as signals.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock M6-M7
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) 0.25

proc report_slack_summary {report title} {
  puts $report "\n$title"
  foreach corner {ss ff} {
    puts $report [format "%s setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
}

if {$step eq "global"} {
  set report [open $flow_dir/5_1_grt.rpt w]

  # Global route
  pin_access
  global_route -congestion_report_file $flow_dir/5_1_grt_congestion.rpt -verbose
  estimate_parasitics -global_routing
  report_slack_summary $report "global route"

  # Repair on routed estimates
  # Sign-off's extraction of the first full route read up to 77 ps worse setup
  # and 19% worse slew than these estimates, so repair here keeps margins.
  repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN) -verbose
  repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -repair_tns 100 -verbose
  unset_dont_use [get_lib_cells HB*]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 40 -verbose
  set_dont_use [get_lib_cells HB*]
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $flow_dir/5_1_grt_congestion_repair.rpt
  check_placement -verbose
  estimate_parasitics -global_routing
  report_slack_summary $report "after repair"

  # Antennas
  # The kit's technology LEF has no antenna rules and no diode cell, so this
  # finds nothing unless the rules change.
  set violations [check_antennas -report_file $flow_dir/5_1_grt_antenna.rpt]
  puts $report "\nantenna violations $violations"
  if {$violations > 0} {
    repair_antennas -iterations 5 -ratio_margin 30
    check_placement -verbose
  }
  close $report
  write_db $flow_dir/5_1_grt.odb
} else {
  set report [open $flow_dir/5_2_route.rpt w]

  # Detailed route
  # The router takes its layers from set_routing_layers, so no signal goes
  # above M7, where the grid's M8 and M9 mesh lies.
  # A marker report after every round shows where a slow route is stuck.
  detailed_route \
    -output_drc $flow_dir/5_2_route_drc.rpt -output_maze $flow_dir/5_2_route_maze.log \
    -drc_report_iter_step 1 -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1

  # Antennas after detailed route
  set round 0
  while {[check_antennas] > 0 && $round < 3} {
    repair_antennas -iterations 5 -ratio_margin 30
    detailed_route \
      -output_drc $flow_dir/5_2_route_drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
    incr round
  }
  set violations [check_antennas -report_file $flow_dir/5_2_route_antenna.rpt]
  puts $report "antenna violations $violations after $round repair rounds"
  puts $report "router violations [llength [split [string trim [read [open $flow_dir/5_2_route_drc.rpt]]] \n]] report lines"
  close $report
  write_db $flow_dir/5_2_route.odb
}
