# Slice input budgets in flat timing

set top_results $::env(TOP_RESULTS)
set slice_results $::env(SLICE_RESULTS)
set corner $::env(FLAT_CORNER)
set slice_sdc constraints/mqa_slice.sdc

# Check the inputs
set inputs [list $top_results/6_final.v $top_results/6_final.spef $slice_results/6_final.v $slice_results/6_final.spef \
  constraints/cordoba_mqa.sdc $slice_sdc {*}$::env(FLAT_LIBS)]
foreach file $inputs {
  if {![file readable $file]} {
    puts "flat budgets: FAIL, $file is missing"
    exit 1
  }
}

# Take the minimum input budget from the slice's constraints
set source [open $slice_sdc]
set found [regexp -line {^set min_input ([0-9.]+)$} [read $source] line min_input]
close $source
if {!$found} {
  puts "flat budgets: FAIL, no 'set min_input' in $slice_sdc"
  exit 1
}
if {[info exists ::env(FLAT_MIN_INPUT)]} {
  set min_input $::env(FLAT_MIN_INPUT)
}
puts "flat budgets: $corner corner, every slice data input at least $min_input ps after the slice's mean clock arrival"

# Link the routed top with the routed slice, one corner alone
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $slice_results/6_final.v
read_verilog $top_results/6_final.v
link_design cordoba_mqa
read_spef $top_results/6_final.spef
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  read_spef -path $slice $slice_results/6_final.spef
}
set ::clock_tree_built 1
read_sdc constraints/cordoba_mqa.sdc
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# Measure each slice copy's data inputs against its mean register clock, midway between early and late
set failures 0
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  set sum 0.0
  set count 0
  foreach pin [get_pins $slice/*/CLK] {
    if {![regexp {^(SDFH|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} continue
    set sum [expr {$sum + ($early + $late) / 2.0}]
    incr count
  }
  if {$count == 0} {
    puts "flat budgets: FAIL, no clocked registers in $slice"
    exit 1
  }
  set mean [expr {$sum / $count}]

  set worst {}
  set unread 0
  foreach pin [get_pins $slice/*] {
    if {[get_property $pin direction] ne "input"} continue
    set name [lindex [split [get_property $pin full_name] /] end]
    if {$name eq "clk" || [string match scan_* $name]} continue
    set rise [get_property $pin arrival_min_rise]
    set fall [get_property $pin arrival_min_fall]
    if {$rise eq "" || $fall eq ""} {
      set loads [get_pins -quiet -of_objects [get_nets -quiet $slice/$name] -filter "direction == input"]
      set inside 0
      foreach load $loads {
        if {[string match $slice/* [get_full_name $load]]} {
          incr inside
        }
      }
      if {$inside == 0} {
        incr unread
        continue
      }
      puts "flat budgets: FAIL, $slice/$name has loads but no arrival"
      incr failures
      continue
    }
    set budget [expr {min($rise, $fall) - $mean}]
    regsub {\[.*} $name {} port
    if {![dict exists $worst $port] || $budget < [lindex [dict get $worst $port] 0]} {
      dict set worst $port [list $budget $name]
    }
  }
  puts [format "flat budgets: %s, %d registers, mean clock arrival %.1f ps, %d inputs unread inside" $slice $count \
    $mean $unread]
  dict for {port item} $worst {
    lassign $item budget name
    set verdict [expr {$budget >= $min_input ? "met" : "MISSED"}]
    if {$budget < $min_input} {
      incr failures
    }
    puts [format "flat budgets:   %-16s %7.1f ps at %s, %s" $port $budget $name $verdict]
  }
}

if {$failures > 0} {
  puts "flat budgets: FAIL, $failures slice inputs arrive less than $min_input ps after the mean at the $corner corner"
  exit 1
}
puts "flat budgets: done, $corner"
