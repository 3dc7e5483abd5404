source flow/common/libraries.tcl
read_db $::env(FLOW_RESULTS)/2_floorplan.odb
source flow/top/settings.tcl

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strip and channel grid, mesh over everything
# the M5 straps of the strip and the channels stand 5.4 um apart, the slice's own pitch up to release
# 1.1; the slices' straps are closer now, and since the top reaches each of them from M8 by stacks of
# its own, the two grids need not line up
# vias above M6 take a cut pitch of their own, because the default arrays of the via rules break the
# cut spacing there, and the stacks from M5 to M8 keep to three rows of cuts, because a stack as tall as
# an M8 strap leaves M6 pads wider than M6's 0.64 um limit
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $strap_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset $m8_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch \
  -offset $m9_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.2 -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.2

# slices
# each M8 strap that crosses a slice drops a via stack onto the slice's M5 supply pins below it; the
# slices draw their current through few of them, so these stacks split into single cuts with pads of
# their own and fill the whole crossing
define_pdn_grid -name slices -voltage_domains CORE -macro -cells spmv_slice \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch $stack_cut_pitch -split_cuts $stack_split

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

# feed points
# the tile's upper grid lands on the M9 straps at the feed points, which are made the supply pins, so
# that the drop analysis of the flow and that of sign-off feed the grid at the same places
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set m9 [[ord::get_db_tech] findLayer M9]
set half [expr {round($feed_width * $dbu / 2)}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  set feeds [open $::env(FLOW_RESULTS)/feeds_$net_name.csv w]
  set volts [expr {$net_name eq "VDD" ? $supply_volts : 0.0}]
  set count 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m9} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      for {set y [expr {round($feed_pitch * $dbu / 2)}]} {$y < [$core dy]} {incr y [expr {round($feed_pitch * $dbu)}]} {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $m9 [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
        $pin setPlacementStatus FIRM
        puts $feeds [format "%.3f, %.3f, %.3f, %.3f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $feed_width $volts]
        incr count
      }
    }
  }
  close $feeds
  puts "feed points $net_name: $count"
}

write_db $::env(FLOW_RESULTS)/3_pdn.odb
write_def $::env(FLOW_RESULTS)/3_pdn.def
