include = ["signoff/camas_mud.limits.toml", "signoff/camas_mud.common.toml"]

# The ECO changes no logic, so the synthesized netlist of the frozen design
# stands for it.
[files]
synth = "build/camas_mud/synth.v"
def = "build/camas_mud_eco/final.def"
gds = "build/camas_mud_eco/final.gds"

# FROZEN LAYOUT
# A metal-only change: every cell, fill included, stays where the base layout
# has it. On the signal layers only the nets of the patch differ, as make
# eco-trial lists them in build/camas_mud_eco/reports/routing.txt.
[frozen]
start = "build/camas_mud/final.def"
keep = ["base_layers", "pins", "outline"]
layers = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4"]
except = [
  "_024433_",                 # inverter pair: now drives the first spare inverter only
  "eco_trial_0_0",            # inverter pair: between the two spare inverters
  "eco_trial_0_out",          # inverter pair: the second inverter to the old loads
  "_043010_",                 # buffer: now drives the spare buffer only
  "eco_trial_1_out",          # buffer: the spare buffer to the old loads
  "_012615_",                 # mux2: now drives the spare mux2's A0 only
  "eco_trial_2_out",          # mux2: the spare mux2 to the old loads
  "net4526",                  # inverter pair: now drives the first spare inverter only
  "eco_trial_3_0",            # inverter pair: between the two spare inverters
  "eco_trial_3_out",          # inverter pair: the second inverter to the old loads
  "clk_core_tree8_L0_6_net",  # clk_core leaf that gains the spare flop's clock pin
  "spare_86_lo",              # tie nets that lose the inputs of the spares put to use
  "spare_49_lo",
  "spare_135_lo",
  "spare_38_lo",
  "spare_129_lo",
]
reason = "the trial ECO routes these nets again: four nets pass through spare gates, the spare flop joins a clock leaf with its data and scan inputs still tied, and the spares' tie nets lose the inputs that now carry signals"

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

[[goal]]
figure = "nets_rerouted"
max = 20
