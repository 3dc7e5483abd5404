# the project's synthesis script, run again with the inner stages written for the equivalence proof;
# the stages do not change the netlist, so it matches the one that the flow placed
rename synthesize synthesize_netlist
proc synthesize {args} {
  file mkdir $::env(EQUIV_STAGES)
  synthesize_netlist {*}$args -stages $::env(EQUIV_STAGES)
}
source tools/synth.tcl
