# Netlist for the equivalence check

set stage 3_place
if {[info exists ::env(EQ_STAGE)]} {
  set stage $::env(EQ_STAGE)
}
read_db $::env(RESULTS_DIR)/$stage.odb

# Drop the scan outputs, which the RTL reference leaves out
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_R} $::env(EQ_NETLIST)
