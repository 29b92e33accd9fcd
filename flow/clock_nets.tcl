# Upper clock tree nets

# Return the clock nets above the last buffer level: those that drive a buffer,
# an inverter or a clock gate with loads of its own, from the port net down
proc upper_clock_nets {port_names} {
  set block [ord::get_db_block]
  set upper {}
  set pending [lmap name $port_names {[$block findBTerm $name] getNet}]
  set visited {}
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $visited [$net getId]]} {
      continue
    }
    dict set visited [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] && ![string match *dlclkp* [$master getName]]} {
        continue
      }
      set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
      set outputs [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
      set gate_clock [expr {[string match *dlclkp* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
      if {!$gate_clock && ([llength $inputs] != 1 || [llength $outputs] != 1)} {
        continue
      }
      set following [[lindex $outputs 0] getNet]
      if {$following eq "NULL"} {
        continue
      }
      set loaded [llength [$following getBTerms]]
      foreach load [$following getITerms] {
        if {[$load isInputSignal]} {
          set loaded 1
        }
      }
      if {$loaded} {
        dict set upper [$net getId] $net
        lappend pending $following
      }
    }
  }
  return [dict values $upper]
}
