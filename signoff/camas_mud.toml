include = ["signoff/camas_mud.limits.toml", "signoff/camas_mud.common.toml"]
design = "design.json"

# rtl/ and the bench of tb/ through the whole flow
[files]
synth = "build/camas_mud/synth.v"
def = "build/camas_mud/final.def"
gds = "build/camas_mud/final.gds"

# POWER
# Release 2.0 is a respin for power: at least 10% under release 1.4's
# 144.5 mW at tt on the bench's workload activity.
[[goal]]
figure = "power_mw"
max = 130.0
