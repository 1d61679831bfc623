# Metal-only ECO of bpu: spare gates wired in by metal alone
# METAL_STEP=edit: release 1.1's final database (METAL_BASE); the plan of
#   flow/netlist_diff.py names each register whose next state changes, its
#   truth table over its support and the nets that carry each support signal.
#   Each register gets the nearest unused spare gate that makes its table from
#   those nets. The spare and its tie net lose their do-not-touch mark, the
#   tie net is cut, the spare is wired in, the wires of the touched nets are
#   destroyed and those nets alone get an incremental global route. Writes
#   7_1_eco.odb in FLOW_DIR for the timing ECO's route and finish steps.
# METAL_STEP=report: slack of every touched path after the route, on the
#   route step's extraction.
set flow_dir $::env(FLOW_DIR)
set step $::env(METAL_STEP)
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
if {$step eq "edit"} {
  read_db $::env(METAL_BASE)
  set spef $::env(METAL_BASE_SPEF)
} else {
  read_db $flow_dir/7_2_eco_route.odb
  set spef $flow_dir/7_eco_after.spef
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(SETRC_TCL)
read_spef -corner ss $spef
read_spef -corner ff $spef

set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]

# Plan
set handle [open $flow_dir/metal_eco_plan.txt]
set changes {}
set sources [dict create]
foreach line [split [read $handle] \n] {
  if {[regexp {^register (\S+) table (\S+) support (.*)$} $line -> register table support]} {
    lappend changes [list $register $table [split [string trim $support]]]
  } elseif {[regexp {^source (\S+) true(.*) inverted(.*)$} $line -> register true inverted]} {
    dict set sources $register [list [string trim $true] [string trim $inverted]]
  }
}
close $handle
if {![llength $changes]} {
  error "metal ECO: the plan names no changed register"
}

# Touched paths: into each changed register, out of each support register
proc touched_paths {title} {
  global changes report
  puts $report "\n$title"
  puts $report [format "%-44s %10s %10s" "path" "setup SS" "hold FF"]
  set registers {}
  foreach change $changes {
    lassign $change register table support
    set pin [get_pins -quiet "[string map {[ \\[ ] \\]} $register]/D"]
    if {![llength $pin]} {
      error "metal ECO: no D pin on $register"
    }
    lappend registers [list "to $register" -to $pin]
    foreach source $support {
      lappend registers [list "from $source" -from [get_cells [string map {[ \\[ ] \\]} $source]]]
    }
  }
  # A search frees the paths of the one before, so each slack is read at once
  foreach entry [lsort -unique -index 0 $registers] {
    lassign $entry label option object
    set slacks {}
    foreach {delay corner} {max ss min ff} {
      set paths [find_timing_paths $option $object -path_delay $delay -corner $corner]
      if {![llength $paths]} {
        error "metal ECO: no $delay path $label at $corner"
      }
      lappend slacks [get_property [lindex $paths 0] slack]
    }
    puts $report [format "%-44s %10.1f %10.1f" $label {*}$slacks]
  }
  flush $report
}

if {$step eq "report"} {
  set report [open $flow_dir/7_eco.rpt a]
  touched_paths "touched paths after the ECO (extracted)"
  close $report
  exit
}

set report [open $flow_dir/7_eco.rpt w]
puts $report "metal ECO on $::env(METAL_BASE)"
touched_paths "touched paths before the ECO (release 1.1's extraction)"

# Spares
# A spare is unused while every input sits on its own tie net.
proc spare_unused {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      set net [$term getNet]
      if {$net eq "NULL" || ![string match *_tie_lo [$net getName]]} {
        return 0
      }
    }
  }
  return 1
}

proc spare_group_name {inst} {
  regsub {^spare_([a-z0-9]+)_.*$} [$inst getName] {\1} group
  return $group
}

set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_tie [$inst getName]]} {
    lappend spares $inst
  }
}
puts $report "\n[llength $spares] spare gates in the base"

# Functions of the two-input kinds, as truth tables over (A, B) with A the
# low bit of the pattern; a one-input kind uses A alone
set kinds {
  XOR2x2 {0 1 1 0}
  XNOR2x2 {1 0 0 1}
  NAND2x2 {1 1 1 0}
  NOR2x2 {1 0 0 0}
  INVx2 {1 0}
  BUFx4 {0 1}
}

# The database keeps bus brackets escaped in instance and net names
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc net_of {name} {
  set net [[ord::get_db_block] findNet [db_name $name]]
  if {$net eq "NULL"} {
    error "metal ECO: no net $name in the base"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Choose a spare for each change
# Every kind and input polarity that makes the register's table from the nets
# at hand is tried, so an XNOR on one inverted net serves as well as an XOR.
# Of those, the unused spare with the least new wire is taken: the distance
# to the register's D pin plus, for each input, the distance to the nearest
# pin of its net.
proc pin_distance {x y term} {
  lassign [centre [$term getInst]] pin_x pin_y
  return [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
}

set edits {}
set used {}
foreach change $changes {
  lassign $change register table support
  set target [$block findInst [db_name $register]]
  if {$target eq "NULL"} {
    error "metal ECO: no register $register in the base"
  }
  set data [$target findITerm D]
  set width [llength $support]
  set best ""
  dict for {kind function} $kinds {
    if {[llength $function] != (1 << $width)} {
      continue
    }
    for {set polarity 0} {$polarity < (1 << $width)} {incr polarity} {
      set nets {}
      for {set bit 0} {$bit < $width} {incr bit} {
        lassign [dict get $sources [lindex $support $bit]] true inverted
        set candidates [expr {($polarity >> $bit) & 1 ? $inverted : $true}]
        if {![llength $candidates]} {
          break
        }
        lappend nets [lindex $candidates 0]
      }
      if {[llength $nets] != $width} {
        continue
      }
      set match 1
      for {set pattern 0} {$pattern < (1 << $width)} {incr pattern} {
        if {[lindex $function [expr {$pattern ^ $polarity}]] != [string index $table $pattern]} {
          set match 0
          break
        }
      }
      if {!$match} {
        continue
      }
      foreach inst $spares {
        if {![string match "${kind}_*" [[$inst getMaster] getName]] || $inst in $used || ![spare_unused $inst]} {
          continue
        }
        lassign [centre $inst] x y
        set wire [pin_distance $x $y $data]
        foreach name $nets {
          set nearest ""
          foreach term [[net_of $name] getITerms] {
            set distance [pin_distance $x $y $term]
            if {$nearest eq "" || $distance < $nearest} {
              set nearest $distance
            }
          }
          set wire [expr {$wire + $nearest}]
        }
        if {$best eq "" || $wire < [lindex $best 0]} {
          set best [list $wire $inst $kind $nets]
        }
      }
    }
  }
  if {$best eq ""} {
    puts $report "no unused spare makes $register (table $table over $support) from the nets at hand"
    close $report
    error "metal ECO: no spare for $register; no cell was edited"
  }
  lassign $best wire spare kind nets
  lappend used $spare
  lappend edits [list $register $spare $nets]
  puts $report [format "%s: %s, inputs %s, spare %s (group %s), about %.1f um of new wire" \
    $register $kind [join $nets ", "] [$spare getName] [spare_group_name $spare] [expr {$wire / double($um)}]]
}
flush $report

# Edits
set spaced [dict create]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock M6-M7
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) 0.25
global_route -start_incremental
set touched [dict create]
set index 0
foreach edit $edits {
  lassign $edit register spare nets
  set target [$block findInst [db_name $register]]
  set data [$target findITerm D]
  set old [$data getNet]
  set inputs {}
  foreach term [$spare getITerms] {
    if {[$term isInputSignal]} {
      lappend inputs $term
    }
  }
  set tie [[lindex $inputs 0] getNet]
  $spare setDoNotTouch 0
  $tie setDoNotTouch 0

  # Cut the tie net and wire the spare's inputs
  lassign [centre $spare] spare_x spare_y
  foreach term $inputs name $nets {
    set net [net_of $name]
    set nearest ""
    foreach other [$net getITerms] {
      set distance [pin_distance $spare_x $spare_y $other]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $::env(METAL_NDR_MIN_UM) * $um} {
      dict set spaced [$net getName] $net
    }
    $term disconnect
    $term connect $net
    dict set touched [$net getName] $net
  }
  dict set touched [$tie getName] $tie

  # The register's data input moves to the spare's output
  set output [odb::dbNet_create $block eco12_data_$index]
  foreach term [$spare getITerms] {
    if {[$term isOutputSignal]} {
      $term connect $output
    }
  }
  $data disconnect
  $data connect $output
  dict set touched [$old getName] $old
  dict set touched [$output getName] $output
  puts $report "  $register/D: from [$old getName] to [$output getName]; [$spare getName] inputs on $nets; tie net [$tie getName] cut"
  incr index
}

# Long input legs
# A support register can sit far from every spare group, and its own flop
# then drives the new leg: request_addr[16]'s SDFHx1 drove 113 um down the
# SRAM channel to band1 and read 323.7 ps of slew at the spare's pin in
# sign-off, over the 320 ps limit. Legs over METAL_NDR_MIN_UM are routed at
# METAL_NDR_SPACING times the layer spacing, to cut their coupling.
if {[dict size $spaced]} {
  create_ndr -name eco_spaced -spacing $::env(METAL_NDR_SPACING)
  set rule [$block findNonDefaultRule eco_spaced]
  dict for {name net} $spaced {
    $net setNonDefaultRule $rule
    puts $report "  net $name: new leg over $::env(METAL_NDR_MIN_UM) um, routed at [string trimleft $::env(METAL_NDR_SPACING) *] times the layer spacing"
  }
}

# Only the touched nets lose their wires
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts $report [format "\nedits: %d spares wired in, no cell added, removed, moved or resized; %d nets touched (%d had wires)" \
  [llength $edits] [dict size $touched] $destroyed]
dict for {name net} $touched {
  puts $report "  net $name: [llength [$net getITerms]] pins"
}

# Spares left in each group
set left [dict create]
foreach inst $spares {
  set group [spare_group_name $inst]
  if {![dict exists $left $group]} {
    dict set left $group {}
  }
  if {[spare_unused $inst]} {
    dict lappend left $group [regsub {^.*_} [$inst getName] {}]
  }
}
puts $report "\nspares left by group"
dict for {group names} $left {
  puts $report [format "  %-8s %2d: %s" $group [llength $names] [join [lsort $names] " "]]
}
flush $report

global_route -end_incremental -congestion_report_file $flow_dir/7_eco_congestion.rpt
close $report
write_db $flow_dir/7_1_eco.odb
