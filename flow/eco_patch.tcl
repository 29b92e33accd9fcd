# Spare cell patch

set ::spare_roles {a21o buf buf8 flop inv0 inv1 mux2 nand2 nor2 xor2}

# Find a cell by its name as the netlist writes it, or as DEF escapes it
proc patch_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 961 "Patch: no cell $name."
  }
  return $inst
}

# Read the rows of the patch table: cell, role, pin, net and a reason
proc read_patch_table {path} {
  set rows {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] < 5} {
      utl::error FLW 962 "Patch: row without a reason: $line"
    }
    lappend rows [lrange $words 0 3]
  }
  close $file
  return $rows
}

# Connect the pins that the table names, and return the nets whose pins changed
proc apply_patch_table {path} {
  set block [ord::get_db_block]
  set rows [read_patch_table $path]

  # Resolve every cell, pin and net on the unchanged design
  set resolved {}
  set spares {}
  set listed {}
  foreach row $rows {
    lassign $row cell role pin net_ref
    if {[dict exists $listed $cell/$pin]} {
      utl::error FLW 960 "Patch: $cell/$pin is listed twice."
    }
    dict set listed $cell/$pin 1
    set inst [patch_inst $block $cell]
    set is_spare [regexp {^spare_g\d+_(\w+)$} $cell -> cell_role]
    if {$role in $::spare_roles} {
      if {!$is_spare || $cell_role ne $role} {
        utl::error FLW 963 "Patch: $cell is not a spare $role."
      }
      dict set spares $cell $inst
    } elseif {$is_spare} {
      utl::error FLW 964 "Patch: spare $cell is listed as $role."
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 965 "Patch: $cell has no pin $pin."
    }
    if {[string match eco_* $net_ref]} {
      set net [list new $net_ref]
    } elseif {[regexp {^(.+)/([^/]+)$} $net_ref -> source_cell source_pin]} {
      set source [[patch_inst $block $source_cell] findITerm $source_pin]
      if {$source eq "NULL" || [$source getNet] eq "NULL"} {
        utl::error FLW 966 "Patch: no net on $net_ref."
      }
      set net [list old [$source getNet]]
    } else {
      utl::error FLW 967 "Patch: $net_ref is neither a pin nor a new net."
    }
    lappend resolved [list $iterm $net]
  }

  # Take only unused spares: inputs on the group's tie net, outputs open
  dict for {cell inst} $spares {
    regexp {^(spare_g\d+)_} $cell -> group
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        utl::error FLW 968 "Patch: spare $cell already drives [$net getName]."
      }
      if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne "${group}_tie_lo")} {
        utl::error FLW 969 "Patch: spare $cell has an input off its tie net."
      }
    }
  }

  # Connect
  set changed {}
  foreach pair $resolved {
    lassign $pair iterm reference
    lassign $reference kind net
    if {$kind eq "new"} {
      set name $net
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        puts "Patch: new net $name"
      }
    }
    set inst [$iterm getInst]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $old setDoNotTouch 0
      dict set changed [$old getName] $old
      $iterm disconnect
    }
    $iterm connect $net
    dict set changed [$net getName] $net
    puts "Patch: [$inst getName]/[[$iterm getMTerm] getName] to [$net getName]"
  }

  # Keep later steps off the used spares
  dict for {cell inst} $spares {
    $inst setDoNotTouch 1
  }
  puts "Patch: [llength $rows] pins of [dict size $spares] spare cells, [dict size $changed] nets changed"
  return [dict values $changed]
}

# Find the scan flop whose SCD a net reaches through buffers and inverters
proc next_scan_flop {net} {
  set found {}
  set pending [list $net]
  for {set depth 0} {$depth < 32 && [llength $pending] > 0} {incr depth} {
    set following {}
    foreach current $pending {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          lappend found $inst
          continue
        }
        set master [[$inst getMaster] getName]
        if {![regexp {__(buf|inv|clkbuf|clkinv|dlygate)} $master]} {
          continue
        }
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend following [$pin getNet]
          }
        }
      }
    }
    set pending $following
  }
  if {[llength $found] > 1} {
    utl::error FLW 970 "Scan: net [$net getName] reaches [llength $found] scan inputs."
  }
  return [lindex $found 0]
}

# Trace each chain from the first flop that the earlier report gives, and write the report anew
proc write_chain_report {earlier path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set input [open $earlier]
  set output [open $path w]
  foreach line [split [string trim [read $input]] "\n"] {
    set fields [lassign $line key index]
    set clock [dict get $fields clock]
    set inst [patch_inst $block [string map {\\ {}} [dict get $fields first]]]
    set chain {}
    set wire 0
    while {$inst ne ""} {
      if {[llength $chain] > 0} {
        set last [[lindex $chain end] getLocation]
        set location [$inst getLocation]
        set wire [expr {$wire + abs([lindex $location 0] - [lindex $last 0]) + abs([lindex $location 1] - [lindex $last 1])}]
      }
      lappend chain $inst
      if {[llength $chain] > 100000} {
        utl::error FLW 971 "Scan: chain $index does not end."
      }
      set inst [next_scan_flop [[$inst findITerm Q] getNet]]
    }
    set line [format "chain %d clock %s length %d wire_um %.0f first %s last %s" $index $clock [llength $chain] \
      [expr {double($wire) / $dbu}] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    puts "Scan $line"
    puts $output $line
  }
  close $input
  close $output
}
