read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# PICTURE
# Power straps and routing are hidden, so macros and cells stay readable.
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  $::env(IMAGE)
