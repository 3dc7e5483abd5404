source flow/common/libraries.tcl
read_db $::env(FLOW_RESULTS)/5_global_place.odb
source flow/top/settings.tcl

set block [ord::get_db_block]

# clock domain of a flop
# its clock pin is followed back through buffers and clock gates to the clock port
proc clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set input NULL
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getMTerm] getName] in {A CLK}} {
        set input $pin
      }
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "no clock port found for [$flop getName]"
}

# scan flops by domain and place
set domains [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend domains [clock_port $inst] [list $inst $x $y]
  }
}

# chains per domain
# the top's chains are the scan ports that the RTL leaves open, and each domain gets the fewest
# chains that hold it while the clk domain takes the rest
set top_ports {}
foreach port [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$port getName] -> index]} {
    set net [$port getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      lappend top_ports $index
    }
  }
}
set top_ports [lsort -integer $top_ports]
set scan_chains [llength $top_ports]
set chain_counts [dict create]
set taken 0
dict for {domain flops} $domains {
  if {$domain ne "clk"} {
    set count [expr {([llength $flops] + $scan_chain_limit - 1) / $scan_chain_limit}]
    dict set chain_counts $domain $count
    incr taken $count
  }
}
dict set chain_counts clk [expr {$scan_chains - $taken}]
dict for {domain flops} $domains {
  set limit [expr {[dict get $chain_counts $domain] * $scan_chain_limit}]
  if {[llength $flops] > $limit} {
    error "[llength $flops] scan flops of $domain do not fit [dict get $chain_counts $domain] chains"
  }
}

# chains by location
# a domain is cut west to east into runs of equal count, one for each chain, and each run snakes
# down one upright stripe and up the next, so that neighbours in a chain are neighbours in the strip
set dbu [$block getDbUnitsPerMicron]
set stripe [expr {round($scan_stripe_width * $dbu)}]
set chains {}
foreach domain [lsort [dict keys $domains]] {
  set flops [lsort -integer -index 1 [dict get $domains $domain]]
  set count [dict get $chain_counts $domain]
  set total [llength $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set run [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set west [lindex $run 0 1]
    set keyed {}
    foreach flop $run {
      lassign $flop inst x y
      set column [expr {($x - $west) / $stripe}]
      lappend keyed [list $inst $column [expr {$column % 2 ? $y : -$y}]]
    }
    set order [lsort -integer -index 2 $keyed]
    set order [lsort -integer -index 1 $order]
    set members [lmap flop $order {lindex $flop 0}]

    # a chain must not end on the first stage of a synchronizer, so the nearest flop that is none
    # moves to the end
    for {set last [expr {[llength $members] - 1}]} {$last > 0} {incr last -1} {
      if {![regexp $sync_first_stage [string map {\\ ""} [[lindex $members $last] getName]]]} {
        break
      }
    }
    set members [concat [lreplace $members $last $last] [lindex $members $last]]
    lappend chains [list $domain $members]
  }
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
# the top's scan outputs are tied low in the RTL, so each is taken off its tie cell and driven by
# the last flop of its chain
set report [open $::env(FLOW_REPORTS)/scan_chains.rpt w]
puts $report [format "%-6s %-6s %6s  %-50s %s" chain clock flops first last]
foreach entry $chains chain $top_ports {
  lassign $entry domain members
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
  puts $report [format "%-6d %-6s %6d  %-50s %s" $chain $domain [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report

# tie cells and buffers left without loads
# the RTL's tie of a scan output reaches the port through buffers; a buffer left behind keeps a net
# named after the port, which the netlist writer would join to the port as a second driver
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

write_db $::env(FLOW_RESULTS)/6_stitch.odb
write_def $::env(FLOW_RESULTS)/6_stitch.def
