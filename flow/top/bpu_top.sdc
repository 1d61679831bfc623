# bpu_top constraints, functional mode (ps)

# Clocks
# The clocks are ideal. OpenSTA then clocks the block's registers on the
# ideal edge, as a balanced chip tree would, and puts the block's clock pin
# earlier by the clock tree path of its Liberty model. The core period,
# top_period, is set by top_timing.tcl for the grade under test.
create_clock -name core_clk -period $::top_period [get_ports core_clk]
create_clock -name csr_clk -period 4000.0 [get_ports csr_clk]
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_clock_groups -asynchronous -group core_clk -group csr_clk
set_case_analysis 0 [get_ports scan_en]

# Top ports
# Only the paths between the top's flops and the block are of interest.
set_false_path -from [all_inputs -no_clocks]
set_false_path -to [all_outputs]

# Port budgets
# The outside share of each port path is given to the top's own flop. A flop
# that drives the block gets the input budget as its clock-to-output delay,
# and a flop that the block drives gets the output budget as its setup time,
# so each path meets the period only when the block's arc fits in the rest.
# Both are 0 for hold, the minimum external delay of the block's constraints.
set budgeted 0
proc budget_flops {patterns} {
  set flops {}
  foreach pattern $patterns {
    set found [get_cells -quiet $pattern]
    if {![llength $found]} {
      error "no top flop matches $pattern"
    }
    lappend flops {*}$found
  }
  incr ::budgeted [llength $flops]
  return $flops
}

proc input_budget {budget patterns} {
  foreach flop [budget_flops $patterns] {
    set clock_pin [get_pins -of_objects $flop -filter "lib_pin_name == CLK"]
    set output_pin [get_pins -of_objects $flop -filter "lib_pin_name == QN"]
    set_assigned_delay -cell -max -from $clock_pin -to $output_pin $budget
    set_assigned_delay -cell -min -from $clock_pin -to $output_pin 0
  }
}

proc output_budget {budget patterns} {
  foreach flop [budget_flops $patterns] {
    set clock_pin [get_pins -of_objects $flop -filter "lib_pin_name == CLK"]
    set data_pin [get_pins -of_objects $flop -filter "lib_pin_name == D"]
    set_assigned_check -setup -from $clock_pin -to $data_pin $budget
    set_assigned_check -hold -from $clock_pin -to $data_pin 0
  }
}

# Request and prediction
input_budget 480 {req_valid_reg.* req_addr_reg.* req_mask_reg.*}
output_budget 530 {req_ready_reg.* pred_*_reg.*}

# Redirect and retire
input_budget 580 redir_*_reg.*
input_budget 430 {ret_valid_reg.* ret_meta_reg.* ret_outcome_reg.*}
output_budget 430 ret_ready_reg.*

# Register port
input_budget 1600 {csr_req_reg.* csr_write_reg.* csr_addr_reg.* csr_wdata_reg.*}
output_budget 1600 {csr_ack_reg.* csr_rdata_reg.*}

# Scan ports
# The functional mode gives them half of their clock's period.
input_budget [expr {0.5 * $::top_period}] scan_in_reg.*
output_budget [expr {0.5 * $::top_period}] scan_out_reg.*
input_budget 2000 scan_in_csr_reg.*
output_budget 2000 scan_out_csr_reg.*

set flop_count [llength [get_cells -filter "ref_name == DFFHQNx1_ASAP7_75t_L" *]]
if {$budgeted != $flop_count} {
  error "$budgeted of the $flop_count top flops have a budget"
}
