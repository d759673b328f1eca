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
  "u_cfg_regs.irq_master",        # the master enable now drives bit 31's new read inverter, not the read NAND
  "eco_rev03_master_n",           # the inverted master enable into bit 31's read NAND
  "u_cfg_regs.w_data\\[31\\]",    # write data bit 31 now drives the new write inverter, not the mux
  "eco_rev03_wdata31_n",          # the inverted write data into the master enable's mux
  "_000887_",                     # bit 0's held value back on its read data cell, off the freed OR
  "net13420",                     # bit 0's hold select back on its read data cell, off the freed NAND
  "net13382",                     # read data load, loses the freed NAND's input
  "eco_rev02_read_id_go",         # ID read start, loses the freed OR's input
  "eco_rev02_read_id_go_n",       # ID read start inverted, loses the freed NAND's input (still feeds bit 1)
  "eco_rev02_rdata0_hold",        # deleted with the freed NAND: ID bit 0 reads 1 again
  "eco_rev02_rdata0_held",        # deleted with the freed OR: ID bit 0 reads 1 again
  "spare_50_lo",                  # tie net that gives up the new read inverter's input
  "spare_59_lo",                  # tie net that gives up the new write inverter's input and takes back the freed cells'
]
reason = "the patch of register revision 0x03 connects these nets to spare cells, frees two spares or deletes the nets of ID bit 0's old terms, and the router routes them again; every other net is held"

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
