# Clock tree preparation

source [file join [file dirname [info script]] padding.tcl]

set block [ord::get_db_block]

# Take the SRAM clock pins off the clock nets, so that the tree builder does not
# give the macros a tree of their own. The post-tree step hangs them on the
# register tree next to their faces.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin_name {clk0 clk1} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 971 "Macro [$inst getName] has no connected $pin_name."
    }
    lappend ::sram_clock_pins [list [$inst getName] $pin_name [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "Took [llength $::sram_clock_pins] SRAM clock pins off their clock nets"

# Buffer the switching outputs that logic drives straight, such as scan_out
# behind its test_mode gate. Port buffering in placement leaves out the nets that
# case analysis holds constant, and sign-off wants a buffer at every port that
# switches in some mode.
set buffered {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    continue
  }
  set inputs [lmap pin [$driver getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
  set outputs [lmap pin [$driver getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
  if {[llength $inputs] == 0 || [llength $inputs] == 1 && [llength $outputs] == 1} {
    continue
  }
  insert_buffer -net [get_nets [$net getName]] -buffer_cell sky130_fd_sc_hd__buf_2 \
    -buffer_name port_buffer -net_name port_net
  lappend buffered [$bterm getName]
}
puts "Buffered [llength $buffered] outputs: $buffered"
