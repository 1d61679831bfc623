# Floorplan: outline, rows, tracks, SRAM row and pins
source flow/common.tcl

read_kit_lefs
read_corners slow
read_verilog $flow_dir/1_synth.v
link_design $::env(DESIGN_TOP)

read_constraints $::env(FUNC_SDC)
check_constraints

set block [ord::get_db_block]
set report [open $flow_dir/2_1_floorplan.rpt w]
proc note {line} {
  puts $::report $line
  puts $line
}

# Outline
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_width [um [$master getWidth]]
    set macro_height [um [$master getHeight]]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set macro_area [expr {[llength $macros] * $macro_width * $macro_height}]
set aspect $::env(CORE_ASPECT)
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# The outline is release 1.2's, fixed at RTL freeze, so that either speed grade
# drops into the same slot. The starting utilization follows from the netlist.
set core_rows $::env(CORE_ROWS)
set core_sites $::env(CORE_SITES)
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {$core_sites * $site_width}]
set margin $::env(CORE_MARGIN)
set util [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

note "Outline: $core_sites sites by $core_rows rows, width 1.5 x height"
note [format "  standard cells of the netlist %10.1f um2" $cell_area]
note [format "  SRAMs %d x %.2f x %.2f um     %10.1f um2" [llength $macros] $macro_width $macro_height $macro_area]
note [format "  core %.3f x %.3f um          %10.1f um2" $core_width $core_height [expr {$core_width * $core_height}]]
note [format "  utilization of the core %.2f%% (at most %.0f%%)" [expr {100 * $util}] [expr {100 * $::env(MAX_START_UTIL)}]]
if {$util > $::env(MAX_START_UTIL)} {
  error [format "starting utilization %.2f%% is over %.0f%%" [expr {100 * $util}] [expr {100 * $::env(MAX_START_UTIL)}]]
}

# Die: the north and south margins are CORE_MARGIN, and the east and west
# margins make the die's width exactly CORE_ASPECT times its height, to the
# database unit. The core keeps its snapped size.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_height [expr {$core_height + 2 * $margin}]
set die_width_dbu [expr {round($aspect * round($die_height * $dbu))}]
set margin_x_dbu [expr {($die_width_dbu - round($core_width * $dbu)) / 2}]
set site_dbu [$site getWidth]
if {$margin_x_dbu < round($margin * $dbu) || ($die_width_dbu - round($core_width * $dbu)) % 2 != 0
    || $margin_x_dbu % $site_dbu != 0} {
  error "no site-aligned east and west margin gives a die of width $aspect x height"
}
set margin_x [expr {double($margin_x_dbu) / $dbu}]
note [format "  die %.3f x %.3f um (width %.1f x height): margins %.3f um east and west, %.3f um north and south" \
  [expr {double($die_width_dbu) / $dbu}] $die_height $aspect $margin_x $margin]

set core_x2 [expr {$margin_x + $core_width}]
set core_y2 [expr {$margin + $core_height}]
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 [expr {double($die_width_dbu) / $dbu}] [expr {$core_y2 + $margin}]] \
  -core_area [list $margin_x $margin $core_x2 $core_y2]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# SRAM row
# West to east: bank pairs facing a shared channel, the local SRAM after the first
# half of the pairs, and an unpaired bank last. In a pair the west bank is R180 and
# the east bank MX, so both pin edges face the channel with clock, enables, address
# and write data at the bottom, next to the logic band.
set banks {}
set local_sram {}
foreach inst $macros {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp $::env(BANK_PATTERN) $name -> index]} {
    lappend banks [list $index $inst]
  } elseif {[regexp $::env(LOCAL_PATTERN) $name]} {
    set local_sram $inst
  } else {
    error "SRAM $name is neither a weight bank nor the local history"
  }
}
set banks [lsort -integer -index 0 $banks]
if {$local_sram eq "" || [llength $banks] + 1 != [llength $macros]} {
  error "expected one local SRAM and [expr {[llength $macros] - 1}] banks"
}

set groups {}
set pairs [expr {[llength $banks] / 2}]
for {set pair 0} {$pair < $pairs} {incr pair} {
  if {$pair == ($pairs + 1) / 2} {
    lappend groups [list single $local_sram]
  }
  lappend groups [list pair [lindex $banks [expr {2 * $pair}] 1] [lindex $banks [expr {2 * $pair + 1}] 1]]
}
if {[llength $banks] % 2} {
  lappend groups [list single [lindex $banks end 1]]
}

# Channels take the width that the SRAMs leave, two shares for a pair and one for a single
set shares 0
foreach group $groups {
  incr shares [expr {[lindex $group 0] eq "pair" ? 2 : 1}]
}
set free_width [expr {$core_width - [llength $macros] * $macro_width}]
set share [expr {$free_width / $shares}]
note [format "Channels: %.2f um left beside the SRAMs, %.2f um for a pair, %.2f um for a single SRAM" \
  $free_width [expr {2 * $share}] $share]
if {2 * $share < $::env(MIN_CHANNEL)} {
  note [format "Warning: pair channels are %.2f um, under %s um" [expr {2 * $share}] $::env(MIN_CHANNEL)]
}

set macro_y [expr {$core_y2 - $macro_height}]
set x $margin_x
set channels {}
foreach group $groups {
  if {[lindex $group 0] eq "pair"} {
    lassign [lrange $group 1 2] west east
    place_macro -macro_name [$west getName] -location [list $x $macro_y] -orientation R180
    set channel_x1 [expr {$x + $macro_width}]
    set x [expr {$channel_x1 + 2 * $share}]
    lappend channels [list $channel_x1 $x]
    place_macro -macro_name [$east getName] -location [list $x $macro_y] -orientation MX
    set x [expr {$x + $macro_width}]
  } else {
    set channel_x1 $x
    set x [expr {$x + $share}]
    lappend channels [list $channel_x1 $x]
    place_macro -macro_name [[lindex $group 1] getName] -location [list $x $macro_y] -orientation MX
    set x [expr {$x + $macro_width}]
  }
}

# place_macro puts each SRAM's pins on M4 tracks, which can lift the row a few nm
# over the core's top edge. Such a row goes down by whole track pitches.
set pitch [[[ord::get_db_tech] findLayer M4] getPitchY]
foreach inst $macros {
  set over [expr {[[$inst getBBox] yMax] - [[$block getCoreArea] yMax]}]
  lassign [$inst getLocation] x_origin y_origin
  $inst setPlacementStatus PLACED
  if {$over > 0} {
    $inst setLocation $x_origin [expr {$y_origin - $pitch * int(ceil(double($over) / $pitch))}]
  }
  $inst setPlacementStatus FIRM
}
check_macros

# Keep-outs
# Rows stop a halo short of every SRAM. The channels are soft blockages, so global
# placement leaves them to the SRAM pins' wiring, while repair can still put hold
# and drive buffers there beside the pins.
set halo $::env(MACRO_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo
set channel_y1 [expr {$macro_y - $halo}]
foreach channel $channels {
  lassign $channel x1 x2
  create_blockage -region [list $x1 $channel_y1 $x2 $core_y2] -soft
}

# Pins
# Each group is spread evenly over its span of an edge, bits in order.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $names} {
        lappend found $name
      }
    }
    if {![llength $found]} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

proc spread_pins {names edge from to} {
  set die [[ord::get_db_block] getDieArea]
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      north { set layer $::env(PIN_LAYER_VER); set location [list $along [um [$die yMax]]]; set size {0.024 0.4} }
      south { set layer $::env(PIN_LAYER_VER); set location [list $along [um [$die yMin]]]; set size {0.024 0.4} }
      east  { set layer $::env(PIN_LAYER_HOR); set location [list [um [$die xMax]] $along]; set size {0.4 0.024} }
      west  { set layer $::env(PIN_LAYER_HOR); set location [list [um [$die xMin]] $along]; set size {0.4 0.024} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    incr index
  }
}

# Request and prediction face fetch over the middle of the north edge
set north_from [expr {$margin_x + 0.25 * $core_width}]
set north_to [expr {$margin_x + 0.75 * $core_width}]
spread_pins [port_names {req_* pred_*}] north $north_from $north_to

# Redirect, retire and the register port enter the logic band from the sides
set band_from [expr {$margin + 0.1 * $core_height}]
set band_to [expr {$macro_y - $halo - 2.0}]
spread_pins [port_names {redir_* ret_*}] east $band_from $band_to
spread_pins [port_names {csr_clk csr_rst_n csr_* scan_*}] west $band_from $band_to

# The core clock comes from the spine tap at the southwest corner
spread_pins [port_names {core_clk core_rst_n}] south [expr {$margin_x + 1.0}] [expr {$margin_x + 3.0}]

set unplaced {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] eq "NONE"} {
      lappend unplaced [$bterm getName]
    }
  }
}
if {[llength $unplaced]} {
  error "pins left unplaced: $unplaced"
}

close $report
write_db $flow_dir/2_1_floorplan.odb
