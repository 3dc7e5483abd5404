source flow/common/libraries.tcl
read_db $::env(FLOW_RESULTS)/$::env(FLOW_STAGE_IN).odb

# scan flops
# every DFFHQN becomes the SDFH of the same drive and flavour; the database swaps only masters with the
# same pins, so each flop is made anew under its own name, place and nets; flops with an asynchronous
# clear are the reset synchronizers and stay off the chains
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $inst_name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

set plain {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]] && ![string match DFFASR* [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  error "flops without a scan twin: [lrange $plain 0 9]"
}
puts "scan swap: $swapped flops"

write_db $::env(FLOW_RESULTS)/$::env(FLOW_STAGE_OUT).odb
write_def $::env(FLOW_RESULTS)/$::env(FLOW_STAGE_OUT).def
