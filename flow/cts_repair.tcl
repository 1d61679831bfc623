# Timing repair with the clock trees built
set flow_dir $::env(FLOW_DIR)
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
read_db $flow_dir/4_1_cts.odb
source $::env(SETRC_TCL)
set_wire_rc -clock -layer M7
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]

# The resizer appends a number to the root buffer's name
set trunk NULL
foreach inst [$block getInsts] {
  if {[string match clkroot_core_clk* [$inst getName]]} {
    set trunk [[$inst findITerm Y] getNet]
  }
}
if {$trunk eq "NULL"} {
  error "no root buffer of core_clk"
}
set report [open $flow_dir/4_2_cts_repair.rpt w]

# Constraints with the tree built
# The SDC places its port budgets at the registers' mean arrival, which exists
# only now.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# scan_en is free during repair, as at placement, so that the scan inputs' hold
# is repaired for the shift mode too.
unset_case_analysis [get_ports scan_en]
# Sign-off holds scan_en by case analysis in both modes, so its paths are timed
# in neither. Their setup at the functional period would cost buffers for
# nothing, so only their hold is repaired here.
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement

proc report_slack_summary {report title} {
  puts $report "\n$title"
  foreach corner {ss ff} {
    puts $report [format "%s setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
}
report_slack_summary $report "before repair"
report_clock_skew > $flow_dir/4_2_cts_skew.rpt

# Hold misses by kind of endpoint pin
set misses [dict create]
foreach path [find_timing_paths -path_delay min -group_path_count 30000 -endpoint_path_count 1 -slack_max 0] {
  set name [get_full_name [get_property $path endpoint]]
  set kind [expr {[string first / $name] < 0 ? "port" : [lindex [split $name /] end]}]
  dict incr misses $kind
}
puts $report "hold misses before repair by endpoint pin: $misses"

# Setup at SS, hold at FF
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose

# Nearly every scan input needs a delay cell once the clocks are propagated, so
# the hold repair may use the kit's HB delay cells, which the platform bars,
# and more buffers than the resizer's default share.
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 40 -verbose
set_dont_use [get_lib_cells HB*]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_slack_summary $report "after repair"
close $report

# Trunk rule
# Double width and spacing go on after repair, since the resizer stops on
# nets with a non-default rule (ODB-0445).
# Double spacing only. The deck forbids wires of an even multiple of the
# minimum width on M4 to M7 (M*.W.3), and a double-width trunk on M5 broke the
# rectangles-only rule at the via stacks.
create_ndr -name CLOCK_TRUNK -spacing {*2}
assign_ndr -ndr CLOCK_TRUNK -net [$trunk getName]

write_db $flow_dir/4_cts.odb
