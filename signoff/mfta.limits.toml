# Media flow timing analyzer, IHP SG13G2, from the requirements
kind = "block"
kit = "ihp-sg13g2"
cells = 210000                 # ceiling: twice the planned 105,000

[limits]
ir_drop_pct = 2.5              # static drop per rail

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # TopMetal2 is the chip's

[timing]
max_delay_ns = 7.692           # crossings bounded within one clk period

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.692              # 130 MHz
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 20.0               # 50 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = ["reg_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# PORTS
[[timing.port]]
name = ["rec_valid", "rec_data", "rec_ready"]
modes = ["func"]
input_ns = [0.0, 2.9]          # parser adjacent
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["evt_valid", "evt_data", "evt_ready"]
modes = ["func"]
input_ns = [0.0, 3.8]          # capture controller across the die
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# THROUGHPUT
[[goal]]
figure = "bench_mrecords_per_s"  # all lanes loaded, input always valid
min = 119.0

[[goal]]
figure = "bench_lane_mrecords_per_s"  # one lane saturated
min = 65.0

# OUTLINE
# Fixed at RTL freeze: 62% utilization at 3:2, die 3120.48 x 2090.34 um
[[goal]]
figure = "die_area_um2"
min = 6522000.0
max = 6523000.0
