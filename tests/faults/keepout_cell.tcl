# Keep-out fault
source flow/settings.tcl
set database $results/place/$design.odb
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# pick the first placed standard cell
set moved ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && ![$master isFiller] && [$inst getPlacementStatus] eq "PLACED"} {
    set moved $inst
    break
  }
}
if {$moved eq ""} {
  puts "fault: FAIL no placed standard cell in $database"
  exit 1
}

# move it to the middle of the keep-out
set x [expr {[$core xMax] - round($keepout_size * $dbu / 2)}]
set y [expr {[$core yMin] + round($keepout_size * $dbu / 2)}]
$moved setLocation $x $y
puts [format "fault: moved %s (%s) to %.2f, %.2f um" [$moved getName] [[$moved getMaster] getName] \
  [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
write_db $database
puts "fault: wrote $database"
