# Spare cells fixed

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Fix the legal spares, so that no later stage moves them
set fixed 0
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr fixed
  }
}
if {$fixed == 0} {
  error "no spare cells to fix"
}
puts "Spare cells: $fixed fixed, tie cells included"
