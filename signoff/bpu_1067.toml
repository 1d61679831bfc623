# Release 2.0 at the 1,067 MHz grade
include = "signoff/bpu_1067.limits.toml"
design = "design_1067.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/7_eco.odb"
gds = "build/flow/7_eco.gds"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/bpu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bpu_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# Resets pass the reset synchronizer only
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "csr_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, synchronized in their own domains"

# Scan port budgets, half the chain clock's period outside the block
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]",
        "scan_in[8]", "scan_in[9]", "scan_in[10]", "scan_in[11]", "scan_in[12]", "scan_in[13]", "scan_in[14]", "scan_in[15]"]
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]",
        "scan_out[8]", "scan_out[9]", "scan_out[10]", "scan_out[11]", "scan_out[12]", "scan_out[13]", "scan_out[14]", "scan_out[15]"]
modes = ["func"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Functional port budgets held in the shift mode
[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "pred_*"
modes = ["shift"]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "redir_*"
modes = ["shift"]
input_ns = [0.0, 0.580]

[[timing.port]]
name = "ret_*"
modes = ["shift"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

[[timing.port]]
name = ["csr_req", "csr_write", "csr_addr", "csr_wdata", "csr_ack", "csr_rdata"]
modes = ["shift"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# Ports that the function leaves constant or unread
[[allow]]
what = "constant_output"
names = ["pred_meta[64]", "pred_meta[65]", "pred_meta[66]", "pred_meta[67]", "pred_meta[68]", "pred_meta[69]",
         "pred_meta[70]", "pred_meta[71]", "pred_meta[94]", "pred_meta[95]"]
reason = "at NUM_FEATURES = 8 the ninth bank index (bits 71:64) is zero, and bits 95:94 are zero at every size"

[[allow]]
what = "unread_input"
names = ["req_addr[0]", "req_addr[1]", "req_addr[2]", "req_addr[3]", "req_addr[4]", "req_addr[5]"]
reason = "the byte offset inside the 64-byte fetch block enters no hash"

[[allow]]
what = "unread_input"
names = ["csr_wdata[8]", "csr_wdata[9]", "csr_wdata[10]", "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]",
         "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]",
         "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]",
         "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "every writable register is 8 bits wide or less"

[[allow]]
what = "unread_input"
names = ["ret_meta[64]", "ret_meta[65]", "ret_meta[66]", "ret_meta[67]", "ret_meta[68]", "ret_meta[69]",
         "ret_meta[70]", "ret_meta[71]", "ret_meta[80]", "ret_meta[81]", "ret_meta[82]", "ret_meta[83]",
         "ret_meta[94]", "ret_meta[95]"]
reason = "training needs neither the ninth bank index (zero at NUM_FEATURES = 8), the tag, which only a redirect uses, nor the zero bits 95:94"

# Register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_csr.core_ack", "u_csr.ctrl_enable", "u_csr.request_level", "u_csr.seed", "u_front.clear_busy",
        "u_core_reset.reset", "u_csr_reset.reset"]
reason = "levels on two-flop synchronizers: the request and acknowledge of the command handshake, enable, the seed (loaded once three samples agree), clear busy, and each domain's reset as seen by the other"

[[crossing]]
scheme = "qualified"
from = ["u_csr.command", "u_csr.read_command"]
reason = "the command code is held from the request level's rise to the acknowledge, and the core acts on it only once the synchronized request level rises"

[[crossing]]
scheme = "qualified"
from = ["u_csr.read_hold"]
to = ["csr_rdata"]
reason = "the read hold is loaded before the acknowledge rises, and csr_rdata takes it only once the synchronized acknowledge is seen"
