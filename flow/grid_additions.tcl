# Grid additions

set grid_scripts [file dirname [file normalize [info script]]]
source $grid_scripts/macro_bars.tcl
source $grid_scripts/grid_ties.tcl
source $grid_scripts/supply_pins.tcl
