# Starting utilization and outline of the floorplan
set limit [expr {100.0 * $::env(MAX_START_UTIL)}]
set aspect_target 1.5
read_db $::env(CHECK_FLOORPLAN)

# Release 1.2's die size, from the first SIZE line of its pin table
set table [open flow/pins_rel12.txt]
while {[gets $table row] >= 0} {
  if {[lindex $row 0] eq "SIZE"} {
    lassign [lrange $row 1 2] release_width release_height
    break
  }
}
close $table

# Standard cells and SRAMs over the core, before taps and repair
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] / $dbu * [$master getHeight] / $dbu}]
}
set core [$block getCoreArea]
set die [$block getDieArea]
set utilization [expr {100.0 * $used / ([$core dx] / $dbu * [$core dy] / $dbu)}]
set aspect [expr {double([$die dx]) / [$die dy]}]

set pass [expr {$utilization <= $limit && [$die dx] == round($aspect_target * [$die dy])
                && [$die dx] == round($release_width * $dbu) && [$die dy] == round($release_height * $dbu)}]
set line [format "utilization: %s %.2f%% of the core at the floorplan (at most %.0f%%), outline %.3f x %.3f um (release 1.2 %.3f x %.3f um), width %.3f times height (%.1f to the database unit)" \
  [expr {$pass ? "PASS" : "FAIL"}] $utilization $limit [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] \
  $release_width $release_height $aspect $aspect_target]
set result [open $::env(CHECK_DIR)/utilization.txt w]
puts $result $line
close $result
puts $line
