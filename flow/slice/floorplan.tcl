source flow/common/libraries.tcl
source flow/common/lefs.tcl
source flow/slice/settings.tcl
read_verilog $::env(FLOW_RESULTS)/1_synth.v
link_design spmv_slice
read_sdc constraints/spmv_slice.func.sdc

# outline and tracks
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# top row
# the north pins take the M5 tracks along the edge, so no strap reaches the upper ground rail of the
# top row, which was then fed only along its length from the west end (59 mV at the east end); the
# row is removed, so no cell draws current from that rail
set top_row {}
foreach row [[ord::get_db_block] getRows] {
  if {$top_row eq {} || [lindex [$row getOrigin] 1] > [lindex [$top_row getOrigin] 1]} {
    set top_row $row
  }
}
odb::dbRow_destroy $top_row

# macros
# every macro is found by its memory's name and kept flush with the south edge, so no short rows
# are left beside it; MY turns the pins of val0 and of the x buffers east
set block [ord::get_db_block]
proc find_macro {role} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*${role}*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one SRAM for $role, found [llength $found]"
  }
  return [lindex $found 0]
}
proc snap {x} {
  expr {round($x / $::site_width) * $::site_width}
}

set val0 [find_macro val0]
set val1 [find_macro val1]
set xbuf0 [find_macro xbuf0]
set xbuf1 [find_macro xbuf1]
set desc [find_macro desc]
set macro_width [expr {[[$val0 getMaster] getWidth] / double([$block getDbUnitsPerMicron])}]
set short_height [expr {[[$desc getMaster] getHeight] / double([$block getDbUnitsPerMicron])}]

set val1_x [snap [expr {$macro_width + $value_gap}]]
set xbuf_x [expr {$val1_x + $macro_width}]
set desc_x [expr {$core_width - $macro_width}]
place_macro -macro_name [$val0 getName] -location {0 0} -orientation MY -exact
place_macro -macro_name [$val1 getName] -location [list $val1_x 0] -orientation R0 -exact
place_macro -macro_name [$xbuf1 getName] -location [list $xbuf_x 0] -orientation MY -exact
place_macro -macro_name [$xbuf0 getName] -location [list $xbuf_x [expr {$short_height + $stack_gap}]] -orientation MY -exact
place_macro -macro_name [$desc getName] -location [list $desc_x 0] -orientation R0 -exact
foreach inst [list $val0 $val1 $xbuf0 $xbuf1 $desc] {
  $inst setPlacementStatus FIRM
}

# room for hold buffers at the SRAM pins
# global placement keeps a soft strip beside each pin edge free, so that the buffers that hold repair
# puts on about 500 SRAM inputs find room next to the pins; the legalizer may still use it
set value_height [expr {[[$val0 getMaster] getHeight] / double([$block getDbUnitsPerMicron])}]
set strips [list \
  [list [expr {$macro_width + $macro_halo}] $value_height] \
  [list [expr {$val1_x - $macro_halo - $pin_strip}] $value_height] \
  [list [expr {$xbuf_x + $macro_width + $macro_halo}] [expr {2 * $short_height + $stack_gap}]] \
  [list [expr {$desc_x - $macro_halo - $pin_strip}] $short_height]]
foreach strip $strips {
  lassign $strip x height
  create_blockage -region [list $x 0 [expr {$x + $pin_strip}] $height] -soft
}


# taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
# west to east: the load bits of the value memories over the value gap, then job, BIST, test and
# reset pins with clk at the middle of the edge, the result pins, and the load pins of the
# descriptor and x memories over the x gap
proc bus {name high low} {
  set bits {}
  for {set i $low} {$i <= $high} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}
proc port_names {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]
}
set load_high [bus ld_data 255 64]
set control [concat [port_names job_*] [port_names bist_*] rst_n test_mode scan_en \
  [port_names scan_in*] [port_names scan_out*]]
set results [concat [port_names res_*]]
set load_low [concat [bus ld_data 63 0] [port_names ld_addr*] [port_names ld_kind*] ld_valid]
set middle [expr {[llength $control] / 2}]
set control [linsert $control $middle clk]
set pins [concat $load_high $control $results $load_low]

set edge [expr {$core_width - 2 * $pin_margin}]
set step [expr {$edge / [llength $pins]}]
set x [expr {$pin_margin + $step / 2}]
foreach pin $pins {
  place_pin -pin_name $pin -layer $pin_layer -location [list $x $core_height] -force_to_die_boundary
  set x [expr {$x + $step}]
}
if {[llength $pins] != [llength [get_ports *]]} {
  error "placed [llength $pins] of [llength [get_ports *]] pins"
}

write_db $::env(FLOW_RESULTS)/2_floorplan.odb
write_def $::env(FLOW_RESULTS)/2_floorplan.def
