# Utilization and outline of the floorplan
set target 54.0
set tolerance 0.5
set aspect_target 1.5
read_db $::env(CHECK_FLOORPLAN)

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

set pass [expr {abs($utilization - $target) <= $tolerance && [$die dx] == round($aspect_target * [$die dy])}]
set line [format "utilization: %s %.2f%% of the core at the floorplan (target %.0f%% within %.1f), outline %.2f x %.2f um, width %.3f times height (target %.1f to the database unit)" \
  [expr {$pass ? "PASS" : "FAIL"}] $utilization $target $tolerance [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] \
  $aspect $aspect_target]
set result [open $::env(CHECK_DIR)/utilization.txt w]
puts $result $line
close $result
puts $line
