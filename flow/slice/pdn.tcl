source flow/common/libraries.tcl
read_db $::env(FLOW_RESULTS)/2_floorplan.odb
source flow/slice/settings.tcl

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# the slice stops at M5, where its supply pins stand for the top's M8 and M9 mesh
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $strap_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM grid
# the macros carry their supply on M4 bars across their full width, which the core's M5 straps cross
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram_256x128} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# supply vias clear of the macro pin ends
# where a strap crosses only the end of a macro's supply bar beside its pin edge, pdngen puts one via in
# the overlap whose M4 pad ends 38 nm from the signal pins on that track, and the deck, which sees those
# pins without the bar, wants 40 nm end to end; no supply via may come that close to a pin edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepout [expr {round($pin_edge_keepout * $dbu)}]
set removed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pin_box [[$inst findITerm clk] getBBox]
  set edge [expr {[$pin_box xMin] == [$box xMin] ? [$box xMin] : [$box xMax]}]
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] || [$sbox yMax] < [$box yMin] || [$sbox yMin] > [$box yMax]} {
          continue
        }
        if {[$sbox xMax] > $edge - $keepout && [$sbox xMin] < $edge + $keepout} {
          odb::dbSBox_destroy $sbox
          incr removed
        }
      }
    }
  }
}
puts "removed $removed supply vias at macro pin edges"

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(FLOW_RESULTS)/3_pdn.odb
write_def $::env(FLOW_RESULTS)/3_pdn.def
