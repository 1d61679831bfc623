# bpu constraints shared by the functional and shift modes (ps, fF)
# bpu_func.sdc and bpu_shift.sdc set core_period, csr_period and scan_enable.

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 32 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Register port clock
create_clock -name csr_clk -period $csr_period [get_ports csr_clk]
set_clock_uncertainty -setup 32 [get_clocks csr_clk]
set_clock_uncertainty -hold 8 [get_clocks csr_clk]

# After the clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan enable
# scan_en selects SI at every scan flop and opens every clock gate, so each mode
# holds it at its own value: 0 in func, 1 in shift.
set_case_analysis $scan_enable [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {core_clk csr_clk}]
set_load 4 [all_outputs]

# Derates
# The fakeram model has a typical view only, so its delays get 10% each way.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Port budgets count from the mean clock arrival at the registers. The functional
# ports keep their budgets in the shift mode too.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set csr_outside [at_mean_arrival csr_clk]

# Request port
set_input_delay {*}$core_outside -max 480 [get_ports {req_valid req_addr* req_mask*}]
set_input_delay {*}$core_outside -min 0 [get_ports {req_valid req_addr* req_mask*}]
set_output_delay {*}$core_outside -max 530 [get_ports req_ready]
set_output_delay {*}$core_outside -min 0 [get_ports req_ready]

# Prediction port
set_output_delay {*}$core_outside -max 530 [get_ports pred_*]
set_output_delay {*}$core_outside -min 0 [get_ports pred_*]

# Redirect port
set_input_delay {*}$core_outside -max 580 [get_ports redir_*]
set_input_delay {*}$core_outside -min 0 [get_ports redir_*]

# Retire port
set_input_delay {*}$core_outside -max 430 [get_ports {ret_valid ret_meta* ret_outcome*}]
set_input_delay {*}$core_outside -min 0 [get_ports {ret_valid ret_meta* ret_outcome*}]
set_output_delay {*}$core_outside -max 430 [get_ports ret_ready]
set_output_delay {*}$core_outside -min 0 [get_ports ret_ready]

# Register port
set_input_delay {*}$csr_outside -max 1600 [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set_input_delay {*}$csr_outside -min 0 [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set_output_delay {*}$csr_outside -max 1600 [get_ports {csr_ack csr_rdata*}]
set_output_delay {*}$csr_outside -min 0 [get_ports {csr_ack csr_rdata*}]

# Scan ports
# The chip's scan pipeline registers sit at the core's edge, so we give half of
# the chain clock's period to the outside each way: 5000 ps at the 10 ns shift
# period. The SDFH checks SI whatever SE is, so the functional mode times these
# paths too, at half of each clock's period (468.75 ps on core_clk at 937.5 ps, 2000 ps
# on csr_clk). Chains 0 to 14 run on
# core_clk and chain 15 on csr_clk. scan_en's delay is given on core_clk, which
# has all but a few dozen of its loads; both modes hold scan_en by case analysis,
# so sign-off times its paths in neither, and the flow uses the delay while it
# leaves scan_en free for hold repair.
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set core_scan_budget [expr {0.5 * $core_period}]
set csr_scan_budget [expr {0.5 * $csr_period}]
set_input_delay {*}$core_outside -max $core_scan_budget [concat $core_scan [get_ports scan_en]]
set_input_delay {*}$core_outside -min 0 [concat $core_scan [get_ports scan_en]]
set_input_delay {*}$csr_outside -max $csr_scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$csr_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_output_delay {*}$csr_outside -max $csr_scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$csr_outside -min 0 [get_ports {scan_out[15]}]

# Resets
# core_rst_n and csr_rst_n are asynchronous and reach only the first stage of their
# own reset synchronizer. The zero input delay only starts their paths for the timer;
# the bound replaces the setup check, and there is no hold check.
set crossing_bound 900
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock csr_clk [get_ports csr_rst_n]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n csr_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n csr_rst_n}]

# Crossings from csr_clk to core_clk
# The request, reset, enable and seed levels cross on two-flop synchronizers. We bound
# them to 900 ps, under one core period at 937.5 ps, so the eight seed bits, launched on one
# csr_clk edge, reach their first stages within one core sample of each other.
set_max_delay $crossing_bound -ignore_clock_latency -to [get_pins u_csr.u_register_levels.first_stage*/D]
set_false_path -hold -to [get_pins u_csr.u_register_levels.first_stage*/D]

# The command code is held from the request level's rise to the acknowledge, two
# synchronizer stages at least, so the same bound leaves it settled when used.
# Synthesis names its top bit after the net read_command.
set command_code [get_cells {u_csr.command* u_csr.read_command*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $command_code -to [get_clocks core_clk]
set_false_path -hold -from $command_code -to [get_clocks core_clk]

# Crossings from core_clk to csr_clk
# The acknowledge, clear busy and core reset levels cross on two-flop synchronizers.
set_max_delay $crossing_bound -ignore_clock_latency -to [get_pins u_csr.u_core_levels.first_stage*/D]
set_false_path -hold -to [get_pins u_csr.u_core_levels.first_stage*/D]

# The read hold is loaded before the acknowledge rises and is read two csr_clk
# synchronizer stages later, so 900 ps leaves it settled with margin.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_csr.read_hold*] -to [get_clocks csr_clk]
set_false_path -hold -from [get_cells u_csr.read_hold*] -to [get_clocks csr_clk]
