# Layout picture

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Draw cells, macros and any signal wires without the grid
save_image -resolution 2.0 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)
puts "Wrote $::env(IMAGE_FILE)"
