# Failing endpoints by class, one corner a session
# CLASS_ODB is the database, CLASS_SPEF its parasitics for CLASS_CORNER (SS or
# FF), CLASS_SDC the functional constraints; the table goes to CLASS_OUT.
set_thread_count $::env(NUM_THREADS)
set corner $::env(CLASS_CORNER)

if {$corner eq "SS"} {
  set libs $::env(SLOW_LIBS)
  set side max
} else {
  set libs $::env(FAST_LIBS)
  set side min
}
foreach lib $libs {
  read_liberty $lib
}
read_liberty $::env(MACRO_LIB)
read_db $::env(CLASS_ODB)
read_spef $::env(CLASS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLASS_SDC)
set_propagated_clock [all_clocks]

# Classes, first match wins
# The restore path starts at the redirect select and tag registers and ends in
# the history, snapshot and tag registers behind the checkpoint selection. The
# loop starts at the sum signs (flow/checks/history_loop.tcl).
set restore_from {u_history.redirect_select* u_history.redirect_tag* u_history.redirect_act* u_history.redirect_pos*
  u_history.redirect_taken*}
set loop_from {u_sum_tree.sums* u_history.has_first* u_history.has_second* u_history.first_nonnegative*
  u_history.second_nonnegative* u_history.path_first* u_history.path_second*}
set loop_to {u_history.global_index* u_history.global_history* u_history.path_history* u_history.snapshot*}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc owner {pin} {
  set name [get_full_name $pin]
  set cut [string last / $name]
  if {$cut < 0} {
    return $name
  }
  return [string range $name 0 [expr {$cut - 1}]]
}

proc classify {start end} {
  global restore_from loop_from loop_to
  set port_groups {req_ req pred_ pred redir_ redir ret_ ret csr_ csr scan_ scan}
  foreach {prefix group} $port_groups {
    if {[string match ${prefix}* $start]} {
      return "in:$group"
    }
    if {[string match ${prefix}* $end]} {
      return "out:$group"
    }
  }
  if {[string match *u_bank* $start] && [string match *ram* $start] || [string match *u_local_history.u_ram* $start]} {
    return "sram_out"
  }
  if {[string match *u_bank* $end] && [string match *ram* $end] || [string match *u_local_history.u_ram* $end]} {
    return "sram_in"
  }
  if {[matches $start $restore_from] && [string match u_history.* $end]} {
    return "restore"
  }
  if {[matches $start $loop_from] && [matches $end $loop_to]} {
    return "loop"
  }
  if {[string match u_sum_tree.* $end] || [string match *u_pair* $end]} {
    return "trees"
  }
  if {[string match u_trainer.* $end] || [string match u_retire.* $end] || [string match u_trainer.* $start]} {
    return "training"
  }
  if {[string match u_history.* $end]} {
    return "history_other"
  }
  if {[string match u_front.* $end]} {
    return "front"
  }
  if {[string match u_csr.* $end]} {
    return "csr"
  }
  return "other"
}

set paths [find_timing_paths -path_delay $side -group_path_count 200000 -endpoint_path_count 1 -slack_max 0.0]
puts "[llength $paths] failing endpoints"
array set count {}
array set worst {}
array set example {}
foreach path $paths {
  set slack [get_property $path slack]
  set start [owner [get_property $path startpoint]]
  set end [owner [get_property $path endpoint]]
  set class [classify $start $end]
  if {![info exists count($class)]} {
    set count($class) 0
    set worst($class) $slack
    set example($class) "$start -> $end"
  }
  incr count($class)
  if {$slack < $worst($class)} {
    set worst($class) $slack
    set example($class) "$start -> $end"
  }
}

# Worst slack of the loop and the restore path, failing or not. The full
# reports give the stages of each path.
proc worst_of {report} {
  set file [open $report]
  set text [read $file]
  close $file
  if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
    return "none found"
  }
  regexp {Startpoint: (\S+)} $text -> start
  regexp {Endpoint: (\S+)} $text -> end
  return [format "%.1f ps, %s -> %s" $slack $start $end]
}
set fields {-format full_clock_expanded -fields {fanout capacitance slew} -digits 1}
report_checks -path_delay $side -from [get_cells $restore_from] -to [get_cells u_history.*] {*}$fields \
  > $::env(CLASS_OUT).restore
report_checks -path_delay $side -from [get_cells $loop_from] -to [get_cells $loop_to] {*}$fields \
  > $::env(CLASS_OUT).loop
report_checks -path_delay $side -from [get_ports redir_*] {*}$fields > $::env(CLASS_OUT).redirect
report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -digits 1 > $::env(CLASS_OUT).worst

set out [open $::env(CLASS_OUT) w]
puts $out [format "%s %s slack, failing endpoints by class" $corner [expr {$side eq "max" ? "setup" : "hold"}]]
puts $out [format "%-14s %8s %10s  %s" class endpoints worst_ps "worst path"]
foreach class [lsort [array names count]] {
  puts $out [format "%-14s %8d %10.1f  %s" $class $count($class) $worst($class) $example($class)]
}
puts $out [format "%-14s %8d" total [llength $paths]]
foreach name {restore loop redirect} {
  puts $out "worst $name path: [worst_of $::env(CLASS_OUT).$name]"
}
close $out

