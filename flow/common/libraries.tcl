set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
foreach file [concat $::env(LIBS_$corner) $::env(MACRO_LIBS)] {
  read_liberty $file
}
