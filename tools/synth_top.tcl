# Top-level synthesis

set out $::env(SYNTH_DIR)
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, the slice view and the ring macro last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
  read_lef -library $lef
}

# Keep to flops with a scan twin
# DFFHQx4 has no scan flop of its own footprint family, and the falling-edge, set/reset and latch cells have none at all.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Keep every register of the source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design with the slices as hard blocks
read_rtl -top cordoba_mqa -blackbox mqa_slice {*}$::env(TOP_RTL)
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(TOP_SDC)

# Build and write
synthesize -stages $out/stages
write_netlist $out/cordoba_mqa.v
write_register_record $out/registers.tsv

# Report
report_cell_usage > $out/cells.rpt
report_checks -path_count 10 > $out/timing.rpt
report_wns > $out/wns.rpt
report_tns > $out/tns.rpt
report_checks -unconstrained -format end > $out/unconstrained.rpt
