# Spare gates for metal ECOs
# Sourced by place.tcl after global placement. Each group is a set of gates
# placed around a point of the logic band; every input is tied low by a tie
# cell of its own gate and every output is left open, so a metal ECO can cut a
# tie net and wire the gate in without a change below the first metal that it
# routes. Gates and ties are do-not-touch, so that no repair removes or sizes
# them. The kinds are those of the history loop (see the plan's spare gate
# section): XOR and XNOR for the folded history, AND-OR and its inverse for
# the restore and select muxes, NAND, NOR and an inverter for select logic,
# and a buffer to drive a moved load.
#
# SPARE_KINDS: master base names; SPARE_VT: their Vt suffix
# SPARE_LOOP_SETS: sets of kinds beside the index registers and beside the
# global history; SPARE_REQUEST_PATTERN: one set beside the request
# registers; SPARE_BAND_GROUPS: further groups of one set, spread along the
# middle of the logic band.

set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_um [$spare_block getDbUnitsPerMicron]
set spare_tie [$spare_db findMaster TIELOx1_ASAP7_75t_$::env(SPARE_VT)]
if {$spare_tie eq "NULL"} {
  error "spares: no tie cell TIELOx1_ASAP7_75t_$::env(SPARE_VT)"
}

# Centre of the placed instances whose names match a pattern
proc spare_centre {pattern} {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {!$count} {
    error "spares: no instance matches $pattern"
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}] $count]
}

# One group: sets x kinds, on a small grid around the point, each gate with
# its own tie cell
proc spare_group {label x y sets} {
  global spare_block spare_db spare_tie spare_report
  set kinds $::env(SPARE_KINDS)
  set column 0
  set row 0
  set placed 0
  for {set set_index 0} {$set_index < $sets} {incr set_index} {
    foreach kind $kinds {
      set master [$spare_db findMaster ${kind}_ASAP7_75t_$::env(SPARE_VT)]
      if {$master eq "NULL"} {
        error "spares: no master ${kind}_ASAP7_75t_$::env(SPARE_VT)"
      }
      set name spare_${label}_${set_index}_[string tolower $kind]
      set gate [odb::dbInst_create $spare_block $master $name]
      set tie [odb::dbInst_create $spare_block $spare_tie ${name}_tie]
      set tie_net [odb::dbNet_create $spare_block ${name}_tie_lo]
      [$tie findITerm L] connect $tie_net
      foreach term [$gate getITerms] {
        if {[$term isInputSignal]} {
          $term connect $tie_net
        }
      }
      # A 4 x N grid of slots, 2 um apart across and 0.54 um (two rows) apart up;
      # detailed placement legalizes them
      set slot_x [expr {$x + round((($column % 4) - 1.5) * 2.0 * 1000)}]
      set slot_y [expr {$y + round(($row - 1) * 0.54 * 1000)}]
      foreach inst [list $gate $tie] offset {0 800} {
        $inst setLocation [expr {$slot_x + $offset}] $slot_y
        $inst setPlacementStatus PLACED
        lappend ::spare_insts $inst
      }
      lappend ::spare_nets $tie_net
      incr column
      if {$column % 4 == 0} {
        incr row
      }
      incr placed
    }
  }
  puts $spare_report [format "spare group %-14s %3d gates at (%.1f, %.1f) um" $label $placed \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  return $placed
}

set spare_report [open $flow_dir/3_3_spares.rpt w]
set spare_total 0
set spare_insts {}
set spare_nets {}
lassign [spare_centre $::env(SPARE_INDEX_PATTERN)] index_x index_y index_count
puts $spare_report "index registers: $index_count instances matching $::env(SPARE_INDEX_PATTERN)"
incr spare_total [spare_group index $index_x $index_y $::env(SPARE_LOOP_SETS)]
lassign [spare_centre $::env(SPARE_HISTORY_PATTERN)] history_x history_y history_count
puts $spare_report "global history: $history_count instances matching $::env(SPARE_HISTORY_PATTERN)"
incr spare_total [spare_group history $history_x $history_y $::env(SPARE_LOOP_SETS)]

lassign [spare_centre $::env(SPARE_REQUEST_PATTERN)] request_x request_y request_count
puts $spare_report "request registers: $request_count instances matching $::env(SPARE_REQUEST_PATTERN)"
incr spare_total [spare_group request $request_x $request_y 1]
# The rest along the middle of the logic band, between the core's south edge
# and the lowest SRAM
set core [$spare_block getCoreArea]
set band_top [$core yMax]
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
  }
}
set band_y [expr {([$core yMin] + $band_top) / 2}]
set groups $::env(SPARE_BAND_GROUPS)
for {set group 0} {$group < $groups} {incr group} {
  set x [expr {[$core xMin] + round(($group + 0.5) * [$core dx] / double($groups))}]
  incr spare_total [spare_group band$group $x $band_y 1]
}
puts $spare_report "$spare_total spare gates, each with its own tie cell"
close $spare_report

# Supplies first: global connection skips do-not-touch cells
connect_supplies
foreach inst $spare_insts {
  $inst setDoNotTouch 1
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}
