source flow/common/libraries.tcl
source flow/common/lefs.tcl
read_verilog $::env(NETLIST)
link_design $::env(FLOW_TOP)

# count by class and threshold flavour
set classes {flops clock_gates srams ties logic}
foreach class $classes {
  set count($class) 0
  set area($class) 0.0
}
array set flavour {R 0 L 0 SL 0}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set class srams
  } elseif {[regexp {^(DFF|SDF)} $name]} {
    set class flops
  } elseif {[regexp {^ICG} $name]} {
    set class clock_gates
  } elseif {[regexp {^TIE} $name]} {
    set class ties
  } else {
    set class logic
  }
  incr count($class)
  set area($class) [expr {$area($class) + $cell_area}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> tag]} {
    incr flavour($tag)
  }
}

set report [open $::env(FLOW_REPORTS)/1_cell_counts.rpt w]
puts $report [format "%-12s %8s %12s" class cells area_um2]
set total 0
set total_area 0.0
foreach class $classes {
  puts $report [format "%-12s %8d %12.1f" $class $count($class) $area($class)]
  incr total $count($class)
  set total_area [expr {$total_area + $area($class)}]
}
puts $report [format "%-12s %8d %12.1f" total $total $total_area]
set cells [expr {$flavour(R) + $flavour(L) + $flavour(SL)}]
puts $report ""
foreach tag {R L SL} {
  puts $report [format "%-12s %8d %11.1f%%" ${tag}VT $flavour($tag) [expr {100.0 * $flavour($tag) / max($cells, 1)}]]
}
close $report
