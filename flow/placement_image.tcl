# Placement picture

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PLACED_DEF)

# Draw the cells and macros without the grid
save_image -resolution 2.0 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PLACEMENT_IMAGE)
puts "Wrote $::env(PLACEMENT_IMAGE)"
