# Filler, supply connections, final database and GDS of bpu
set flow_dir $::env(FLOW_DIR)
set stem $::env(FINISH_TO)
set_thread_count $::env(NUM_THREADS)

read_db $flow_dir/$::env(FINISH_FROM).odb

# Filler and supplies
# Plain filler only: decap placed after routing can break spacing to wires.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# Final database, DEF and netlist
# The netlist leaves out cells with supply pins only (taps and filler).
write_db $flow_dir/$stem.odb
write_def $flow_dir/$stem.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $flow_dir/$stem.v

# GDS
# KLayout reads the LEFs named in the technology file relative to the DEF's
# folder, and without them it drops every via with a warning only. The
# technology file is therefore generated next to the DEF.
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $::env(KLAYOUT_TECH) --output $flow_dir/klayout.lyt \
  --lef-files $::env(TECH_LEF) {*}$::env(SC_LEFS) $::env(MACRO_LEF) \
  --reference-dir $flow_dir
set ::env(GDS_ALLOW_EMPTY) $::env(MACRO_NAME)
exec $::env(KLAYOUT) -zz -rd design_name=$::env(DESIGN_TOP) \
  -rd in_def=$flow_dir/$stem.def -rd in_files=$::env(GDS_FILES) \
  -rd seal_file= -rd layer_map= -rd out_file=$flow_dir/$stem.gds \
  -rd tech_file=$flow_dir/klayout.lyt -r $::env(STREAM_SCRIPT) \
  > $flow_dir/${stem}_stream.log 2>@1
