# About 80,000 cells with scan, so every tool gets three times its time-out
patience = 3

# clk_cfg is clk_core halved at the chip clock generator with aligned edges
related_clocks = [["clk_core", "clk_cfg"]]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
# Run-time LEF copies with an antenna gate area on every input pin
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/camas_mud/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/camas_mud/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["*.u_macro/addr0", "*.u_macro/addr1", "*.u_macro/wmask0"]
reason = "the SRAM view limits address and mask slew to 0.04 ns, which no kit cell drives, so these pins are held to the design limit of 1.0 ns in the SDC"

# SCAN PORT BUDGETS
# These budgets are our own. In func each scan port gets half the period of
# its chain's clock, at least 6 ns. In shift every port gets half the scan_clk
# period, since the tester holds functional inputs and ignores outputs.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "sb_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n", "rst_rx_n"]
modes = ["func"]
reason = "asynchronous reset ports, each taken by the two-flop synchroniser of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_front.write_gray", "u_rx_front.read_gray"]
reason = "Gray pointers of the sample FIFO between clk_rx and clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_rstsync_core.u_sync.q", "u_rstsync_rx.u_sync.q"]
reason = "a synchronised reset seen by the other domain through its own synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_rx_front.storage"]
reason = "FIFO words, read only once the synchronised write pointer shows them written"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_araddr[0]", "cfg_araddr[1]"]
reason = "registers and coefficient words are 32-bit, so the interface ignores byte address bits 1 and 0"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# POWER SOURCES
# Both ends of every met5 strap that crosses the block, where the chip's
# straps continue. Written by signoff/power_sources.py from the routed DEF.
[power]
sources.VDD = [
  ["met5", 1.6, 93.68],
  ["met5", 2835.22, 93.68],
  ["met5", 1.6, 176.48],
  ["met5", 2835.22, 176.48],
  ["met5", 1.6, 259.28],
  ["met5", 2835.22, 259.28],
  ["met5", 1.6, 342.08],
  ["met5", 2835.22, 342.08],
  ["met5", 1.6, 424.88],
  ["met5", 2835.22, 424.88],
  ["met5", 1.6, 507.68],
  ["met5", 2835.22, 507.68],
  ["met5", 1.6, 590.48],
  ["met5", 2835.22, 590.48],
  ["met5", 1.6, 673.28],
  ["met5", 2835.22, 673.28],
  ["met5", 1.6, 756.08],
  ["met5", 2835.22, 756.08],
  ["met5", 1.6, 838.88],
  ["met5", 2835.22, 838.88],
  ["met5", 1.6, 921.68],
  ["met5", 2835.22, 921.68],
  ["met5", 1.6, 1004.48],
  ["met5", 2835.22, 1004.48],
  ["met5", 1.6, 1087.28],
  ["met5", 2835.22, 1087.28],
  ["met5", 1.6, 1170.08],
  ["met5", 2835.22, 1170.08],
  ["met5", 1.6, 1252.88],
  ["met5", 2835.22, 1252.88],
  ["met5", 1.6, 1335.68],
  ["met5", 2835.22, 1335.68],
  ["met5", 1.6, 1418.48],
  ["met5", 2835.22, 1418.48],
  ["met5", 1.6, 1501.28],
  ["met5", 2835.22, 1501.28],
  ["met5", 1.6, 1584.08],
  ["met5", 2835.22, 1584.08],
  ["met5", 1.6, 1666.88],
  ["met5", 2835.22, 1666.88],
  ["met5", 1.6, 1749.68],
  ["met5", 2835.22, 1749.68],
  ["met5", 1.6, 1832.48],
  ["met5", 2835.22, 1832.48],
  ["met5", 1.6, 1915.28],
  ["met5", 2835.22, 1915.28],
  ["met5", 1.6, 1998.08],
  ["met5", 2835.22, 1998.08],
  ["met5", 1.6, 2080.88],
  ["met5", 2835.22, 2080.88],
  ["met5", 1.6, 2163.68],
  ["met5", 2835.22, 2163.68],
]
sources.VSS = [
  ["met5", 1.6, 52.28],
  ["met5", 2835.22, 52.28],
  ["met5", 1.6, 135.08],
  ["met5", 2835.22, 135.08],
  ["met5", 1.6, 217.88],
  ["met5", 2835.22, 217.88],
  ["met5", 1.6, 300.68],
  ["met5", 2835.22, 300.68],
  ["met5", 1.6, 383.48],
  ["met5", 2835.22, 383.48],
  ["met5", 1.6, 466.28],
  ["met5", 2835.22, 466.28],
  ["met5", 1.6, 549.08],
  ["met5", 2835.22, 549.08],
  ["met5", 1.6, 631.88],
  ["met5", 2835.22, 631.88],
  ["met5", 1.6, 714.68],
  ["met5", 2835.22, 714.68],
  ["met5", 1.6, 797.48],
  ["met5", 2835.22, 797.48],
  ["met5", 1.6, 880.28],
  ["met5", 2835.22, 880.28],
  ["met5", 1.6, 963.08],
  ["met5", 2835.22, 963.08],
  ["met5", 1.6, 1045.88],
  ["met5", 2835.22, 1045.88],
  ["met5", 1.6, 1128.68],
  ["met5", 2835.22, 1128.68],
  ["met5", 1.6, 1211.48],
  ["met5", 2835.22, 1211.48],
  ["met5", 1.6, 1294.28],
  ["met5", 2835.22, 1294.28],
  ["met5", 1.6, 1377.08],
  ["met5", 2835.22, 1377.08],
  ["met5", 1.6, 1459.88],
  ["met5", 2835.22, 1459.88],
  ["met5", 1.6, 1542.68],
  ["met5", 2835.22, 1542.68],
  ["met5", 1.6, 1625.48],
  ["met5", 2835.22, 1625.48],
  ["met5", 1.6, 1708.28],
  ["met5", 2835.22, 1708.28],
  ["met5", 1.6, 1791.08],
  ["met5", 2835.22, 1791.08],
  ["met5", 1.6, 1873.88],
  ["met5", 2835.22, 1873.88],
  ["met5", 1.6, 1956.68],
  ["met5", 2835.22, 1956.68],
  ["met5", 1.6, 2039.48],
  ["met5", 2835.22, 2039.48],
  ["met5", 1.6, 2122.28],
  ["met5", 2835.22, 2122.28],
]
