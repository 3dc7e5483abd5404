# repair modes
# electrical and hold repair cover every mode at once: scan_en and the BIST select are freed from their
# case analysis, so that shift paths and the BIST paths into the slices are buffered and held too.
# test_mode stays at 0 for timing repair, because its reset bypass would otherwise reach the APB handshake
# outputs, a path that no mode has. Setup is repaired mode by mode, since a free scan enable would put every scan flop
# on a path from a port at the core clock, and hold once more in shift mode, where alone the scan
# outputs are timed
proc free_test_inputs {} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_pins -hierarchical *bist_en*/QN]
}
# electrical repair frees test_mode as well, since slew limits hold on a net whatever value it is held at
# and sign-off judges its fan-out too: held at 0, an INVx1 off the test_mode buffer drove 21 fF at 339 ps
# against the 320 ps limit at SS, while the router's timer gave that constant net no slew to repair
proc repair_electrical {} {
  unset_case_analysis [get_ports test_mode]
  repair_design
  set_case_analysis 0 [get_ports test_mode]
}
# the constraints of an earlier mode stay in the session, so the functional modes' exceptions at the
# scan ports are taken back before the shift mode's hold is repaired
proc read_mode {mode} {
  read_sdc $::env(FLOW_SDC_PREFIX).$mode.sdc
  if {$mode eq "shift"} {
    unset_path_exceptions -from [get_ports scan_in*]
    unset_path_exceptions -to [get_ports scan_out*]
  }
  set_propagated_clock [all_clocks]
}
