# Limits of the bpu block at its 1,067 MHz grade (LPDDR5X 8533 MT/s divided by eight),
# from its specification. The outline, pins and port budgets are those of the 937.5 MHz grade.
kind = "block"
kit = "asap7"

# Twice the specification's planned ~50,000 cells, since synthesis settings alone
# move the count by half; the sign-off command bars synthesis at 1.5 times this
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The specification's 4 mW for each SRAM at 937.5 MHz, scaled to 1,066.7 MHz (estimate)
[power]
macro_mw.fakeram_256x128 = 4.55

# Clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "csr_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.032]

# Clocks, scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

# Drivers and loads
[[timing.port]]
name = ["core_clk", "csr_clk"]
modes = ["func", "shift"]
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Port budgets, functional mode
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "pred_*"
modes = ["func"]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "redir_*"
modes = ["func"]
input_ns = [0.0, 0.580]

[[timing.port]]
name = "ret_*"
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

[[timing.port]]
name = ["csr_req", "csr_write", "csr_addr", "csr_wdata", "csr_ack", "csr_rdata"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# Bench figures
[[goal]]
figure = "bench_latency_cycles"
max = 8

[[goal]]
figure = "bench_blocks_per_kcycle"
min = 1000

[[goal]]
figure = "bench_blocks_per_kcycle_training"
min = 800

# The 937.5 MHz grade's outline, so that either grade fills the same slot: a
# 234.90 x 156.60 um die (width 1.5 times height)
[[goal]]
figure = "die_area_um2"
min = 36784
max = 36786
