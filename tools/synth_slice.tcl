# Slice synthesis

set out $::env(SYNTH_DIR)
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
  read_lef -library $lef
}

# Keep to flops with a scan twin
# DFFHQx4 has no scan flop of its own footprint family, and the falling-edge, set/reset and latch cells have none at all.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Keep every register of the source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
foreach file $::env(SLICE_RTL) {
  read_rtl -top mqa_slice $file
}
set_reset_inputs rst_n
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SLICE_SDC)

# Build and write
# SYNTH_TRIES builds from that many seeds and keeps the best by period and area.
set tries [expr {[info exists ::env(SYNTH_TRIES)] ? $::env(SYNTH_TRIES) : 1}]
synthesize -stages $out/stages -tries $tries
write_netlist $out/mqa_slice.v
write_register_record $out/registers.tsv

# Report
report_cell_usage > $out/cells.rpt
report_checks -path_count 10 > $out/timing.rpt
report_wns > $out/wns.rpt
report_tns > $out/tns.rpt
report_checks -unconstrained -format end > $out/unconstrained.rpt
