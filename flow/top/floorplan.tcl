source flow/common/libraries.tcl
source flow/common/lefs.tcl
source flow/top/settings.tcl
read_verilog $::env(FLOW_RESULTS)/1_synth.v
link_design spmv_engine
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# slices
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "spmv_slice"} {
    regexp {(\d+)$} [$inst getName] -> index
    lappend slices [list $index $inst]
  }
}
set slices [lsort -integer -index 0 $slices]
if {[llength $slices] != $slice_columns * $slice_rows} {
  error "expected [expr {$slice_columns * $slice_rows}] slices, found [llength $slices]"
}
set slice_master [[lindex $slices 0 1] getMaster]
set slice_sites [expr {[$slice_master getWidth] / round($site_width * $dbu)}]
set slice_height_rows [expr {[$slice_master getHeight] / round($row_height * $dbu)}]
if {$slice_sites * round($site_width * $dbu) != [$slice_master getWidth] ||
    $slice_height_rows * round($row_height * $dbu) != [$slice_master getHeight]} {
  error "the slice outline is not on whole sites and rows"
}

# column channels
set track_pitch [[[ord::get_db_tech] findLayer $slice_pin_layer] getPitchX]
set site_dbu [expr {round($site_width * $dbu)}]
set column_channel_sites [expr {int(floor($column_channel_limit / $site_width + 1e-6))}]
while {($slice_sites + $column_channel_sites) * $site_dbu % $track_pitch} {
  incr column_channel_sites -1
}

# outline
set core_sites [expr {$slice_columns * $slice_sites + ($slice_columns - 1) * $column_channel_sites}]
set core_rows [expr {$slice_rows * $slice_height_rows + ($slice_rows - 1) * $row_channel_rows + $strip_rows}]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set slice_width [expr {$slice_sites * $site_width}]
set slice_height [expr {$slice_height_rows * $row_height}]
set column_pitch [expr {($slice_sites + $column_channel_sites) * $site_width}]
set row_pitch [expr {($slice_height_rows + $row_channel_rows) * $row_height}]
set strip_bottom [expr {$core_height - $strip_rows * $row_height}]
puts [format "outline %.3f x %.3f um, column channels %d sites, strip from %.3f um" $core_width $core_height \
  $column_channel_sites $strip_bottom]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# M6 tracks
# the slice pins are reached by vias from M6, whose landing on M5 must stay within the pin; the
# platform's M6 tracks pass 24 nm inside the lower row's pins, which leaves the landing 3 nm over the
# edge, so the track offset is chosen to leave the most room in the pins of both rows
set pin_box [[$slice_master findMTerm clk] getBBox]
set row_step [expr {round($row_pitch * $dbu)}]
set m6 [[ord::get_db_tech] findLayer M6]
set grid [$block findTrackGrid $m6]
lassign [$grid getGridX] x_first x_second
set m6_pitch [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]
set best_offset 0
set best_room -1
for {set offset 0} {$offset < $m6_pitch} {incr offset} {
  set room $m6_pitch
  for {set row 0} {$row < $slice_rows} {incr row} {
    set low [expr {$row * $row_step + [$pin_box yMin]}]
    set high [expr {$row * $row_step + [$pin_box yMax]}]
    set track [expr {$offset + int(ceil(double($low - $offset) / $m6_pitch)) * $m6_pitch}]
    set room [expr {min($room, $track <= $high ? min($track - $low, $high - $track) : -1)}]
  }
  if {$room > $best_room} {
    set best_room $room
    set best_offset $offset
  }
}
odb::dbTrackGrid_destroy $grid
make_tracks M6 -x_offset [expr {$x_first / double($dbu)}] -x_pitch [expr {($x_second - $x_first) / double($dbu)}] \
  -y_offset [expr {$best_offset / double($dbu)}] -y_pitch [expr {$m6_pitch / double($dbu)}]
puts [format "M6 tracks from %.3f um, %.3f um inside the slice pins at least" [expr {$best_offset / double($dbu)}] \
  [expr {$best_room / double($dbu)}]]

# slice placement
# slice s stands in column s mod 4, the first four in the upper row, all in R0 with pins north
foreach entry $slices {
  lassign $entry index inst
  set column [expr {$index % $slice_columns}]
  set row [expr {$slice_rows - 1 - $index / $slice_columns}]
  place_macro -macro_name [$inst getName] -orientation R0 -exact \
    -location [list [expr {$column * $column_pitch}] [expr {$row * $row_pitch}]]
  $inst setPlacementStatus FIRM
}

# strip regions
# the boxes are drawn here and filled at placement, because the scan swap makes the flops anew
proc region_box {name x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

set band_y [expr {$strip_bottom + round($band_split * $strip_rows) * $row_height}]
set stream_split [expr {$control_width + ($core_width - $control_width) * $dispatcher_share}]

region_box control 0 $strip_bottom $control_width $core_height
region_box dispatcher $control_width $band_y $stream_split $core_height
region_box collector $stream_split $band_y $core_width $core_height
set half_channel [expr {$column_channel_sites * $site_width / 2}]
for {set column 0} {$column < $slice_columns} {incr column} {
  set x0 [expr {$column == 0 ? $control_width : $column * $column_pitch - $half_channel}]
  set x1 [expr {$column == $slice_columns - 1 ? $core_width : ($column + 1) * $column_pitch - $half_channel}]
  region_box column$column $x0 $strip_bottom $x1 $band_y
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# north pins
# APB and rst_n over the control block, the input stream over the dispatcher and the result stream
# over the collector, each group spread evenly over its span
# the result stream's handshake and sideband pins come first, so that both streams' handshakes meet
# where the dispatcher and the collector do, beside the core reset synchronizer that gates them
proc port_names {pattern} {
  lsort -dictionary [lmap port [get_ports -quiet $pattern] {get_name $port}]
}
proc spread {pins layer x0 x1 y} {
  set step [expr {($x1 - $x0) / [llength $pins]}]
  set x [expr {$x0 + $step / 2}]
  foreach pin $pins {
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}
set control_ports [concat [port_names apb_*] pclk presetn rst_n]
set result_ports [concat [port_names {m_axis_tvalid m_axis_tready m_axis_tlast}] [port_names {m_axis_tid* m_axis_tuser*}] \
  [port_names m_axis_tdata*]]
set placed [concat $control_ports [port_names s_axis_*] $result_ports]
spread $control_ports $north_layer $pin_margin $control_width $core_height
spread [port_names s_axis_*] $north_layer $control_width $stream_split $core_height
spread $result_ports $north_layer $stream_split [expr {$core_width - $pin_margin}] $core_height

# west pins
# each scan port stands beside the row of the slice that it reaches, so the top's own chains and the
# upper slices' ports face the strip and the lower slices' ports the channel above their pins
# clk enters at the southwest corner on M6, which passes over the slice there
proc stack {pins layers x y0 pitch} {
  set y $y0
  set index 0
  foreach pin $pins {
    place_pin -pin_name $pin -layer [lindex $layers [expr {$index % [llength $layers]}]] \
      -location [list $x $y] -force_to_die_boundary
    set y [expr {$y + $pitch}]
    incr index
  }
}
set upper_scan {}
set lower_scan {}
foreach port [lsort -dictionary [lmap port [get_ports -quiet {scan_in* scan_out*}] {get_name $port}]] {
  set row 0
  set net [[$block findBTerm $port] getNet]
  if {$net ne "NULL"} {
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {[[$inst getMaster] isBlock]} {
        regexp {(\d+)$} [$inst getName] -> index
        set row [expr {$index / $slice_columns}]
      }
    }
  }
  if {$row == 0} {
    lappend upper_scan $port
  } else {
    lappend lower_scan $port
  }
}
set upper_scan [concat test_mode scan_en $upper_scan]
set upper_span [expr {[llength $upper_scan] * $west_pitch}]
set lower_span [expr {[llength $lower_scan] * $west_pitch}]
stack $upper_scan $west_layers 0 [expr {$strip_bottom + ($strip_rows * $row_height - $upper_span) / 2}] $west_pitch
stack $lower_scan $west_layers 0 [expr {$slice_height + ($row_pitch - $slice_height - $lower_span) / 2}] $west_pitch
place_pin -pin_name clk -layer M6 -location [list 0 $pin_margin] -force_to_die_boundary
set placed [concat $placed $upper_scan $lower_scan clk]

set unplaced {}
foreach port [get_ports *] {
  if {[get_name $port] ni $placed} {
    lappend unplaced [get_name $port]
  }
}
if {[llength $unplaced]} {
  error "ports without a place: $unplaced"
}

write_db $::env(FLOW_RESULTS)/2_floorplan.odb
write_def $::env(FLOW_RESULTS)/2_floorplan.def
