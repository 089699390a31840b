# EUROPA-LDPC decoder pool: limits from the specification

kind = "block"
kit = "asap7"
cells = 160000                    # ceiling: twice the planned 80,000 placed cells

# Functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.7092                # 1.41 GHz
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0                  # 100 MHz, asynchronous to core_clk
uncertainty_ns = [0.008, 0.021]

# Scan shift at 100 MHz on both clocks
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# AXI4-Stream ports, neighbour abuts
[[timing.port]]
name = "rd_*"
modes = ["func"]
input_ns = [0.0, 0.284]
output_ns = [0.0, 0.284]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 0.284]
output_ns = [0.0, 0.284]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

# Descriptor, request and completion ports
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "cpl_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

# Register ring on ring_clk
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.5]
load_ff = 2.0

[limits]
ir_drop_pct = 3

[power.macro_mw]
fakeram7_256x256 = 4.0
fakeram_256x128 = 2.0
fakeram7_64x256 = 2.0

[routing]
top_layer = "M7"

# Throughput of the sustained workload
[[goal]]
figure = "bench_iteration_cycles"
max = 2900

[[goal]]
figure = "decoder_cycles_per_codeword"    # 5,800 cycles a codeword with four decoders
value = "bench_codeword_interval_cycles * bench_decoders"
max = 23200

# Outline fixed at RTL freeze: die 389.664 x 280.800 um (56% start utilization, 1.39:1)
[[goal]]
figure = "die_area_um2"
min = 109400
max = 109440
