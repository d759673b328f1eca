include = ["signoff/camas_mud.limits.toml", "signoff/camas_mud.common.toml"]
design = "design.json"

# rtl/ and the bench of tb/ through the whole flow
[files]
synth = "build/camas_mud/synth.v"
def = "build/camas_mud/final.def"
gds = "build/camas_mud/final.gds"
