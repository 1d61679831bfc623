# Scan chains restitched by clock leaf
# Once the tree is built, a scan link between flops on different leaf nets sees
# the skew of their branches as hold on SI, and with 11,000 links that costs
# thousands of delay cells. The chains are stitched again one leaf net at a
# time, so nearly every link stays inside one leaf.

set block [ord::get_db_block]

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# The flop reached from a net through buffers only, and the SI pin it is reached on
proc next_scan_flop {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[is_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return ""
}

# The port's end of the chain: the input pin that the last flop's QN net feeds on
# the way to scan_out, through buffers with no other load
proc scan_out_tap {bterm} {
  set net [$bterm getNet]
  set tap $bterm
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan_out net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return [list $tap $inst]
    }
    if {![is_buffer $inst]} {
      error "scan_out path passes [$inst getName] ([[$inst getMaster] getName])"
    }
    set tap [$inst findITerm A]
    set net [$tap getNet]
  }
  error "scan_out path deeper than 16 buffers"
}

proc distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Trace the stitched chains
set chain_count $::env(SCAN_CHAINS)
set chains {}
for {set index 0} {$index < $chain_count} {incr index} {
  set source [[$block findBTerm "scan_in\[$index\]"] getNet]
  lassign [scan_out_tap [$block findBTerm "scan_out\[$index\]"]] out_tap last
  set flops {}
  set net $source
  while {1} {
    set flop [next_scan_flop $net]
    if {$flop eq ""} {
      break
    }
    lappend flops $flop
    if {[llength $flops] > 20000} {
      error "chain $index does not end"
    }
    set net [[$flop findITerm QN] getNet]
  }
  if {[lindex $flops end] ne $last} {
    error "chain $index ends on [[lindex $flops end] getName], scan_out is driven from [$last getName]"
  }
  set first_si [[lindex $flops 0] findITerm SI]
  lappend chains [list $index [$first_si getNet] $out_tap $flops]
}

# Elements: a synchronizer's two stages stay together
proc chain_elements {flops} {
  set elements {}
  for {set position 0} {$position < [llength $flops]} {incr position} {
    set inst [lindex $flops $position]
    set members [list $inst]
    if {[string match $::env(SYNC_FIRST_PATTERN) [string map {\\ {}} [$inst getName]]]} {
      incr position
      lappend members [lindex $flops $position]
    }
    set leaf [[[lindex $members 0] findITerm CLK] getNet]
    lappend elements [list [$leaf getName] [location [lindex $members 0]] [location [lindex $members end]] $members]
  }
  return $elements
}

# Leaf by leaf from the scan_in end, nearest leaf first, nearest flop inside it
proc reorder {elements start} {
  set groups [dict create]
  foreach element $elements {
    dict lappend groups [lindex $element 0] $element
  }
  set here $start
  set ordered {}
  while {[dict size $groups]} {
    set best_leaf ""
    set best_distance 1e18
    dict for {leaf members} $groups {
      foreach element $members {
        set d [distance $here [lindex $element 1]]
        if {$d < $best_distance} {
          set best_distance $d
          set best_leaf $leaf
        }
      }
    }
    set members [dict get $groups $best_leaf]
    dict unset groups $best_leaf
    while {[llength $members]} {
      set best 0
      set best_distance 1e18
      for {set i 0} {$i < [llength $members]} {incr i} {
        set d [distance $here [lindex $members $i 1]]
        if {$d < $best_distance} {
          set best_distance $d
          set best $i
        }
      }
      set element [lindex $members $best]
      set members [lreplace $members $best $best]
      lappend ordered $element
      set here [lindex $element 2]
    }
  }
  return $ordered
}

proc leaf_links {flops} {
  set same 0
  for {set i 1} {$i < [llength $flops]} {incr i} {
    if {[[[lindex $flops $i] findITerm CLK] getNet] eq [[[lindex $flops [expr {$i - 1}]] findITerm CLK] getNet]} {
      incr same
    }
  }
  return $same
}

# Core chains by leaf strips
# The core_clk flops of all core chains are cut into strips of equal flop count
# by the height of their leaf net's centre, so a leaf is split between chains
# at most once. Inside a strip the chain runs east through the lower leaves and
# back west through the upper ones, ending near the west pins where it began.
proc centre {elements} {
  set x 0.0
  set y 0.0
  foreach element $elements {
    set x [expr {$x + [lindex $element 1 0]}]
    set y [expr {$y + [lindex $element 1 1]}]
  }
  return [list [expr {$x / [llength $elements]}] [expr {$y / [llength $elements]}]]
}

proc leaf_tour {elements here} {
  set ordered {}
  while {[llength $elements]} {
    set best 0
    set best_distance 1e18
    for {set i 0} {$i < [llength $elements]} {incr i} {
      set d [distance $here [lindex $elements $i 1]]
      if {$d < $best_distance} {
        set best_distance $d
        set best $i
      }
    }
    set element [lindex $elements $best]
    set elements [lreplace $elements $best $best]
    lappend ordered $element
    set here [lindex $element 2]
  }
  return $ordered
}

set core_elements {}
foreach chain [lrange $chains 0 end-1] {
  lappend core_elements {*}[chain_elements [lindex $chain 3]]
}
set leaves [dict create]
foreach element $core_elements {
  dict lappend leaves [lindex $element 0] $element
}
set keyed {}
dict for {leaf members} $leaves {
  set leaf_y [lindex [centre $members] 1]
  foreach element $members {
    lappend keyed [list $leaf_y [lindex $element 1 1] $element]
  }
}
set keyed [lsort -real -index 0 [lsort -real -index 1 $keyed]]
set core_flops 0
foreach entry $keyed {
  incr core_flops [llength [lindex $entry 2 3]]
}

set strips {}
set strip {}
set size 0
set done 0
set core_chains [expr {$chain_count - 1}]
foreach entry $keyed {
  lappend strip [lindex $entry 2]
  incr size [llength [lindex $entry 2 3]]
  if {$size >= round(double($core_flops) * ([llength $strips] + 1) / $core_chains) - $done} {
    lappend strips $strip
    incr done $size
    set strip {}
    set size 0
  }
}
if {[llength $strip]} {
  lappend strips $strip
}
if {[llength $strips] != $core_chains} {
  error "core flops gave [llength $strips] strips, not $core_chains"
}

set new_orders [dict create]
set west [[$block getCoreArea] xMin]
for {set index 0} {$index < $core_chains} {incr index} {
  set strip [lindex $strips $index]
  set groups [dict create]
  foreach element $strip {
    dict lappend groups [lindex $element 0] $element
  }
  set middle [lindex [centre $strip] 1]
  set lower {}
  set upper {}
  dict for {leaf members} $groups {
    set leaf_centre [centre $members]
    if {[lindex $leaf_centre 1] < $middle} {
      lappend lower [list [lindex $leaf_centre 0] $members]
    } else {
      lappend upper [list [lindex $leaf_centre 0] $members]
    }
  }
  set here [list $west $middle]
  set ordered {}
  foreach group [concat [lsort -real -index 0 $lower] [lsort -real -decreasing -index 0 $upper]] {
    set tour [leaf_tour [lindex $group 1] $here]
    set here [lindex $tour end 2]
    foreach element $tour {
      lappend ordered {*}[lindex $element 3]
    }
  }
  dict set new_orders $index $ordered
}

# The register port chain keeps its flops, leaf by leaf
lassign [lindex $chains end] index source out_tap flops
set ordered {}
foreach element [reorder [chain_elements $flops] [location [lindex $flops 0]]] {
  lappend ordered {*}[lindex $element 3]
}
dict set new_orders $index $ordered

# Restitch
set record [open $flow_dir/4_cts_scan_chains.txt w]
puts $record "# chain index, clock, length, scan_in, scan_out, parity at scan_out"
puts $record "# then a line a flop from scan_in to scan_out: position, name, parity at its QN"
set links_before 0
set links_after 0
set total_links 0
foreach chain $chains {
  lassign $chain index source out_tap flops
  set ordered [dict get $new_orders $index]
  incr links_before [leaf_links $flops]
  incr links_after [leaf_links $ordered]
  incr total_links [expr {[llength $flops] - 1}]

  set net $source
  set position 0
  set lines {}
  foreach inst $ordered {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
    incr position
    lappend lines "$position [string map {\\ {}} [$inst getName]] [expr {$position % 2}]"
  }
  $out_tap disconnect
  $out_tap connect $net
  set clock [expr {$index == $chain_count - 1 ? "csr_clk" : "core_clk"}]
  puts $record "chain $index $clock [llength $ordered] scan_in\[$index\] scan_out\[$index\] [expr {[llength $ordered] % 2}]"
  puts $record [join $lines "\n"]
}
close $record
set listed 0
dict for {index ordered} $new_orders {
  incr listed [llength $ordered]
}
set traced 0
foreach chain $chains {
  incr traced [llength [lindex $chain 3]]
}
if {$listed != $traced || [llength [lsort -unique [concat {*}[dict values $new_orders]]]] != $traced} {
  error "reordering lost or repeated flops: $traced traced, $listed restitched"
}

# Buffers left without a load
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![is_buffer $inst] || [$inst isDoNotTouch]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getBTerms]] || [llength [$output getITerms]] > 1)} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    set again 1
  }
}

set scan_summary [format "scan links on one leaf net: %d of %d before reordering, %d after; %d buffers left without load removed" \
  $links_before $total_links $links_after $removed]
puts $scan_summary
