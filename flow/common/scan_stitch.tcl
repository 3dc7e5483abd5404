source flow/common/libraries.tcl
read_db $::env(FLOW_RESULTS)/$::env(FLOW_STAGE_IN).odb
source $::env(FLOW_SETTINGS)

set block [ord::get_db_block]

# scan flops by place
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set scan_chains [llength [lsearch -all -glob [lmap port [$block getBTerms] {$port getName}] {scan_in\[*}]]
set count [llength $flops]
if {$count > $scan_chains * $scan_chain_limit} {
  error "$count scan flops do not fit $scan_chains chains of $scan_chain_limit"
}

# chains by location
# the flops are cut into vertical strips of equal count, one a chain; each chain runs south down the
# west half of its strip and back north up the east half, so it starts and ends near the north pins
set flops [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set strip [lrange $flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set up [lsort -integer -increasing -index 2 [lrange $strip $half end]]
  lappend chains [lmap flop [concat $down $up] {lindex $flop 0}]
}

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc output_net {block flop} {
  set pin [$flop findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]_scan"]
    $pin connect $net
  }
  return $net
}

# stitch
# the scan outputs are tied low in the RTL; each is taken off its tie buffer and driven by its last flop
set chain 0
set report [open $::env(FLOW_REPORTS)/scan_chains.rpt w]
foreach members $chains {
  set net [port_net $block "scan_in\[$chain\]"]
  foreach flop $members {
    [$flop findITerm SI] connect $net
    set net [output_net $block $flop]
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {[$port getNet] ne "NULL"} {
    $port disconnect
  }
  $port connect $net
  puts $report [format "chain %2d  %4d flops  first %s  last %s" $chain [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
  incr chain
}
close $report

# tie cells and buffers left without loads
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
      continue
    }
    set loads 0
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {[$pin isOutputSignal] && $net ne "NULL"} {
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$loads > 0} {
      continue
    }
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [[$pin getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      $pin disconnect
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
    set removed 1
  }
}

write_db $::env(FLOW_RESULTS)/$::env(FLOW_STAGE_OUT).odb
write_def $::env(FLOW_RESULTS)/$::env(FLOW_STAGE_OUT).def
