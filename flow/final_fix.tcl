# pimc slew, skew and setup repair by threshold swap

# Sign-off reads slew at SS against Liberty's 320 ps, and the clock check holds the sinks of each related clock
# within 80 ps of each other at SS. The drivers of pins near the slew limit take SLVT here, the clock buffers above
# the earliest sinks take a slower threshold, one step at a time, until those sinks are within the skew target of
# the latest, and the cells of the worst setup paths at SS take a faster one. The thresholds share one layout, so no
# wire moves and the parasitics stay as they are. The stage's check sessions then compare every endpoint with the
# start database in each mode and corner.

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { error "final_fix: $name is not set" }
  return $default
}
set database [setting PIMC_FIX_DATABASE]
set spef [setting PIMC_FIX_SPEF]
set sdc [setting PIMC_FIX_SDC]
set output [setting PIMC_FIX_OUTPUT]
set slew_margin [setting PIMC_FIX_SLEW_MARGIN 5]
set skew_margin [setting PIMC_FIX_SKEW_MARGIN 4]
set setup_margin [setting PIMC_FIX_SETUP_MARGIN 20]
foreach value [list $slew_margin $skew_margin $setup_margin] {
  if {![string is double -strict $value] || $value < 0 || $value >= 50} {
    error "final_fix: margin '$value' is out of range"
  }
}
set slew_limit 320.0
set skew_limit 80.0
set slew_target [expr {$slew_limit * (100.0 - $slew_margin) / 100.0}]
set skew_target [expr {$skew_limit - $skew_margin}]
set clock_slew_limit [setting PIMC_FIX_CLOCK_SLEW 55]

# Read the SS libraries of every threshold and the SRAMs
set library_dir [setting FLOW_HOME]/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set file [lindex [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_$date.lib*] 0]
    if {$file eq ""} { error "final_fix: no $group $vt library at SS in $library_dir" }
    lappend libraries $file
  }
}
lappend libraries $library_dir/fakeram7_256x32.lib $library_dir/fakeram_256x64.lib
foreach file [concat $database $spef $sdc $libraries] {
  if {![file isfile $file] || [file size $file] == 0} { error "final_fix: $file is missing or empty" }
}

# Load the block in sign-off's order
suppress_message STA 1212
foreach file $libraries { read_liberty $file }
read_db $database
set db [ord::get_db]
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef
set_propagated_clock [all_clocks]

proc worst {min_max} {
  expr {[sta::worst_slack_cmd $min_max] * 1e12}
}

proc summary {label} {
  puts [format "final_fix: %s: setup %+.2f ps, hold %+.2f ps at SS" $label [worst max] [worst min]]
}
summary start

# Skew repair

# Note the clock sinks of the related clocks, as the clock check reads them
# A sink is keyed by its odb pin, and an SRAM clock pin may belong to more than one clock.
set clocks {clk_dp clk_d2 clk_d4}
set sink_clocks {}
set sink_pins {}
foreach clock_name $clocks {
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} { error "final_fix: no odb pin for [get_full_name $pin]" }
    dict lappend sink_clocks $iterm $clock_name
    dict set sink_pins $iterm $pin
  }
}
puts "final_fix: [dict size $sink_pins] clock sinks on $clocks"

proc arrival {iterm} {
  set value [get_property [dict get $::sink_pins $iterm] arrival_max_rise]
  if {![string is double -strict $value]} { error "final_fix: no clock arrival at [$iterm getName]" }
  return $value
}

proc sink_slew {iterm} {
  get_property [dict get $::sink_pins $iterm] slew_max
}

proc clock_spans {} {
  set spans {}
  foreach clock_name $::clocks { dict set spans $clock_name [list 1e9 -1e9] }
  dict for {iterm names} $::sink_clocks {
    set value [arrival $iterm]
    foreach clock_name $names {
      lassign [dict get $spans $clock_name] low high
      dict set spans $clock_name [list [expr {min($low, $value)}] [expr {max($high, $value)}]]
    }
  }
  return $spans
}

proc report_spans {label} {
  dict for {clock_name span} [clock_spans] {
    lassign $span low high
    puts [format "final_fix: %s: %s sinks %.1f to %.1f ps, skew %.1f ps" $label $clock_name $low $high \
      [expr {$high - $low}]]
  }
}

# Walk the clock network through buffers, inverters and clock gates
proc is_buffer {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}
proc is_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}
proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { return [$other getInst] }
  }
  return ""
}
proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { return $iterm }
  }
  return ""
}

# List the buffers above a sink, the leaf buffer first
proc ancestors {iterm} {
  set found {}
  set inst [driver_of $iterm]
  while {$inst ne "" && ([is_buffer $inst] || [is_gate $inst])} {
    if {[is_buffer $inst]} { lappend found $inst }
    set input [clock_input $inst]
    if {$input eq ""} break
    set inst [driver_of $input]
  }
  return $found
}

# List the sinks below a buffer
proc sinks_below {inst} {
  if {[dict exists $::below_cache $inst]} { return [dict get $::below_cache $inst] }
  set found {}
  set stack [list $inst]
  while {[llength $stack]} {
    set current [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isOutputSignal]} continue
        set child [$load getInst]
        if {[dict exists $::sink_clocks $load]} {
          lappend found $load
        } elseif {[is_buffer $child] || ([is_gate $child] && [[$load getMTerm] getName] eq "CLK")} {
          lappend stack $child
        }
      }
    }
  }
  dict set ::below_cache $inst $found
  return $found
}
set below_cache {}

# Name the next slower threshold: SLVT, then LVT, then RVT
proc slower {master} {
  if {[regexp {^(.*)_SL$} $master -> base]} { return ${base}_L }
  if {[regexp {^(.*)_L$} $master -> base]} { return ${base}_R }
  return ""
}
proc swap_master {inst master} {
  set cell [sta::find_instance [$inst getName]]
  if {$cell eq "NULL" || $cell eq ""} { error "final_fix: no timing instance for [$inst getName]" }
  replace_cell $cell $master
}

# Note the worst hold slack of each register in any mode or corner
# The stage's check sessions write the endpoints under the record margin from the start database. A later clock at
# a register takes hold slack from the paths that end there, less what the same swap moves their launching
# registers. So the swaps together may take from a register's SS hold slack at the start no more than its recorded
# slack over the hold margin, or the record margin over it where none is recorded. A swap moves clocks less at FF,
# where the same cells are faster, so the SS loss is taken for the FF loss too, and the stage's last check sessions
# read every endpoint at FF.
set hold_margin [setting PIMC_FIX_HOLD_MARGIN 5]
set record_margin [setting PIMC_FIX_RECORD_MARGIN 20]
set hold_slack {}
foreach file [setting PIMC_FIX_ENDPOINTS] {
  if {![file isfile $file]} { error "final_fix: endpoint file $file is missing" }
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    lassign [split $line \t] check name slack
    if {$check ni {setup hold} || ![string is double -strict $slack]} { error "final_fix: unread line '$line' in $file" }
    if {$check ne "hold"} continue
    set register [file dirname $name]
    if {![dict exists $hold_slack $register] || $slack < [dict get $hold_slack $register]} {
      dict set hold_slack $register $slack
    }
  }
  close $stream
}
set sink_hold {}
dict for {iterm pin} $sink_pins {
  set register [get_full_name [get_cells -of_objects $pin]]
  dict set sink_hold $iterm [expr {[dict exists $hold_slack $register] ? [dict get $hold_slack $register] : $record_margin}]
}
set start_hold {}

# Read a register's worst hold slack at SS over its inputs but the clock pin, whose slack is that of the paths that
# the register launches
proc ss_hold {iterm} {
  set worst 1e9
  set clock_pin [dict get $::sink_pins $iterm]
  set clock_name [get_full_name $clock_pin]
  foreach pin [get_pins -of_objects [get_cells -of_objects $clock_pin] -filter "direction == input"] {
    if {[get_full_name $pin] eq $clock_name} continue
    set value [get_property $pin slack_min]
    if {[string is double -strict $value]} { set worst [expr {min($worst, $value)}] }
  }
  return $worst
}
puts "final_fix: [dict size $hold_slack] registers with hold under $record_margin ps, hold margin $hold_margin ps"

# List the setup endpoints under the margin at SS
proc setup_endpoints {} {
  set found {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $::setup_margin -group_path_count 1000000 \
      -endpoint_path_count 1] {
    dict set found [get_full_name [get_property $path_end endpoint]] [expr {[get_property $path_end slack]}]
  }
  return $found
}
proc setup_loss {} {
  foreach {name slack} [setup_endpoints] {
    set target [expr {[dict exists $::start_setup $name] ? min([dict get $::start_setup $name], $::setup_margin) : $::setup_margin}]
    if {$slack < $target - 0.01} { return [format "setup at %s falls to %+.2f ps" $name $slack] }
  }
  return ""
}
set start_setup [setup_endpoints]
puts "final_fix: [dict size $start_setup] setup endpoints under $setup_margin ps at SS"

# Raise the earliest sinks until each clock is within the target
# The latest arrival of each clock at the start is its ceiling. A swap is undone when a sink below the buffer passes
# the ceiling less 1 ps, when a sink's clock slew grows over the clock slew limit, when a sink's hold slack would
# fall under the hold margin, or when a setup endpoint under the setup margin loses slack. Sign-off limits clock-pin
# slew to 60 ps at TT, and a pin's slew at SS is higher, so 55 ps at SS leaves room.
set start_spans [clock_spans]
report_spans start
set ceilings {}
set floors {}
dict for {clock_name span} $start_spans {
  lassign $span low high
  dict set ceilings $clock_name [expr {$high - 1.0}]
  dict set floors $clock_name [expr {$high - $skew_target}]
}
set tried {}
set stuck {}
set swaps 0
for {set round 0} {$round < 200} {incr round} {
  set early {}
  dict for {iterm names} $sink_clocks {
    if {[dict exists $stuck $iterm]} continue
    set value [arrival $iterm]
    foreach clock_name $names {
      if {$value < [dict get $floors $clock_name]} { lappend early [list $iterm $value]; break }
    }
  }
  if {![llength $early]} break
  lassign [lindex [lsort -real -index 1 $early] 0] sink value

  set accepted 0
  foreach inst [lreverse [ancestors $sink]] {
    if {[dict exists $tried $inst]} continue
    set master [[$inst getMaster] getName]
    set next [slower $master]
    if {$next eq "" || [$db findMaster $next] eq "NULL"} continue
    set loads [sinks_below $inst]
    set before {}
    foreach load $loads {
      if {![dict exists $start_hold $load]} { dict set start_hold $load [ss_hold $load] }
      dict set before $load [list [arrival $load] [sink_slew $load]]
    }
    swap_master $inst $next
    set reason ""
    foreach load $loads {
      lassign [dict get $before $load] old_arrival old_slew
      foreach clock_name [dict get $sink_clocks $load] {
        if {[arrival $load] > [dict get $ceilings $clock_name]} { set reason "a sink passes the $clock_name ceiling" }
      }
      if {[sink_slew $load] > $clock_slew_limit && [sink_slew $load] > $old_slew + 0.5} {
        set reason [format "a sink's clock slew grows to %.1f ps" [sink_slew $load]]
      }
      if {[dict get $sink_hold $load] - max(0.0, [dict get $start_hold $load] - [ss_hold $load]) < $hold_margin} {
        set reason [format "hold at %s would fall under %g ps" [[$load getInst] getName] $hold_margin]
      }
    }
    if {$reason eq ""} { set reason [setup_loss] }
    set shift [expr {[arrival $sink] - $value}]
    if {$reason ne ""} {
      swap_master $inst $master
      dict set tried $inst 1
      puts "final_fix: [$inst getName] $master -> $next undone, $reason"
      continue
    }
    puts [format "final_fix: %s %s -> %s, %d sinks later by %.1f ps at %s" [$inst getName] $master $next \
      [llength $loads] $shift [[$sink getInst] getName]]
    incr swaps
    set accepted 1
    break
  }
  if {!$accepted} {
    dict set stuck $sink 1
    puts [format "final_fix: %s/%s at %.1f ps has no buffer left to slow" [[$sink getInst] getName] \
      [[$sink getMTerm] getName] [arrival $sink]]
  }
}
puts "final_fix: $swaps clock buffers slowed"
report_spans after
dict for {clock_name span} [clock_spans] {
  lassign $span low high
  if {$high - $low > $skew_limit} {
    puts [format "final_fix: MISS %s skew %.1f ps over %.0f ps" $clock_name [expr {$high - $low}] $skew_limit]
  }
}
summary "after the skew repair"

# Slew repair

# List the pins over the repair target from the timer's report
proc pins_over {limit} {
  set_max_transition $limit [current_design]
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(-\S+) \(VIOLATED\)$} $line -> name limit slew slack]} {
      lappend pins [list $name $slew]
    } elseif {[regexp {VIOLATED} $line]} {
      error "final_fix: unread report line '$line'"
    }
  }
  return $pins
}

# Find the driver of each pin over the target
# An output port's own end is left to its driver's pin, which Liberty limits.
puts "final_fix: drivers of pins over $slew_target ps at SS ($slew_margin% under $slew_limit ps) take SLVT"
set over [pins_over $slew_target]
puts "final_fix: [llength $over] pins over $slew_target ps"
set drivers {}
foreach entry $over {
  lassign $entry name slew
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "final_fix: port $name at $slew ps, left to its driver's pin"
    continue
  }
  set driver ""
  foreach candidate [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    set cell [get_cells -of_objects $candidate]
    set driver [sta::sta_to_db_inst $cell]
  }
  if {$driver eq "" || $driver eq "NULL"} { error "final_fix: no cell drives $name" }
  dict set drivers [$driver getName] [list $driver $cell]
  puts "final_fix: $name at $slew ps, driven by [$driver getName] ([[$driver getMaster] getName])"
}

# Swap each driver to its SLVT master
# Clock-tree cells and flip-flops keep their masters.
set swapped 0
dict for {name entry} $drivers {
  lassign $entry inst cell
  set master [[$inst getMaster] getName]
  if {[$inst isBlock] || [[$inst getMaster] isSequential] || [string match clk* $name] || [string match cts* $name]} {
    puts "final_fix: $name ($master) keeps its master"
    continue
  }
  if {![regexp {^(.*)_(L|R|SL)$} $master -> base flavor]} { error "final_fix: $master has no threshold suffix" }
  if {$flavor eq "SL"} {
    puts "final_fix: $name is SLVT already"
    continue
  }
  if {[$db findMaster ${base}_SL] eq "NULL"} { error "final_fix: no master ${base}_SL for $name" }
  replace_cell $cell ${base}_SL
  puts "final_fix: $name $master -> ${base}_SL"
  incr swapped
}
puts "final_fix: $swapped cells swapped for slew"
foreach entry [pins_over $slew_target] {
  lassign $entry name slew
  puts "final_fix: after the swap $name at $slew ps"
}
foreach entry [pins_over $slew_limit] {
  lassign $entry name slew
  if {[get_pins -quiet $name] eq ""} continue
  puts "final_fix: MISS $name at $slew ps over $slew_limit ps"
}

# Setup repair

# The whole-block routing of the stage before can leave the worst setup paths at SS a few ps short. The cells of the
# worst path take a faster threshold, the slowest stage first, one cell at a time, until every path at SS has the
# setup target. A swap is undone when the endpoint gains less than 0.1 ps, when a setup endpoint under the setup
# margin loses slack, or when a register in the cell's fanout would lose hold below the hold margin by the rule of
# the skew repair. A cell whose fanout reaches a port, or passes 3,000 cells before its registers, keeps its master.
set setup_target [setting PIMC_FIX_SETUP_TARGET 3]
if {![string is double -strict $setup_target] || $setup_target < 0 || $setup_target >= $setup_margin} {
  error "final_fix: setup target '$setup_target' is out of range"
}
proc faster {master} {
  if {[regexp {^(.*)_R$} $master -> base]} { return ${base}_L }
  if {[regexp {^(.*)_L$} $master -> base]} { return ${base}_SL }
  return ""
}
set register_insts {}
set clock_pin_names {}
dict for {iterm pin} $sink_pins {
  dict set register_insts [$iterm getInst] 1
  dict set clock_pin_names [get_full_name $pin] 1
}

# Read a register's or clock gate's worst hold slack at SS over its inputs but the clock pin
proc register_hold {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "direction == input"] {
    set name [get_full_name $pin]
    if {[dict exists $::clock_pin_names $name] || [string match */CLK $name]} continue
    set value [get_property $pin slack_min]
    if {[string is double -strict $value]} { set worst [expr {min($worst, $value)}] }
  }
  return $worst
}

# List the registers and clock gates in a cell's fanout, or "refused" where it reaches a port or is too large
proc fanout_ends {inst} {
  set ends {}
  set seen [dict create $inst 1]
  set stack [list $inst]
  set count 0
  while {[llength $stack]} {
    set current [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[llength [$net getBTerms]]} { return refused }
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set child [$load getInst]
        if {[dict exists $seen $child]} continue
        dict set seen $child 1
        if {[dict exists $::register_insts $child] || [is_gate $child] || [$child isBlock]} {
          lappend ends $child
          continue
        }
        if {[incr count] > 3000} { return refused }
        lappend stack $child
      }
    }
  }
  return $ends
}

proc endpoint_slack {pin} {
  set path_end [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1] 0]
  if {$path_end eq ""} { error "final_fix: no setup path to [get_full_name $pin]" }
  get_property $path_end slack
}

set register_start {}
set setup_tried {}
set setup_swaps 0
puts "final_fix: cells on the worst paths take a faster threshold until setup at SS is $setup_target ps"
for {set round 0} {$round < 300} {incr round} {
  set path_end [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  if {$path_end eq ""} { error "final_fix: no setup path at SS" }
  set slack [get_property $path_end slack]
  if {$slack >= $setup_target} break
  set endpoint [get_property $path_end endpoint]

  # Rank the path's cells by their stage delay
  set stages {}
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && $previous ne ""
        && ![catch {sta::sta_to_db_inst [get_cells -of_objects $pin]} inst] && $inst ne "" && $inst ne "NULL"} {
      lappend stages [list $inst [expr {$arrival - $previous}]]
    }
    set previous $arrival
  }

  set accepted 0
  foreach stage [lsort -real -decreasing -index 1 $stages] {
    set inst [lindex $stage 0]
    if {[dict exists $setup_tried $inst]} continue
    set master [[$inst getMaster] getName]
    set next [faster $master]
    if {$next eq "" || [$db findMaster $next] eq "NULL" || [$inst isBlock] || [[$inst getMaster] isSequential]
        || [is_gate $inst] || [dict exists $register_insts $inst]} continue
    set clock_net 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock_net 1 }
    }
    if {$clock_net} continue
    dict set setup_tried $inst 1
    set ends [fanout_ends $inst]
    if {$ends eq "refused"} {
      puts "final_fix: [$inst getName] keeps $master, its fanout reaches a port or passes 3000 cells"
      continue
    }
    foreach end $ends {
      if {![dict exists $register_start $end]} { dict set register_start $end [register_hold $end] }
    }
    set cell [sta::find_instance [$inst getName]]
    replace_cell $cell $next
    set reason ""
    set gained [expr {[endpoint_slack $endpoint] - $slack}]
    if {$gained < 0.1} { set reason [format "the endpoint gains %.2f ps" $gained] }
    if {$reason eq ""} {
      foreach end $ends {
        set register [get_full_name [sta::find_instance [$end getName]]]
        set recorded [expr {[dict exists $hold_slack $register] ? [dict get $hold_slack $register] : $record_margin}]
        set loss [expr {max(0.0, [dict get $register_start $end] - [register_hold $end])}]
        if {$recorded - $loss < $hold_margin} {
          set reason [format "hold at %s would fall under %g ps" [$end getName] $hold_margin]
          break
        }
      }
    }
    if {$reason eq ""} { set reason [setup_loss] }
    if {$reason ne ""} {
      replace_cell $cell $master
      puts "final_fix: [$inst getName] $master -> $next undone, $reason"
      continue
    }
    puts [format "final_fix: %s %s -> %s, %s at %+.2f ps" [$inst getName] $master $next \
      [get_full_name $endpoint] [endpoint_slack $endpoint]]
    incr setup_swaps
    set accepted 1
    break
  }
  if {!$accepted} {
    puts [format "final_fix: %s at %+.2f ps has no cell left to speed up" [get_full_name $endpoint] $slack]
    break
  }
}
puts "final_fix: $setup_swaps cells swapped for setup"
if {[worst max] < $setup_target - 0.01} {
  puts [format "final_fix: MISS setup %+.2f ps under the target of %g ps at SS" [worst max] $setup_target]
}

summary end
report_spans end

write_db $output
puts "final_fix: wrote $output"
