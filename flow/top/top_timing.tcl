# Port timing of bpu in the placed test top: setup at SS, hold at FF, then the table
set top_dir $::env(TOP_DIR)
set step $::env(TOP_STEP)
set groups {req pred redir ret csr scan}

# Core period of the grade, read by bpu_top.sdc
# The result files carry its whole picoseconds (top_timing_937.txt).
set top_period [expr {[info exists ::env(TOP_PERIOD)] ? $::env(TOP_PERIOD) : 937.5}]
set results $top_dir/top_timing_[expr {int($top_period)}]

if {$step in {ss ff}} {
  # One corner per session
  # With both corners loaded, the block's fast model would take the slow
  # clock-to-output times.
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  set libs [expr {$step eq "ss" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
  foreach lib $libs {
    read_liberty $lib
  }
  read_liberty $::env(VIEWS_DIR)/bpu_$step.lib
  read_db $top_dir/bpu_top.odb
  read_sdc flow/top/bpu_top.sdc
  source $::env(SETRC_TCL)
  estimate_parasitics -placement

  # Worst path through each pin of the block
  # Pins without an arc in the model (unused inputs, constant outputs and
  # scan_en under case analysis) are listed and counted, not timed.
  set check [expr {$step eq "ss" ? "max" : "min"}]
  set paths [open ${results}_${step}_paths.txt w]
  set summary [open ${results}_$step.txt w]
  foreach group $groups {
    set pins {}
    foreach pin [get_pins u_bpu/${group}_*] {
      if {![regexp {_(clk|rst_n)$} [get_full_name $pin]]} {
        lappend pins $pin
      }
    }
    set worst ""
    set timed 0
    foreach pin $pins {
      set name [get_full_name $pin]
      if {[get_property $pin direction] eq "input"} {
        set found [find_timing_paths -to $pin -path_delay $check]
      } else {
        set found [find_timing_paths -through $pin -path_delay $check]
      }
      if {![llength $found]} {
        puts $paths [format "%-24s no arc in the model" $name]
        continue
      }
      set path [lindex $found 0]
      set slack [get_property $path slack]
      puts $paths [format "%-24s %-40s %-40s %8.1f" $name [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] $slack]
      incr timed
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {!$timed} {
      error "no pin of ${group}_* has a $check path"
    }
    puts $summary "$group [llength $pins] $timed $worst"
  }
  close $paths
  close $summary
} else {
  # Worst slack of each port group at both corners
  foreach corner {ss ff} {
    set source [open ${results}_$corner.txt]
    foreach line [split [string trim [read $source]] \n] {
      lassign $line group pins timed slack
      set count($group) "$timed of $pins"
      set worst($group,$corner) $slack
    }
    close $source
  }
  set lines [list [format "%-8s %-10s %14s %14s" "ports" "timed pins" "setup SS (ps)" "hold FF (ps)"]]
  set failed 0
  foreach group $groups {
    lappend lines [format "%-8s %-10s %14.1f %14.1f" ${group}_* $count($group) $worst($group,ss) $worst($group,ff)]
    if {$worst($group,ss) < 0 || $worst($group,ff) < 0} {
      incr failed
    }
  }
  lappend lines "top-timing at $top_period ps: [expr {$failed ? "$failed port groups with negative slack" : "every port group meets setup and hold"}]"
  set table [open $results.txt w]
  foreach line $lines {
    puts $table $line
    puts $line
  }
  close $table
}
