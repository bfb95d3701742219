# Placed netlist for the equivalence check

read_db $::env(RESULTS_DIR)/3_place.odb

# Drop the scan outputs, which the RTL reference leaves out
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_R} $::env(EQ_NETLIST)
