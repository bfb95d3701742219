# Slice input budgets in flat timing

set top_results $::env(TOP_RESULTS)
set slice_results $::env(SLICE_RESULTS)
set corner $::env(FLAT_CORNER)
set mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "func"}]
if {$mode ni {func shift}} {
  puts "flat budgets: FAIL, unknown mode '$mode', func or shift"
  exit 1
}
set top_sdc [dict get {func constraints/cordoba_mqa.sdc shift constraints/cordoba_mqa_shift.sdc} $mode]
set slice_sdc [dict get {func constraints/mqa_slice.sdc shift constraints/mqa_slice_shift.sdc} $mode]
if {[info exists ::env(FLAT_TOP_SDC)]} {
  set top_sdc $::env(FLAT_TOP_SDC)
}
if {[info exists ::env(FLAT_SLICE_SDC)]} {
  set slice_sdc $::env(FLAT_SLICE_SDC)
}

# Check the inputs
set inputs [list $top_results/6_final.v $top_results/6_final.spef $slice_results/6_final.v $slice_results/6_final.spef \
  $top_sdc $slice_sdc {*}$::env(FLAT_LIBS)]
foreach file $inputs {
  if {![file readable $file]} {
    puts "flat budgets: FAIL, $file is missing"
    exit 1
  }
}

# Take the minimum input budget from the slice's constraints
set source [open $slice_sdc]
set slice_text [read $source]
close $source
if {![regexp -line {^set min_input ([0-9.]+)$} $slice_text line min_input]} {
  puts "flat budgets: FAIL, no 'set min_input' in $slice_sdc"
  exit 1
}
if {[info exists ::env(FLAT_MIN_INPUT)]} {
  set min_input $::env(FLAT_MIN_INPUT)
}
puts "flat budgets: $corner corner, every slice data input at least $min_input ps after the slice's mean clock arrival"

# Read which slice inputs carry the budget, which keep a minimum of 0 and which are constant
# Later lines win, as they do in the constraints. A minimum other than $min_input or 0 is not understood.
proc port_patterns {ports} {
  lmap pattern [string trim $ports "{}"] { string map {[ \\[ ] \\]} $pattern }
}
set rules {}
foreach line [split $slice_text "\n"] {
  if {[regexp {^set_case_analysis\s+\S+\s+\[get_ports\s+(\{[^\}]*\}|[^\]\s]+)\]} $line -> ports]} {
    lappend rules [list constant [port_patterns $ports]]
  } elseif {[regexp {^create_clock\s.*\[get_ports\s+(\{[^\}]*\}|[^\]\s]+)\]} $line -> ports]} {
    lappend rules [list clock [port_patterns $ports]]
  } elseif {[regexp {^set_input_delay\s.*-min\s} $line]} {
    if {![regexp {\s-min\s+(\S+)\s+\[get_ports\s+(\{[^\}]*\}|[^\]\s]+)\]} $line -> minimum ports]
        || $minimum ni {$min_input 0}} {
      puts "flat budgets: FAIL, unparsed minimum in $slice_sdc: $line"
      exit 1
    }
    lappend rules [list [expr {$minimum eq "0" ? "free" : "budget"}] [port_patterns $ports]]
  }
}

proc rule_of {name} {
  set found none
  foreach rule $::rules {
    lassign $rule kind patterns
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set found $kind
      }
    }
  }
  return $found
}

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
read_sdc $top_sdc
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# Tell a timed arrival from none
# An input that the mode holds constant reads as infinite, and needs no budget.
proc is_time {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

# Measure each slice copy's data inputs against its mean register clock, midway between early and late
set failures 0
set exempt {}
set held {}
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  set sum 0.0
  set count 0
  foreach pin [get_pins $slice/*/CLK] {
    if {![regexp {^(SDFH|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    # Skip the tied spare flops, which have no clock and no arrival
    if {![is_time $early] || ![is_time $late]} {
      set register [get_full_name [get_cells -of_objects $pin]]
      if {![regexp {/spare_\w+_flop_\d+$} $register]} {
        puts "flat budgets: FAIL, $register has no clock arrival and is not a spare flop"
        exit 1
      }
      continue
    }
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
    set rule [rule_of $name]
    if {$rule eq "none"} {
      puts "flat budgets: FAIL, $slice/$name has no minimum, clock or constant in $slice_sdc"
      exit 1
    }
    if {$rule in {constant free}} {
      dict incr exempt [regsub {\[.*} $name {}]
    }
    if {$rule ne "budget"} continue
    set rise [get_property $pin arrival_min_rise]
    set fall [get_property $pin arrival_min_fall]
    if {![is_time $rise] || ![is_time $fall]} {
      set loads [get_pins -quiet -of_objects [get_nets -quiet $slice/$name] -filter "direction == input"]
      set inside {}
      foreach load $loads {
        if {[string match $slice/* [get_full_name $load]]} {
          lappend inside $load
        }
      }
      if {[llength $inside] == 0} {
        incr unread
        continue
      }
      set value [sta::pin_sim_logic_value [lindex $inside 0]]
      if {$value in {0 1}} {
        dict set held [regsub {\[.*} $name {}] $value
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

puts "flat budgets: $mode mode, $top_sdc with $slice_sdc, no budget at [lsort [dict keys $exempt]]"
dict for {port value} $held {
  puts "flat budgets: $port held at $value in $mode mode, no budget needed"
}

if {$failures > 0} {
  puts "flat budgets: FAIL, $failures slice inputs arrive less than $min_input ps after the mean at the $corner corner in $mode mode"
  exit 1
}
puts "flat budgets: done, $corner, $mode"
