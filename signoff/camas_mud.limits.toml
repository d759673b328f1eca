kind = "block"
kit = "sky130hd"
cells = 74000                  # ceiling: twice the estimate of 37,000

[limits]
ir_drop_pct = 3                # per rail, VDD and VSS

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 9.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0

# CORNERS
[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# CLOCKS
# setup uncertainty 3% of each period, hold 50 ps
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 12.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 24.0
uncertainty_ns = [0.05, 0.72]

[[timing.clock]]
name = "clk_rx"
modes = ["func"]
period_ns = 19.23
uncertainty_ns = [0.05, 0.577]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# PORTS
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 8.7]

[[timing.port]]
name = "sb_*"
modes = ["func"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 5.4]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

# THROUGHPUT
# longest paired burst, from its start to its last soft-bit word accepted
[[goal]]
figure = "bench_burst_cycles"
max = 3600

# eight carriers within 96 symbol periods of slot end (96 x 48/13 us at 12.0 ns)
[[goal]]
figure = "bench_slot_cycles"
max = 29538

# OUTLINE
# 45% starting utilization at 1.3 to 1 on the frozen netlist (673,918 um2 of
# standard cells with scan flops, 2,088,656 um2 of SRAMs): core 2,824.86 x
# 2,173.28 um, die 2,845.10 x 2,195.04 um
[[goal]]
figure = "die_area_um2"
max = 6246000
