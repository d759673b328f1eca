include = ["signoff/camas_mud.limits.toml", "signoff/camas_mud.common.toml"]

# The newest register revision: its RTL and bench are the patched copy that
# make writes under build/source/, and its layout is the last metal-only
# step of the chain on the frozen design.
design = "build/source/$revision/design.json"

[vars]
revision = "rev03"

[files]
synth = "build/camas_mud_eco/synth.v"
def = "build/camas_mud_eco/final.def"
gds = "build/camas_mud_eco/final.gds"

# FROZEN LAYOUT
# Against release 1.3, the layout that the newest step starts from: every
# cell, fill included, stays where it is, and the pins, the outline and the
# met5 grid do not change. On li1 to met4 only the nets of the newest patch
# differ, as reports/routing.txt of its step lists them.
[frozen]
start = "build/camas_mud_rev02/final.def"
keep = ["base_layers", "pins", "outline"]
layers = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]
except = [
  "u_cfg_regs.irq_master",        # the master enable's output, on the spare flop
  "eco_rev02_master_d",           # the master enable's next state, with the reset to 1
  "eco_rev02_master_next",        # IRQ_ENABLE bit 31 written or held
  "eco_rev02_write_master",       # IRQ_ENABLE written with byte strobe 3
  "clk_cfg_tree9_L0_14_net",      # clk_cfg leaf that gains the master enable's clock pin
  "net6571",                      # IRQ_ENABLE write select, now also into the strobe 3 gate
  "u_cfg_regs.w_strb\\[3\\]",     # byte strobe 3, now also into the strobe 3 gate
  "u_cfg_regs.w_data\\[31\\]",    # write data bit 31, now also into the master enable
  "_011843_",                     # clk_cfg reset, now also into the master enable
  "net5237",                      # cfg_irq's old next state, now into the mask gate
  "eco_rev02_irq_d",              # cfg_irq's next state, masked by the master enable
  "net4565",                      # IRQ_ENABLE read select, now also into bit 31's read term
  "_000820_",                     # read start (low), now also into the bit 31 and ID terms
  "eco_rev02_read_master_n",      # bit 31's read term, before the read start
  "eco_rev02_read_master_near",   # bit 31's read term, into the spare buffer
  "eco_rev02_read_master",        # bit 31's read term, buffered toward read data bit 31
  "net11778",                     # hold select of read data bit 31, now through its new OR
  "net12824",                     # read data bit 31's output, now also selecting its new mux2
  "eco_rev02_rdata31_hold",       # bit 31's hold select or its read term
  "eco_rev02_rdata31_held",       # bit 31's held value or its read term
  "_000779_",                     # low register space not addressed, now also into the ID decode
  "_000756_",                     # register index not 0, now also into the ID decode
  "eco_rev02_read_id",            # ID addressed
  "eco_rev02_read_id_go",         # ID read starts
  "eco_rev02_read_id_go_n",       # ID read starts, inverted
  "net13382",                     # read data load, now also into bit 0's hold select
  "net13420",                     # hold select of read data bit 0, which now takes the new NAND
  "_000887_",                     # bit 0's held value, now through its new OR
  "eco_rev02_rdata0_hold",        # bit 0's hold select or an ID read
  "eco_rev02_rdata0_held",        # bit 0's held value or an ID read, which clears it
  "_000924_",                     # bit 1's held value, now through its new AND
  "eco_rev02_rdata1_held",        # bit 1's held value, low on an ID read, which sets it
  "spare_50_lo",                  # tie nets that lose the inputs of the spares put to use
  "spare_51_lo",
  "spare_59_lo",
  "spare_74_lo",
  "spare_89_lo",
]
reason = "the patch of register revision 0x02 connects these nets to spare cells, and the router routes them again; every other net is held"

# ECO TARGETS
# Metal only: no cell added, removed, resized or moved, and the router
# touches only the nets of the patch.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
