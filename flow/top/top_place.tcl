# Placement of the test top: bpu fixed in a 20 um ring, each port flop beside its pin
set top_dir $::env(TOP_DIR)

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
  read_lef $lef
}
read_lef $::env(VIEWS_DIR)/bpu.lef
read_verilog $top_dir/bpu_top.v
link_design bpu_top

# Floorplan
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set bpu [$block findInst u_bpu]
set master [$bpu getMaster]
set ring 20
set die_width [expr {[$master getWidth] / double($units) + 2 * $ring}]
set die_height [expr {[$master getHeight] / double($units) + 2 * $ring}]
initialize_floorplan -site $::env(SITE) -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]

# Block
place_inst -name u_bpu -origin [list $ring $ring] -orientation R0 -status FIRM
set outline [$bpu getBBox]
set left [$outline xMin]
set bottom [$outline yMin]
set right [$outline xMax]
set top [$outline yMax]

# Port flops
# Each flop starts against the block edge, centred on its pin, and the
# legalizer then stacks the flops of a dense edge into the rows beside it.
set seeded {}
foreach pin [$bpu getITerms] {
  set net [$pin getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 2} {
    continue
  }
  set flop [[lindex [lsearch -all -inline -not [$net getITerms] $pin] 0] getInst]
  set shape [$pin getBBox]
  set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
  set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
  set width [[$flop getMaster] getWidth]
  set height [[$flop getMaster] getHeight]
  set distances [list [expr {$x - $left}] [expr {$right - $x}] [expr {$y - $bottom}] [expr {$top - $y}]]
  set edge [lindex {west east south north} [lindex [lsort -integer -indices $distances] 0]]
  switch $edge {
    west  { $flop setLocation [expr {$left - $width}] [expr {$y - $height / 2}] }
    east  { $flop setLocation $right [expr {$y - $height / 2}] }
    south { $flop setLocation [expr {$x - $width / 2}] [expr {$bottom - $height}] }
    north { $flop setLocation [expr {$x - $width / 2}] $top }
  }
  $flop setPlacementStatus PLACED
  lappend seeded [list $flop $pin $x $y]
}

set flop_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "DFFHQNx1_ASAP7_75t_L"} {
    incr flop_count
  }
}
if {[llength $seeded] != $flop_count} {
  error "[llength $seeded] of the $flop_count top flops face a bpu pin"
}

# Top ports
# Their paths are false, and they are placed only so that every net has
# its ends in the layout.
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
place_pins -hor_layers $::env(PIN_LAYER_HOR) -ver_layers $::env(PIN_LAYER_VER)

detailed_placement
check_placement -verbose

# Distance from pin to flop
# Measured from the pin's centre to the flop's own pin on the same net, per port group.
set report [open $top_dir/top_place.txt w]
puts $report [format "%-8s %6s %14s %14s" ports flops "mean (um)" "max (um)"]
foreach group {req pred redir ret csr scan} {
  set count 0
  set total 0.0
  set longest 0.0
  foreach entry $seeded {
    lassign $entry flop pin x y
    if {![string match ${group}_* [[$pin getMTerm] getName]]} {
      continue
    }
    foreach other [[$pin getNet] getITerms] {
      if {[$other getInst] eq $flop} {
        set shape [$other getBBox]
      }
    }
    set distance [expr {(abs(([$shape xMin] + [$shape xMax]) / 2 - $x) \
      + abs(([$shape yMin] + [$shape yMax]) / 2 - $y)) / double($units)}]
    incr count
    set total [expr {$total + $distance}]
    set longest [expr {max($longest, $distance)}]
  }
  puts $report [format "%-8s %6d %14.2f %14.2f" ${group}_* $count [expr {$total / $count}] $longest]
}
close $report

write_db $top_dir/bpu_top.odb
