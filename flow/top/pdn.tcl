source flow/common/libraries.tcl
read_db $::env(FLOW_RESULTS)/2_floorplan.odb
source flow/top/settings.tcl

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strip and channel grid, mesh over everything
# the M5 straps repeat the slice's own, so the rails of the strip and the channels reach M8 the same
# way as the slices do
# vias above M6 take a cut pitch of their own, because the default arrays of the via rules break the
# cut spacing there
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $strap_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $m8_pitch \
  -offset $m8_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $m9_pitch \
  -offset $m9_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.2

# slices
# each M8 strap that crosses a slice drops a via stack onto the slice's M5 supply pins below it
define_pdn_grid -name slices -voltage_domains CORE -macro -cells spmv_slice \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch 0.2

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

# feed points for the drop analysis
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach net_name {VDD VSS} {
  set feeds [open $::env(FLOW_RESULTS)/feeds_$net_name.csv w]
  set volts [expr {$net_name eq "VDD" ? $supply_volts : 0.0}]
  set count 0
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      for {set y [expr {$feed_pitch / 2}]} {$y < [$core dy] / double($dbu)} {set y [expr {$y + $feed_pitch}]} {
        puts $feeds [format "%.3f, %.3f, %.3f, %.3f" $x $y $mesh_width $volts]
        incr count
      }
    }
  }
  close $feeds
  puts "feed points $net_name: $count"
}

write_db $::env(FLOW_RESULTS)/3_pdn.odb
write_def $::env(FLOW_RESULTS)/3_pdn.def
