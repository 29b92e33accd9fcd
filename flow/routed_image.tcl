# Routed layout picture

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ROUTED_DEF_FILE)

# Draw cells, macros and signal wires without the grid
save_image -resolution 2.0 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(ROUTED_IMAGE)
puts "Wrote $::env(ROUTED_IMAGE)"
