# Setup slack of the history loop at SS on the routed layout
set limit 53.0
set_thread_count $::env(NUM_THREADS)

# The loop starts at the sum registers and at the history unit's own
# registers of the stage 5 signs, and ends at its index and history registers.
set sources {u_sum_tree.sums* u_history.has_first* u_history.has_second* u_history.first_nonnegative*
  u_history.second_nonnegative* u_history.path_first* u_history.path_second*}
set sinks {u_history.global_index* u_history.global_history* u_history.path_history* u_history.snapshot*}

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_liberty $::env(MACRO_LIB)
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Sign-off's parasitics at the slow corner, as in the clock tree check. An
# extraction of the check's own read release 1.2's loop 175 ps kinder
# (487.3 ps against 312.7 ps at 1066.6 ps).
set spef_files [glob -nocomplain -directory $::env(CHECK_SPEF_DIR) *.spef]
set slow_spef {}
foreach file $spef_files {
  if {[regexp -nocase {ss|slow} [file tail $file]]} {
    lappend slow_spef $file
  }
}
if {[llength $slow_spef] != 1} {
  error "expected one slow-corner SPEF in $::env(CHECK_SPEF_DIR), found: $spef_files"
}
read_spef [lindex $slow_spef 0]

set from [get_cells $sources]
set to [get_cells $sinks]
set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1000 -endpoint_path_count 1]
if {![llength $paths]} {
  error "no timing path from the loop's sources to its sinks"
}
set worst [get_property [lindex $paths 0] slack]
foreach path $paths {
  set worst [expr {min($worst, [get_property $path slack])}]
}
report_checks -from $from -to $to -path_delay max -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $::env(CHECK_DIR)/history_loop.rpt

# The restore path, reported beside the loop without a limit of its own:
# from the redirect registers through the checkpoint selection into the history
set restore_from [get_cells {u_history.redirect_select* u_history.redirect_tag* u_history.redirect_act*
  u_history.redirect_pos* u_history.redirect_taken*}]
set restore_paths [find_timing_paths -from $restore_from -to [get_cells u_history.*] -path_delay max \
  -group_path_count 1 -endpoint_path_count 1]
if {![llength $restore_paths]} {
  error "no timing path from the redirect registers into the history unit"
}
set restore [get_property [lindex $restore_paths 0] slack]
report_checks -from $restore_from -to [get_cells u_history.*] -path_delay max -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $::env(CHECK_DIR)/history_restore.rpt

set verdict [expr {$worst >= $limit ? "PASS" : "FAIL"}]
set line [format "history_loop: %s worst setup slack %.1f ps over %d endpoints at SS (limit %.0f ps), %d sources, %d sinks; restore path %.1f ps" \
  $verdict $worst [llength $paths] $limit [llength $from] [llength $to] $restore]
set result [open $::env(CHECK_DIR)/history_loop.txt w]
puts $result $line
close $result
puts $line
