# Clock trees of bpu
set flow_dir $::env(FLOW_DIR)
set vt $::env(CLOCK_VT)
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
read_db $flow_dir/3_3_place.odb
read_sdc $::env(FUNC_SDC)
source $::env(SETRC_TCL)

# The tree is estimated with M7 wire, which is where its upper levels and the
# trunk are routed. The platform's clock RC is three times as resistive.
set_wire_rc -clock -layer M7
set_dont_use $::env(DONT_USE)

set block [ord::get_db_block]
set report [open $flow_dir/4_1_cts.rpt w]

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked well
# ahead of the registers. They are hung on the register tree once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend sram_pins $pin
  $pin disconnect
}

# Clock gates
# The RTL's LVT gates are swapped for stronger SLVT ones, which cut the delay
# and the slew at the top of each gated branch.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
    $inst swapMaster $gate_master
    incr gates
  }
}
detailed_placement
puts $report "$gates clock gates swapped for $::env(CLOCK_GATE_CELL)"

# Trees
# Clock buffers come from one Vt only while the trees are built.
set other_buffers {}
foreach cell [get_lib_cells BUF*] {
  if {![string match *_$vt [get_name $cell]]} {
    lappend other_buffers $cell
  }
}
set_dont_use $other_buffers
repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_$vt \
  -buf_list [list BUFx4_ASAP7_75t_$vt BUFx8_ASAP7_75t_$vt BUFx12f_ASAP7_75t_$vt] \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -apply_ndr none

# Leaf buffers onto their sinks
# The builder leaves some leaf buffers at their branch point, up to 50 um from
# the flops that they drive (two BUFx12f leaves of the ungated tree sat on one
# spot and gave 65 to 71 ps of estimated slew at SS). A leaf buffer that
# drives registers alone, besides the builder's dummy loads, goes to the
# centre of its sinks when it is more than 10 um away, so the long wire is the
# parent's, on a stronger driver.
set leaves_moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sinks 0
  set sum_x 0.0
  set sum_y 0.0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set sink [$term getInst]
    if {[string match clkload* [$sink getName]]} {
      continue
    }
    if {![string match *DF* [[$sink getMaster] getName]]} {
      set sinks 0
      break
    }
    set box [$sink getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr sinks
  }
  if {!$sinks} {
    continue
  }
  set box [$inst getBBox]
  set centre_x [expr {round($sum_x / $sinks - [$box getDX] / 2.0)}]
  set centre_y [expr {round($sum_y / $sinks - [$box getDY] / 2.0)}]
  if {abs($centre_x - [$box xMin]) + abs($centre_y - [$box yMin]) > 10000} {
    $inst setLocation $centre_x $centre_y
    incr leaves_moved
  }
}
detailed_placement
puts $report "$leaves_moved leaf buffers moved to the centre of their sinks"

# Registers on branch nets
# The builder hangs an odd register straight on a branch buffer that also
# drives leaf buffers (four nets of the checkpoint entries; one such register
# sat 90 um from its BUFx16f and read 76.6 ps of clock slew at TT at
# sign-off). Each register on a branch net gets the leaf level that the
# builder skipped: a leaf buffer of its own at the register, so that its
# clock comes through as many buffers as its neighbours' and the long wire is
# driven by the branch buffer into one buffer input.
set branch_leaves 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set buffers 0
  set registers {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    if {[string match clkload* [[$term getInst] getName]]} {
      continue
    }
    set master [[$term getInst] getMaster]
    if {[string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
      incr buffers
    } elseif {[string match *DF* [$master getName]]} {
      lappend registers $term
    }
  }
  if {!$buffers} {
    continue
  }
  set driver_box [$inst getBBox]
  set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
  set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
  foreach term $registers {
    set sink [$term getInst]
    set box [$sink getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    insert_buffer -load_pins [get_pins [$sink getName]/[[$term getMTerm] getName]] \
      -buffer_cell BUFx4_ASAP7_75t_$vt -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name clkbuf_branch_leaf_$branch_leaves
    puts $report [format "register %s on branch net %s: leaf buffer added, %.1f um from the branch buffer" \
      [$sink getName] [$net getName] [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / 1000.0}]]
    incr branch_leaves
  }
}
detailed_placement
puts $report "$branch_leaves registers on branch nets given a leaf buffer"

# Root buffer beside the core_clk pin
# The tree builder puts its root buffers at the centre of the sinks, so the
# port itself would drive the wire from the corner. A strong buffer next to the
# pin drives that trunk instead.
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set root_x [expr {min(max([$port_box xCenter], [$core xMin] + 2000), [$core xMax] - 2000) / 1000.0}]
set root_y [expr {min(max([$port_box yCenter], [$core yMin] + 2000), [$core yMax] - 2000) / 1000.0}]
set root [insert_buffer -net core_clk -buffer_cell BUFx16f_ASAP7_75t_$vt \
  -location [list $root_x $root_y] -buffer_name clkroot_core_clk -net_name clktrunk_core_clk]
set trunk [[[$block findInst [get_full_name $root]] findITerm Y] getNet]
$trunk setSigType CLOCK

# SRAM clocks on the register tree
# Each SRAM gets a buffer of its own at its clock pin, fed from the nearest net
# of the ungated tree that is 20 to 60 ps ahead of the registers' mean. It then captures a
# little before the flops that launch into it, which eases its 50 ps hold.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals {}
foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_clock==1"] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set candidates {}
set free_nets [list $trunk]
for {set index 0} {$index < [llength $free_nets]} {incr index} {
  foreach term [[lindex $free_nets $index] getITerms] {
    set inst [$term getInst]
    if {![$term isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend free_nets $net
    set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
    if {$arrival >= $mean - 60 && $arrival <= $mean - 20} {
      lappend candidates [list $net $arrival]
    }
  }
}
foreach pin $sram_pins {
  set pin_box [$pin getBBox]
  set best ""
  set best_distance 1e12
  foreach candidate $candidates {
    lassign $candidate net arrival
    set driver_box [[$net getFirstOutput] getBBox]
    set distance [expr {abs([$driver_box xCenter] - [$pin_box xCenter]) + abs([$driver_box yCenter] - [$pin_box yCenter])}]
    if {$distance < $best_distance} {
      lassign $candidate best best_arrival
      set best_distance $distance
    }
  }
  $pin connect $best
  puts $report [format "sram %s clock on %s, %.0f ps ahead of the register mean, driver %.1f um away" \
    [[$pin getInst] getName] [$best getName] [expr {$mean - $best_arrival}] [expr {$best_distance / 1000.0}]]
}
estimate_parasitics -placement
foreach pin $sram_pins {
  set pin_box [$pin getBBox]
  insert_buffer -load_pins [get_pins [[$pin getInst] getName]/clk] -buffer_cell BUFx4_ASAP7_75t_$vt \
    -location [list [expr {[$pin_box xCenter] / 1000.0}] [expr {[$pin_box yCenter] / 1000.0}]] \
    -buffer_name clksram_[[$pin getInst] getName]
}

estimate_parasitics -placement

# Long clock wires
# Clock wires are buffered every 100 um, which leaves the insertion delay as
# it was (every 60 um added 50 ps). Leaf slew is set by the leaf clusters
# above (size and diameter), not by buffers at single clock pins, which
# unbalanced the leaves.
repair_clock_nets -max_wire_length 100
estimate_parasitics -placement
set slow_pins 0
set worst_slew 0.0
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
  set slew [get_property $pin slew_max]
  set worst_slew [expr {max($worst_slew, $slew)}]
  if {$slew > 50} {
    incr slow_pins
  }
}
puts $report [format "register clock pins over 50 ps of estimated slew at SS: %d, worst %.1f ps" $slow_pins $worst_slew]
unset_dont_use $other_buffers

source flow/scan_reorder.tcl
puts $report $scan_summary

# Latency by clock gate
# Each register's arrival at SS, grouped by the clock gate or port that its
# branch starts from, shows which gated branches the builder left unbalanced.
proc branch_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "undriven"
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return "deep"
}
set groups [dict create]
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set root [branch_root [[$inst findITerm CLK] getNet]]
  dict lappend groups $root [get_property $pin arrival_max_rise]
}
set latency [open $flow_dir/4_1_cts_branches.rpt w]
puts $latency [format "%-60s %6s %8s %8s %8s" branch sinks min mean max]
dict for {root arrivals} $groups {
  set sorted [lsort -real $arrivals]
  puts $latency [format "%-60s %6d %8.1f %8.1f %8.1f" $root [llength $sorted] [lindex $sorted 0] \
    [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}] [lindex $sorted end]]
}
close $latency
close $report

write_db $flow_dir/4_1_cts.odb
