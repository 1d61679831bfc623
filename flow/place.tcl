# Placement and timing repair at SS (setup) and FF (hold)
source flow/common.tcl

read_db $flow_dir/3_2_gpl.odb

# Spare gates, placed before repair so that legalization makes room for them
source flow/spares.tcl

read_corners {slow fast}
read_constraints $::env(FUNC_SDC)
set_parasitics_estimate

# scan_en is left free during repair rather than held at its functional 0. Its net
# then gets a port buffer and a buffer tree, and the scan paths' hold is repaired.
# Sign-off holds scan_en by case analysis in both modes (0 in func, 1 in shift),
# so its paths are timed in neither, and their setup is not repaired here. The reports
# at the end hold it at 0 again, as the functional mode does.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement

set stages {}
proc report_stage {label} {
  global stages
  set figures {}
  foreach check {max min} {
    lappend figures [sta::time_sta_ui [sta::worst_slack_cmd $check]] \
      [sta::time_sta_ui [sta::total_negative_slack_cmd $check]]
  }
  lappend stages $label $figures
  puts [format "== %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $label {*}$figures]
}

report_stage "after global placement"

# Ports and electrical repair
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
repair_design -slew_margin $::env(PLACE_SLEW_MARGIN) -cap_margin $::env(PLACE_CAP_MARGIN)
detailed_placement
check_placement
estimate_parasitics -placement
report_stage "after repair_design and legalization"

# Timing repair
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
detailed_placement
estimate_parasitics -placement
# Hold from the input ports waits for the tree. Before it, their paths are
# timed against an ideal clock, and a delay cell put in then stays after the
# tree clocks the register early: release 1.2's redirect select registers sit
# 40 ps ahead of the mean arrival at SS, and two such cells cost them 58 ps of
# setup at 937.5 ps.
set data_inputs [get_ports -quiet {req_* redir_* ret_* csr_req csr_write csr_addr* csr_wdata* scan_in* scan_en}]
set_false_path -hold -from $data_inputs
repair_timing -hold -hold_margin $::env(PLACE_HOLD_MARGIN)
unset_path_exceptions -hold -from $data_inputs
detailed_placement
optimize_mirroring
check_placement
check_macros
connect_supplies
check_supplies
estimate_parasitics -placement
report_stage "after repair_timing"

write_db $flow_dir/3_3_place.odb

set_case_analysis 0 [get_ports scan_en]

source flow/place_report.tcl
