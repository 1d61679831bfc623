# Clock insertion delay and skew at SS on the routed layout
set odb $::env(CHECK_ODB)
set out_dir $::env(CHECK_DIR)
set insertion_limit 350.0
set skew_limit 80.0
set_thread_count $::env(NUM_THREADS)

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_liberty $::env(MACRO_LIB)
read_db $odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Sign-off's parasitics at the slow corner
# The check reads the SPEF that the sign-off command extracted, so that both
# measure one network. Exactly one slow-corner file must be there.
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

# Insertion and skew
# Late arrivals at SS with the SDC's 5% derate, the core_clk port's driving
# cell included. Insertion is the latest arrival at any register and skew the
# latest minus the earliest. SRAM clock pins are listed apart.
set report [open $out_dir/clock_tree.rpt w]
set verdict PASS
set summary {}
foreach clock {core_clk csr_clk} {
  set pins {}
  set macro_pins {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock==1"] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[string match ICG* [$master getName]]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    if {[$master isBlock]} {
      lappend macro_pins [list [get_full_name $pin] $late]
    } else {
      lappend pins [list [get_full_name $pin] $late]
    }
  }
  if {![llength $pins]} {
    error "no $clock register clock pins"
  }
  set pins [lsort -real -index 1 $pins]
  set first [lindex $pins 0]
  set last [lindex $pins end]
  set insertion [lindex $last 1]
  set skew [expr {$insertion - [lindex $first 1]}]
  puts $report [format "%s: %d registers, insertion %.1f ps at %s, earliest %.1f ps at %s, skew %.1f ps" \
    $clock [llength $pins] $insertion [lindex $last 0] [lindex $first 1] [lindex $first 0] $skew]
  foreach entry [lrange $pins 0 4] {
    puts $report [format "  early %8.1f %s" [lindex $entry 1] [lindex $entry 0]]
  }
  foreach entry [lrange $pins end-4 end] {
    puts $report [format "  late  %8.1f %s" [lindex $entry 1] [lindex $entry 0]]
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $pins {lindex $entry 1}]] / [llength $pins]}]
  puts $report [format "  mean  %8.1f over the registers" $mean]
  foreach entry [lsort -real -index 1 $macro_pins] {
    puts $report [format "  SRAM  %8.1f %s (%+.1f ps from the register mean)" [lindex $entry 1] [lindex $entry 0] \
      [expr {[lindex $entry 1] - $mean}]]
  }
  if {$insertion > $insertion_limit || $skew > $skew_limit} {
    set verdict FAIL
  }
  lappend summary [format "%s insertion %.0f ps, skew %.0f ps" $clock $insertion $skew]
}
close $report

set line "clock_tree: $verdict [join $summary {; }] (limits $insertion_limit and $skew_limit ps, late arrivals at SS on sign-off's parasitics)"
set result [open $out_dir/clock_tree.txt w]
puts $result $line
close $result
puts $line
