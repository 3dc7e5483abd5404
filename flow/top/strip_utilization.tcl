# strip utilization
# standard cells and taps in the strip over the strip's rows; the channels hold repeaters only
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_bottom [expr {[[$block getCoreArea] yMax] - round($strip_rows * $row_height * $dbu)}]
set strip_cells 0
set strip_area 0.0
set channel_cells 0
set channel_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[[$inst getBBox] yMin] >= $strip_bottom} {
    incr strip_cells
    set strip_area [expr {$strip_area + $area}]
  } else {
    incr channel_cells
    set channel_area [expr {$channel_area + $area}]
  }
}
set strip_rows_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $strip_bottom} {
    set strip_rows_area [expr {$strip_rows_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
  }
}
set report [open $utilization_report w]
puts $report [format "strip cells %d, %.1f um2 over %.1f um2 of rows, utilization %.1f %%" \
  $strip_cells $strip_area $strip_rows_area [expr {100.0 * $strip_area / $strip_rows_area}]]
puts $report [format "channel cells %d, %.1f um2" $channel_cells $channel_area]
close $report
