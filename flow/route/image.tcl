read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# PICTURE
# Supply straps would cover the signal wires, so they are hidden.
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  $::env(IMAGE)
