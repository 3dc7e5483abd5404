# repair modes
# electrical and hold repair cover every mode at once: scan_en and the BIST select are freed from their
# case analysis, so that shift paths and the BIST paths into the slices are buffered and held too.
# test_mode stays at 0, because its reset bypass would otherwise reach the APB handshake outputs, a path
# that no mode has. Setup is repaired mode by mode, since a free scan enable would put every scan flop
# on a path from a port at the core clock, and hold once more in shift mode, where alone the scan
# outputs are timed
proc free_test_inputs {} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_pins -hierarchical *bist_en*/QN]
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
