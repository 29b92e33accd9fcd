# Scan flop replacement

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan_en net
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 931 "The design has no scan_en port."
}
set scan_enable_net [$scan_enable getNet]

# Swap every flop for its scan twin, keeping its name and nets. A flop is any
# cell with a clock pin and a Q output that has no scan input yet.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set clocked [expr {[$master findMTerm CLK] ne "NULL" || [$master findMTerm CLK_N] ne "NULL"}]
  set stored [expr {[$master findMTerm Q] ne "NULL" || [$master findMTerm Q_N] ne "NULL"}]
  if {!$clocked || !$stored || [$master findMTerm SCD] ne "NULL"} {
    continue
  }
  if {![regexp {^(sky130_fd_sc_hd__)(.+)$} $name -> prefix flop]} {
    lappend kept [$inst getName]
    continue
  }
  set scan_master [$db findMaster ${prefix}s$flop]
  if {$scan_master eq "NULL"} {
    lappend kept [$inst getName]
    continue
  }

  set inst_name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  foreach {pin net} $connections {
    set iterm [$scan_inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 932 "[$scan_master getName] has no pin $pin of $name."
    }
    $iterm connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable_net
  incr swapped
}
puts "Swapped $swapped flops for scan flops"
if {[llength $kept] > 0} {
  utl::error FLW 933 "No scan twin for [llength $kept] flops, among them [lrange $kept 0 4]."
}
