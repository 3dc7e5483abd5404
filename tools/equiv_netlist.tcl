read_db $::env(EQUIV_DB)
set block [ord::get_db_block]

# scan outputs
# the reference has no scan outputs, so their ports go and the last flop of each chain keeps its net
foreach port [$block getBTerms] {
  if {[string match {scan_out*} [$port getName]]} {
    odb::dbBTerm_destroy $port
  }
}

# taps have no function and no timing view
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(EQUIV_NETLIST)
