# Global route settings

source [file join [file dirname [info script]] padding.tcl]

# Keep the upper clock tree on met3 and met4 and signals below met5
set_routing_layers -signal met1-met4 -clock met3-met4

# Leave room on the lower layers for the detailed router. Set here and not in the
# floorplan, because the placer reads these values too and then packs too tightly.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
