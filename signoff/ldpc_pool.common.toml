# ============================================================================
# ldpc_pool.common.toml : sign-off settings of the block
# ============================================================================

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros, with the project's own behavioural models
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# ----------------------------------------------------------------------------
# Scan, added in the layout
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan, stitched after global placement and stitched again by clock latency once the clock tree is built"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"

# ----------------------------------------------------------------------------
# Clock and reset drivers, and the shift mode's port budgets
# ----------------------------------------------------------------------------
[[timing.port]]
name = "core_clk"
driver = "BUFx2_ASAP7_75t_R"
[[timing.port]]
name = "ring_clk"
driver = "BUFx2_ASAP7_75t_R"
[[timing.port]]
name = "core_rst_n"
driver = "BUFx2_ASAP7_75t_R"
[[timing.port]]
name = "ring_rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rd_*"
modes = ["shift"]
input_ns = [0.0, 0.284]
output_ns = [0.0, 0.284]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0
[[timing.port]]
name = "dec_*"
modes = ["shift"]
input_ns = [0.0, 0.284]
output_ns = [0.0, 0.284]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0
[[timing.port]]
name = "desc_*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0
[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0
[[timing.port]]
name = "cpl_*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0
[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.5]
load_ff = 2.0

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["desc_data[9]", "desc_data[10]", "desc_data[11]", "desc_data[12]", "desc_data[13]", "desc_data[14]", "desc_data[15]", "desc_data[16]", "desc_data[17]", "desc_data[18]", "desc_data[19]", "desc_data[20]", "desc_data[21]", "desc_data[22]", "desc_data[23]"]
reason = "descriptor bits 23:9 are reserved and ignored by the specification"

[[allow]]
what   = "constant_output"
names  = ["req_data[14]", "req_data[15]", "req_data[16]", "req_data[17]", "req_data[18]", "req_data[19]", "req_data[20]", "req_data[21]", "req_data[22]", "req_data[23]"]
reason = "request bits 23:14 are zero by the interface specification"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.u_sync.stage1_q"]
modes  = ["func"]
reason = "asynchronous core reset pin into the data input of a two-stage synchronizer on core_clk; neither stage nor the distribution register has an asynchronous clear, so the reset asserts and releases three core_clk edges after the pin changes, and only while core_clk runs"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset.u_sync.stage1_q"]
modes  = ["func"]
reason = "asynchronous ring reset pin into the data input of a two-stage synchronizer on ring_clk; neither stage nor the distribution register has an asynchronous clear, so the reset asserts and releases three ring_clk edges after the pin changes, and only while ring_clk runs"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.rst_q"]
modes  = ["func"]
reason = "the synchronized core reset flag reaches the ring node through a two-stage synchronizer on ring_clk"

# The shift mode leaves scan_en free, so the same three synchronizers are
# seen there through the scan flops' data inputs, as in capture.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.u_sync.stage1_q"]
modes  = ["shift"]
reason = "in capture, the core reset pin reaches the data input of the same two-stage synchronizer on core_clk as in the functional mode"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset.u_sync.stage1_q"]
modes  = ["shift"]
reason = "in capture, the ring reset pin reaches the data input of the same two-stage synchronizer on ring_clk as in the functional mode"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.rst_q"]
modes  = ["shift"]
reason = "in capture, the synchronized core reset flag reaches the ring node through the same two-stage synchronizer on ring_clk as in the functional mode"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regfile.access_ack", "u_ring_node.access_request"]
reason = "four-phase register-access handshake, each level through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.access_address", "u_ring_node.access_write", "u_ring_node.access_write_data"]
to     = ["u_regfile.address_q", "u_regfile.write_q", "u_regfile.write_data_q"]
reason = "held by the ring node from before the request rises until the acknowledge is seen, and taken by the register file on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regfile.access_read_data", "u_regfile.access_status"]
to     = ["u_ring_node.answer_data_q", "u_ring_node.answer_status_q"]
reason = "held by the register file from before the acknowledge rises until the request falls, and taken by the ring node on the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Scan ports: a fifth of each mode's core period outside the block
# ----------------------------------------------------------------------------
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.1418]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1418]
load_ff = 2.0

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]
load_ff = 2.0

# ----------------------------------------------------------------------------
# Extra benches
# ----------------------------------------------------------------------------
[[extra_bench]]
top      = "queue_gate_reset_tb"
files    = ["tb/models/fakeram7_256x256.sv", "tb/models/fakeram7_64x256.sv", "tb/models/fakeram_256x128.sv",
            "tb/queue_gate_reset_tb.sv"]
plusargs = ["+seed=1", "+seed=2 +verilator+rand+reset+2 +verilator+seed+21"]

# ----------------------------------------------------------------------------
# Coverage exclusions
# ----------------------------------------------------------------------------
[[coverage.exclude]]
module = "xbar"
text   = ["masters_on(", "for (int master = 0; master < MASTERS; master++) begin"]
reason = "masters_on only builds the message of the double-request assertion, which a passing run never prints"

[[coverage.exclude]]
module = "pool_sched"
text   = ["iterations_d[i] = total[8] ? 8'hFF : total[7:0];"]
reason = "the count saturates only after 256 iterations of 2,816 cycles, over 720,000 cycles of one codeword, about 8 s of the bench's 40 s"
