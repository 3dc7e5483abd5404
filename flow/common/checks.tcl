source flow/common/libraries.tcl
read_db $::env(FLOW_RESULTS)/$::env(FLOW_STAGE_IN).odb
set mode $::env(FLOW_MODE)
set failures {}

# constraints that match nothing
# every query of the SDC is watched, and one that finds nothing fails the check
namespace eval sdc_check {
  variable empty {}
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::sdc_check::$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [uplevel 1 [list ::sdc_check::COMMAND {*}$args]]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::sdc_check::empty "COMMAND $args"
    }
    return $found
  }]
}
if {[catch {read_sdc $::env(FLOW_SDC_PREFIX).$mode.sdc} message]} {
  lappend failures "the $mode constraints stop: $message"
}
foreach query $::sdc_check::empty {
  lappend failures "matches nothing: $query"
}
source flow/common/layout_setup.tcl

# unconstrained endpoints
# in shift mode the clock gates are held open by their test enable, which the timer reads as a stopped
# clock, so their registers are left to sign-off there
if {$mode ne "shift"} {
  with_output_to_variable setup_text {check_setup -verbose -unconstrained_endpoints -no_clock -loops}
  set setup_text [join [lsearch -all -inline -not -regexp [split $setup_text "\n"] {^\[WARNING }] "\n"]
  if {[string trim $setup_text] ne ""} {
    lappend failures "timing setup in $mode:\n[string range $setup_text 0 2000]"
  }
}

# macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare $name [$other getName]] > 0} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}

# supply pins
# every supply pin of every instance must sit on its net, and each net must form one grid; cells that
# are not yet legalized stand off the rails, so the grid itself is judged as at the floorplan
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$pin getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "power grid $net: $message"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  error "[llength $failures] checks failed in $mode mode"
}
puts "checks passed in $mode mode"
