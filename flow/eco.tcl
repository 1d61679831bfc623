# Timing ECO on the routed bpu: buffers, sizing and Vt swaps, routed in place
# ECO_STEP=extract: extract the routed database and write its SPEF. Extraction
#   drops the router's patch wires from the database in memory, so it runs in
#   a session of its own that writes no database.
# ECO_STEP=repair: the routed database with that SPEF; slew, setup and hold
#   repair; the new and changed cells legalized with every other cell locked;
#   the wires of every net whose pins changed or moved destroyed; incremental
#   global route of those nets. Writes 7_1_eco.odb.
# ECO_STEP=route: detailed route of 7_1_eco.odb, where only the destroyed
#   nets lack wires. Nets whose pins are listed in 7_eco_noaccess.txt (pins
#   that an earlier try stopped on, DRT-1231; flow/eco_route.sh) lose their
#   wires first. Writes 7_2_eco_route.odb, then extracts it again for the
#   figures after the ECO.
set flow_dir $::env(FLOW_DIR)
set step $::env(ECO_STEP)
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
read_db $flow_dir/[expr {$step eq "route" ? "7_1_eco" : "6_final"}].odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(SETRC_TCL)

if {$step eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $flow_dir/7_eco_before.spef
  exit
}

if {$step eq "route"} {
  set block [ord::get_db_block]
  set report [open $flow_dir/7_eco.rpt a]
  set start [clock seconds]
  set extra 0
  if {[file exists $flow_dir/7_eco_noaccess.txt]} {
    set handle [open $flow_dir/7_eco_noaccess.txt]
    set pins [split [string trim [read $handle]] \n]
    close $handle
    foreach pin $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        puts "Error: no instance for the pin $pin in 7_eco_noaccess.txt"
        exit 1
      }
      set term [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        puts "Error: no net on the pin $pin in 7_eco_noaccess.txt"
        exit 1
      }
      set wire [[$term getNet] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr extra
      }
    }
  }
  puts $report "\nroute try: [expr {[info exists pins] ? [llength $pins] : 0}] pins without access from earlier tries (DRT-1231), $extra more nets unrouted"
  flush $report
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock M6-M7
  detailed_route -output_drc $flow_dir/7_eco_drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
  set drc_lines 0
  if {[file exists $flow_dir/7_eco_drc.rpt]} {
    set handle [open $flow_dir/7_eco_drc.rpt]
    set drc_lines [llength [regexp -all -inline {violation type} [read $handle]]]
    close $handle
  }
  puts $report "router violations after the ECO route: $drc_lines"
  puts $report "detailed route time: [expr {[clock seconds] - $start}] s"
  write_db $flow_dir/7_2_eco_route.odb

  # Figures after the ECO, on a new extraction (after the database is
  # written, since extraction drops the router's patches)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $flow_dir/7_eco_after.spef
  read_spef -corner ss $flow_dir/7_eco_after.spef
  read_spef -corner ff $flow_dir/7_eco_after.spef
  set_max_transition $::env(ECO_MAX_SLEW) [current_design]
  puts $report "\nafter the ECO (extracted)"
  foreach corner {ss ff} {
    puts $report [format "%s setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  puts $report [format "slew violations %d, capacitance violations %d (slew limit %s ps)" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] $::env(ECO_MAX_SLEW)]
  close $report
  exit
}

# scan_en stays at 0, as in the functional mode of sign-off. The SDFH checks SI
# whatever scan_en is, so the scan links' hold is timed all the same.
read_spef -corner ss $flow_dir/7_eco_before.spef
read_spef -corner ff $flow_dir/7_eco_before.spef
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock M6-M7
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) 0.25

set block [ord::get_db_block]
set report [open $flow_dir/7_eco.rpt w]
proc report_slack_summary {title} {
  puts $::report "\n$title"
  foreach corner {ss ff} {
    puts $::report [format "%s setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  puts $::report [format "slew violations %d, capacitance violations %d (slew limit %s ps)" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] $::env(ECO_MAX_SLEW)]
  flush $::report
}
set_max_transition $::env(ECO_MAX_SLEW) [current_design]
report_slack_summary "before the ECO (extracted)"

# Hold endpoints under the margin at FF, on the extraction, before any edit
set hold_endpoints {}
foreach path [find_timing_paths -path_delay min -corner ff -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::env(ECO_HOLD_MARGIN)] {
  set pin [get_property $path endpoint]
  if {[string first / [get_full_name $pin]] < 0} {
    # an output port
    continue
  }
  lappend hold_endpoints $pin [get_property $path slack]
}
puts $report "[expr {[llength $hold_endpoints] / 2}] hold endpoints under $::env(ECO_HOLD_MARGIN) ps at FF on the extraction"
set start [clock seconds]

# State before the edits: each instance's master and each net's pins
proc snapshot {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set names {}
    foreach term [$net getITerms] {
      lappend names "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return [list $masters $pins]
}

remove_fillers
lassign [snapshot] masters_before pins_before
global_route -start_incremental

# Repair
# Slew first, against ECO_MAX_SLEW under the SDC's 320 ps; then setup at SS
# and hold at FF with margins over sign-off's limits.
repair_design -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
unset_dont_use [get_lib_cells HB*]
# Hold endpoints under the margin on the extraction get a delay cell at
# their pin first. repair_timing judges a net that it inspects on a
# placement estimate in place of its extracted parasitics, and with the
# scaled wire values that estimate is slow: on clean-3 it saw
# u_history.redirect_tag[1] at +23.5 ps where the extraction reads -1.0,
# and a second round with the same repair made no edit at all. Only
# endpoints with 100 ps of setup slack at SS to spare get one.
set hold_inserted 0
foreach {pin hold_slack} $hold_endpoints {
  set setup_paths [find_timing_paths -to $pin -path_delay max -corner ss]
  if {![llength $setup_paths] || [get_property [lindex $setup_paths 0] slack] < 100} {
    puts $report [format "hold endpoint %s at %.1f ps on the extraction: too little setup slack for a delay cell" \
      [get_full_name $pin] $hold_slack]
    continue
  }
  # At the pin, not at the instance's centre: for an SRAM the centre is
  # 8 um inside the macro, and the legalizer put the cell in the channel on
  # the far side from the pins (clean-4: ecohold_23 40 um from
  # g_bank[3] addr_in[0], 326.8 ps of slew at SS in sign-off).
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
  if {!$found} {
    error "hold endpoint [get_full_name $pin]: no pin shape to place a delay cell at"
  }
  insert_buffer -load_pins $pin -buffer_cell $::env(ECO_HOLD_CELL) \
    -location [list [expr {$pin_x / 1000.0}] [expr {$pin_y / 1000.0}]] \
    -buffer_name ecohold_$hold_inserted
  puts $report [format "hold endpoint %s at %.1f ps on the extraction: %s ecohold_%d added" \
    [get_full_name $pin] $hold_slack $::env(ECO_HOLD_CELL) $hold_inserted]
  incr hold_inserted
}
flush $report
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 5 -verbose
set_dont_use [get_lib_cells HB*]

# What changed
set added {}
set resized {}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    lappend added $inst
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    set old [[ord::get_db] findMaster [dict get $masters_before $name]]
    set new [$inst getMaster]
    if {[$old getWidth] == [$new getWidth] && [regsub {_ASAP7_75t_\w+$} [$old getName] {} ] eq [regsub {_ASAP7_75t_\w+$} [$new getName] {}]} {
      # A Vt twin keeps every pin where it was
      incr swapped
    } else {
      lappend resized $inst
    }
  }
}
set removed 0
foreach name [dict keys $masters_before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}

# Legalize the new and resized cells alone
set moving [concat $added $resized]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moving $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets to reroute: every net whose pins changed, and every net of a new or
# resized cell
set touched [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  set names {}
  foreach term [$net getITerms] {
    lappend names "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [lsort $names]} {
    dict set touched $name $net
  }
}
foreach inst $moving {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
# Nets beside the edits keep their wires. A new cell can still take the
# access points of a pin next to it, and the router then stops (DRT-1231) on
# a net that was not touched; the route step destroys those nets' wires too
# and routes again (ECO_STEP=route below).
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts $report [format "\nedits: %d cells added, %d resized, %d swapped for a Vt twin, %d removed; %d nets to reroute (%d had wires)" \
  [llength $added] [llength $resized] $swapped $removed [dict size $touched] $destroyed]
foreach inst $added {
  puts $report "  added [$inst getName] [[$inst getMaster] getName]"
}
foreach inst $resized {
  puts $report "  resized [$inst getName] [dict get $masters_before [$inst getName]] -> [[$inst getMaster] getName]"
}
flush $report

# Global route of the touched nets; the detailed route runs in a session of
# its own (ECO_STEP=route), so that it can be run again from here.
global_route -end_incremental -congestion_report_file $flow_dir/7_eco_congestion.rpt
puts $report "ECO run time, repair to global route: [expr {[clock seconds] - $start}] s"
close $report
write_db $flow_dir/7_1_eco.odb
