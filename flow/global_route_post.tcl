# Power recovery and antenna repair on global routes

# Downsize cells on paths with slack to spare, now that timing is repaired on the
# global routes, whose parasitics lie nearest the routed ones. repair_timing
# -recover_power resized no cell on this design, so it is not run.
source [file join [file dirname [info script]] downsize.tcl]

source [file join [file dirname [info script]] antenna.tcl]
