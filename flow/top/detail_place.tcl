source flow/common/libraries.tcl
read_db $::env(FLOW_RESULTS)/6_stitch.odb
source flow/top/settings.tcl
read_sdc $::env(FLOW_SDC)
source flow/common/layout_setup.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
estimate_parasitics -placement

# regions
# they have grouped the blocks in global placement and are dropped now, so that repair and clock
# buffers can stand beside the registers that they drive and not only in the channels
set block [ord::get_db_block]
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# port buffers and electrical repair
# case analysis holds scan_en and test_mode, which keeps their nets out of buffering and repair, so the
# hold is lifted for both steps and set back as the functional constraints have it
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# setup repair
repair_timing -setup

detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
source flow/common/place_reports.tcl

# strip utilization
# standard cells and taps in the strip over the strip's rows; the channels hold repeaters only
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
set report [open $::env(FLOW_REPORTS)/strip_utilization.rpt w]
puts $report [format "strip cells %d, %.1f um2 over %.1f um2 of rows, utilization %.1f %%" \
  $strip_cells $strip_area $strip_rows_area [expr {100.0 * $strip_area / $strip_rows_area}]]
puts $report [format "channel cells %d, %.1f um2" $channel_cells $channel_area]
close $report

write_db $::env(FLOW_RESULTS)/7_detail_place.odb
write_def $::env(FLOW_RESULTS)/7_detail_place.def
write_verilog $::env(FLOW_RESULTS)/7_detail_place.v
