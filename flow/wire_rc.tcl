# Wire RC for the flow's parasitic estimates: the kit's layer and via values,
# scaled to the sign-off extraction of this block
# The kit's values were correlated on other designs. On the routed closure
# layout (run clean-2), the global-route estimates with them read setup at SS
# as +14.0 ps where the extraction of the same wiring read -74.8 ps, with wire
# capacitance 4.5% over the estimate in total and the long, buffered select
# nets of the history unit 20 to 30% slower. Resistance scaled by 1.5 and
# capacitance by 1.05 made the same estimates read -87.9 ps (total negative
# slack -1,607 against -1,523 ps), so repair before routing sees the wiring
# as it will be extracted. WIRE_R_SCALE and WIRE_C_SCALE hold the factors.
set rc_file [open $::env(KIT_SETRC_TCL)]
set rc_lines [split [read $rc_file] \n]
close $rc_file
set rc_commands 0
foreach rc_line $rc_lines {
  set rc_line [string trim $rc_line]
  if {$rc_line eq "" || [string index $rc_line 0] eq "#"} {
    continue
  }
  set rc_command [lindex $rc_line 0]
  if {$rc_command ni {set_layer_rc set_wire_rc}} {
    error "wire_rc.tcl: unexpected line in $::env(KIT_SETRC_TCL): $rc_line"
  }
  set rc_args {}
  set rc_words [lrange $rc_line 1 end]
  for {set rc_index 0} {$rc_index < [llength $rc_words]} {incr rc_index} {
    set rc_word [lindex $rc_words $rc_index]
    switch -- $rc_word {
      -resistance - -capacitance {
        set rc_scale [expr {$rc_word eq "-resistance" ? $::env(WIRE_R_SCALE) : $::env(WIRE_C_SCALE)}]
        incr rc_index
        lappend rc_args $rc_word [expr {[lindex $rc_words $rc_index] * $rc_scale}]
      }
      -layer - -via {
        incr rc_index
        lappend rc_args $rc_word [lindex $rc_words $rc_index]
      }
      -signal - -clock {
        lappend rc_args $rc_word
      }
      default {
        error "wire_rc.tcl: unknown word $rc_word in: $rc_line"
      }
    }
  }
  $rc_command {*}$rc_args
  incr rc_commands
}
if {$rc_commands < 10} {
  error "wire_rc.tcl: only $rc_commands RC commands read from $::env(KIT_SETRC_TCL)"
}
