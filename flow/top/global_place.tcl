source flow/common/libraries.tcl
read_db $::env(FLOW_RESULTS)/4_scan.odb
source flow/top/settings.tcl
read_sdc $::env(FLOW_SDC)
source flow/common/layout_setup.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers

# region members
# registers carry their module in their names, whose escaped brackets are dropped before the match
set block [ord::get_db_block]
set owner [dict create]
foreach region [$block getRegions] {
  set name [$region getName]
  if {[regexp {^column(\d+)$} $name -> column]} {
    set patterns [lmap pattern [dict get $region_cells column] {format $pattern $column}]
  } else {
    set patterns [dict get $region_cells $name]
  }
  set members 0
  foreach inst [$block getInsts] {
    set plain [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
      if {[regexp $pattern $plain]} {
        dict set owner [$inst getName] $region
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    error "no cell matches region $name"
  }
}

# the other cells
# a region keeps out every cell that is not its member, so each other cell joins the region that most
# of its neighbours are in, counted over nets of fewer than 64 pins
set open {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED FIXED}
      && ![dict exists $owner [$inst getName]]} {
    lappend open $inst
  }
}
for {set pass 0} {$pass < 20 && [llength $open]} {incr pass} {
  set left {}
  set found [dict create]
  foreach inst $open {
    set votes [dict create]
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] >= 64} {
        continue
      }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {[dict exists $owner $other_name]} {
          dict incr votes [dict get $owner $other_name]
        }
      }
    }
    if {[dict size $votes]} {
      dict set found [$inst getName] [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    } else {
      lappend left $inst
    }
  }
  set owner [dict merge $owner $found]
  set open $left
}

dict for {name region} $owner {
  $region addInst [$block findInst $name]
}
foreach region [$block getRegions] {
  puts [format "region %-10s %6d cells" [$region getName] [llength [$region getRegionInsts]]]
}

global_placement -timing_driven -routability_driven -density $place_density

write_db $::env(FLOW_RESULTS)/5_global_place.odb
write_def $::env(FLOW_RESULTS)/5_global_place.def
