# pimc threshold swap

# Settings
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { error "vt_swap: $name is not set" }
  return $default
}
set start_time [clock seconds]
set project_dir [file dirname [file dirname [file normalize [info script]]]]
set step [setting PIMC_VT_STEP swap]
set corner [setting PIMC_VT_CORNER slow]
set mode [setting PIMC_VT_MODE func]
set database [setting PIMC_VT_DATABASE]
set spef [setting PIMC_VT_SPEF]
set sdc [setting PIMC_VT_SDC $project_dir/constraints/$mode.sdc]
set setup_margin [setting PIMC_VT_SETUP_MARGIN 20]
set hold_margin [setting PIMC_VT_HOLD_MARGIN 5]
set tolerance 0.01
foreach value [list $setup_margin $hold_margin] {
  if {![string is double -strict $value] || $value < 0} { error "vt_swap: margin '$value' is not a number of ps" }
}
if {$step ni {swap check}} { error "vt_swap: PIMC_VT_STEP is '$step', not swap or check" }
if {$corner ni {slow typical fast} || $mode ni {func shift}} {
  error "vt_swap: no corner '$corner' or mode '$mode'"
}
if {$step eq "swap" && "$corner $mode" ne "slow func"} {
  error "vt_swap: swaps are chosen at the slow corner in func mode, not at $corner in $mode"
}
if {$step eq "swap"} { set output [setting PIMC_VT_OUTPUT] }
puts "vt_swap: $step, $mode mode at the $corner corner, setup margin $setup_margin ps, hold margin $hold_margin ps"

# Collect the corner's libraries
# The shift mode times the clock gates with the copies of eco/clock_gate_liberty.py, as sign-off does. With the
# stock SEQ libraries a gate whose test enable is held at 1 passes no clock edge.
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir [setting FLOW_HOME]/platforms/asap7
}
set library_dir $platform_dir/lib/NLDM
set process [dict get {slow SS typical TT fast FF} $corner]
set liberty_root ""
if {[info exists ::env(PIMC_VT_LIBERTY_ROOT)]} { set liberty_root $::env(PIMC_VT_LIBERTY_ROOT) }
if {$mode eq "shift" && $liberty_root eq ""} {
  error "vt_swap: shift mode needs the clock gate Liberty copies in PIMC_VT_LIBERTY_ROOT"
}
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set file [lindex [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$date.lib*] 0]
    if {$file eq ""} { error "vt_swap: no $group $vt library at $process in $library_dir" }
    if {$group eq "SEQ" && $liberty_root ne ""} {
      set copy ""
      foreach candidate [list $liberty_root[file normalize $file] $liberty_root/[file tail $file]] {
        if {[file exists $candidate]} { set copy $candidate; break }
      }
      if {$copy eq ""} { error "vt_swap: no clock gate copy of [file tail $file] under $liberty_root" }
      set file $copy
    }
    lappend libraries $file
  }
}
lappend libraries $library_dir/fakeram7_256x32.lib $library_dir/fakeram_256x64.lib
foreach file [concat $database $spef $sdc $libraries] {
  if {![file isfile $file] || [file size $file] == 0} { error "vt_swap: $file is missing or empty" }
}

# Load the block
# The kit's libraries raise STA-1212 on every timing group from an output port.
suppress_message STA 1212
foreach file $libraries { read_liberty $file }
read_db $database
set block [ord::get_db_block]
puts "vt_swap: $database read, [llength [$block getInsts]] instances"

# Read the parasitics ahead of the SDC and again after it, in sign-off's order
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef
set_propagated_clock [all_clocks]

proc flavor {master} {
  if {[regexp {_(SL|L|R)$} $master -> flavor]} { return $flavor }
  return ""
}

proc worst {min_max} {
  expr {[sta::worst_slack_cmd $min_max] * 1e12}
}

proc endpoints_below {min_max margin} {
  set found {}
  foreach path_end [find_timing_paths -path_delay $min_max -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {![dict exists $found $name] || $slack < [dict get $found $name]} { dict set found $name $slack }
  }
  return $found
}

proc timing_summary {label} {
  set setup_below [dict size [endpoints_below max $::setup_margin]]
  set hold_below [dict size [endpoints_below min $::hold_margin]]
  puts [format "vt_swap: %s: setup %+.2f ps (%d endpoints under %g ps), hold %+.2f ps (%d endpoints under %g ps),\
    %d slew and %d capacitance violations" $label [worst max] $setup_below $::setup_margin [worst min] $hold_below \
    $::hold_margin [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Count standard cells by flavor, fill, decaps and taps aside
proc report_flavors {label} {
  set counts {SL 0 L 0 R 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master] || [flavor $master] eq ""} continue
    dict incr counts [flavor $master]
  }
  set total [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
  puts [format "vt_swap: %s: %d SLVT, %d LVT, %d RVT standard cells, SLVT share %.2f%%" $label \
    [dict get $counts SL] [dict get $counts L] [dict get $counts R] [expr {100.0 * [dict get $counts SL] / $total}]]
}

set label [expr {$step eq "swap" ? "before" : "$mode at $corner"}]
timing_summary $label
report_flavors $label

if {$step eq "check"} {
  # Report power by flavor
  report_power
  set scene [sta::cmd_scene]
  array set internal {SL 0 L 0 R 0 macro 0}
  array set leakage {SL 0 L 0 R 0 macro 0}
  foreach inst [sta::network_leaf_instances] {
    set key [flavor [get_property $inst ref_name]]
    if {$key eq ""} { set key macro }
    lassign [sta::instance_power $inst $scene] inst_internal inst_switching inst_leakage
    set internal($key) [expr {$internal($key) + $inst_internal}]
    set leakage($key) [expr {$leakage($key) + $inst_leakage}]
  }
  foreach key {SL L R macro} {
    puts [format "vt_swap: power at %s, %s cells: internal %.4f mW, leakage %.5f mW" $corner $key \
      [expr {$internal($key) * 1e3}] [expr {$leakage($key) * 1e3}]]
  }
  puts [format "vt_swap: standard cell leakage at %s %.5f mW, internal %.4f mW" $corner \
    [expr {($leakage(SL) + $leakage(L) + $leakage(R)) * 1e3}] [expr {($internal(SL) + $internal(L) + $internal(R)) * 1e3}]]

  # Write the endpoints under each margin
  set below [dict create setup [endpoints_below max $setup_margin] hold [endpoints_below min $hold_margin]]
  if {[info exists ::env(PIMC_VT_ENDPOINTS)] && $::env(PIMC_VT_ENDPOINTS) ne ""} {
    set stream [open $::env(PIMC_VT_ENDPOINTS) w]
    dict for {check endpoints} $below {
      dict for {name slack} $endpoints { puts $stream "$check\t$name\t$slack" }
    }
    close $stream
    puts "vt_swap: endpoints under the margins written to $::env(PIMC_VT_ENDPOINTS)"
  }

  # Compare with the start database's endpoints
  # An endpoint under its margin fails when it was over the margin before or has lost slack since.
  set failures 0
  if {[info exists ::env(PIMC_VT_REFERENCE)] && $::env(PIMC_VT_REFERENCE) ne ""} {
    set reference_file $::env(PIMC_VT_REFERENCE)
    if {![file isfile $reference_file]} { error "vt_swap: reference $reference_file is missing" }
    set reference {}
    set stream [open $reference_file]
    while {[gets $stream line] >= 0} {
      lassign [split $line \t] check name slack
      dict set reference $check $name $slack
    }
    close $stream
    dict for {check endpoints} $below {
      dict for {name slack} $endpoints {
        if {[dict exists $reference $check $name] && $slack >= [dict get $reference $check $name] - $tolerance} continue
        set before [expr {[dict exists $reference $check $name] ? [format %+.2f [dict get $reference $check $name]] : "over the margin"}]
        puts [format "vt_swap: FAIL %s %s %+.2f ps, before %s" $check $name $slack $before]
        incr failures
      }
    }
    puts "vt_swap: [dict size [dict get $below setup]] setup and [dict size [dict get $below hold]] hold endpoints\
      under their margins compared with $reference_file, $failures worse"
  }
  # Fail on negative slack only in a check of its own, since the start database may carry a miss that a later
  # stage repairs (the ring inputs in shift mode)
  set recording [expr {[info exists ::env(PIMC_VT_ENDPOINTS)] && $::env(PIMC_VT_ENDPOINTS) ne ""}]
  set comparing [expr {[info exists ::env(PIMC_VT_REFERENCE)] && $::env(PIMC_VT_REFERENCE) ne ""}]
  foreach min_max {max min} check {setup hold} {
    if {[worst $min_max] < 0 && !$recording && !$comparing} {
      puts [format "vt_swap: FAIL %s %+.2f ps" $check [worst $min_max]]
      incr failures
    }
  }
  puts "vt_swap: check done in [expr {[clock seconds] - $start_time}] s"
  if {$failures} { error "vt_swap: $failures failures in $mode mode at the $corner corner" }
  puts "vt_swap: PASS $mode mode at the $corner corner"
  exit
}

# Find the cells that may change threshold
# Every cell with a pin on a clock network keeps its master, registers included, because a flop's clock pin
# capacitance differs between flavors and would move its leaf's clock arrival.
set eligible {}
set kept 0
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[flavor $master] eq "" || [$inst liberty_cell] eq "NULL"} continue
  set keep [expr {[regexp {^(clkbuf|clkload|clknet|clock_delay|sram_clock|hold|eco_port_hold)} [get_full_name $inst]]
                  || [string match ICG* $master] || [[sta::sta_to_db_inst $inst] isDoNotTouch]}]
  foreach pin [get_pins -of_objects $inst] {
    if {[sta::is_clock $pin]} { set keep 1 }
  }
  if {$keep} {
    incr kept
  } else {
    lappend eligible $inst
  }
}
puts "vt_swap: [llength $eligible] cells may swap, $kept clock, clock gate, register and hold cells kept"

set start_masters {}
foreach inst $eligible { dict set start_masters $inst [get_property $inst ref_name] }

proc cell_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc cell_delay {inst} {
  set worst 0.0
  foreach edge [concat {*}[get_timing_edges -of_objects $inst]] {
    foreach property {delay_max_rise delay_max_fall} {
      set delay [get_property $edge $property]
      if {[string is double -strict $delay] && $delay > $worst} { set worst $delay }
    }
  }
  return $worst
}

proc swap {inst flavor} {
  replace_cell $inst [regsub {_(SL|L|R)$} [get_property $inst ref_name] _$flavor]
}

# Note the endpoints that start under the setup margin
# They may keep their slack but never lose any, and no other endpoint may fall under the margin.
set start_endpoints [endpoints_below max $setup_margin]

# Name the pins of the slew and capacitance report
proc violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}
proc violators {} {
  set named {}
  if {[violations]} {
    sta::with_output_to_variable report { report_check_types -max_slew -max_capacitance -violators }
    foreach word $report {
      if {[string first / $word] > 0} { dict set named $word 1 }
    }
  }
  return $named
}
set start_violations [violations]
set start_violators [violators]

# Find the swaps of a batch on a path's cells and on every net of those cells
# Side nets count because a cell passes on the worst slew of all its inputs, not only the path's. Read a path end
# before the next find_timing_paths, which frees it.
proc suspects {path_end batch} {
  set found {}
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {![$pin is_top_level_port]} { dict set cells [$pin instance] 1 }
  }
  foreach cell [dict keys $cells] {
    foreach pin [get_pins -of_objects $cell] {
      if {[$pin net] eq "NULL"} continue
      foreach other [get_pins -of_objects [$pin net]] {
        set inst [$other instance]
        if {[dict exists $batch $inst]} { dict set found $inst [dict get $batch $inst] }
      }
    }
  }
  return $found
}

# Find the batch's swaps to undo
# A path under its target gives back its swaps, with the largest delay increase first, until the increases undone
# cover its loss.
proc culprits {batch} {
  set failing {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $::setup_margin -group_path_count 1000000 -endpoint_path_count 1] {
    set endpoint [get_property $path_end endpoint]
    set name [get_full_name $endpoint]
    set target [expr {[dict exists $::start_endpoints $name] ? [dict get $::start_endpoints $name] : $::setup_margin}]
    set slack [get_property $path_end slack]
    if {$slack < $target - $::tolerance} {
      lappend failing [list $endpoint [expr {$target - $slack}] [suspects $path_end $batch]]
    }
  }
  dict for {inst increase} $batch {
    set slack [cell_slack $inst]
    if {$slack >= $::setup_margin} continue
    set outputs {}
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin direction] eq "output"} { lappend outputs $pin }
    }
    foreach path_end [find_timing_paths -through $outputs -path_delay max -group_path_count 1 -endpoint_path_count 1] {
      lappend failing [list [get_property $path_end endpoint] [expr {$::setup_margin - $slack}] [suspects $path_end $batch]]
    }
  }

  set undo {}
  foreach entry $failing {
    lassign $entry endpoint loss found

    # Give back every swap in the endpoint's fanin when none is near its path
    if {![dict size $found]} {
      set cone 0
      foreach inst [get_fanin -to $endpoint -only_cells -flat] {
        if {![dict exists $batch $inst]} continue
        incr cone
        if {$inst ni $undo} { lappend undo $inst }
      }
      puts [format "vt_swap: %s lost %.2f ps with no swap near its path, %d swaps in its fanin undone" \
        [get_full_name $endpoint] $loss $cone]
      continue
    }
    set covered 0.0
    foreach {inst increase} [lsort -stride 2 -index 1 -real -decreasing $found] {
      if {$covered >= $loss} break
      if {$inst ni $undo} { lappend undo $inst }
      set covered [expr {$covered + $increase}]
    }
  }
  if {[llength $failing] && ![llength $undo]} {
    puts "vt_swap: [llength $failing] paths under their targets with no swap in their fanin, so the batch is undone"
    return [dict keys $batch]
  }

  # Undo every swap on a net with a new slew or capacitance violation
  # A new violation at a port has no pin name to match, so it gives back the whole batch.
  set new_violators [dict filter [violators] script {name value} { expr {![dict exists $::start_violators $name]} }]
  if {[dict size $new_violators] || [violations] > $::start_violations} {
    set found 0
    dict for {inst increase} $batch {
      foreach pin [get_pins -of_objects $inst] {
        if {[$pin net] eq "NULL"} continue
        foreach other [get_pins -of_objects [$pin net]] {
          if {[dict exists $new_violators [get_full_name $other]] && $inst ni $undo} { lappend undo $inst; set found 1 }
        }
      }
    }
    if {!$found} {
      puts "vt_swap: new slew or capacitance violations with no swap on their nets, so the batch is undone"
      return [dict keys $batch]
    }
  }
  return $undo
}

# Swap one flavor to the next in batches, with most slack first
# A cell swaps when its slack over the margin exceeds its delay increase times the headroom.
proc swap_phase {from to headroom} {
  set candidates {}
  foreach inst $::eligible {
    if {[flavor [get_property $inst ref_name]] eq $from} { lappend candidates $inst }
  }
  puts "vt_swap: $from to $to, [llength $candidates] candidates"

  # Measure each cell's delay increase with every candidate swapped at once
  # Each cell then sees the slower slews of its swapped neighbours, so the figure errs on the safe side.
  set before {}
  foreach inst $candidates { dict set before $inst [cell_delay $inst] }
  foreach inst $candidates { swap $inst $to }
  sta::find_delays
  set increases {}
  foreach inst $candidates { dict set increases $inst [expr {[cell_delay $inst] - [dict get $before $inst]}] }
  puts [format "vt_swap: %s to %s on every candidate: setup %+.2f ps, delay increase up to %.2f ps" $from $to \
    [worst max] [tcl::mathfunc::max 0 {*}[dict values $increases]]]
  foreach inst $candidates { swap $inst $from }
  puts [format "vt_swap: candidates restored, setup %+.2f ps" [worst max]]

  set order {}
  foreach inst $candidates {
    set slack [cell_slack $inst]
    if {$slack - $::setup_margin > $headroom * [dict get $increases $inst]} { lappend order [list $inst $slack] }
  }
  set order [lsort -real -decreasing -index 1 $order]
  puts "vt_swap: $from to $to, [llength $order] candidates with room for the swap"
  set batch_size 1000
  set batches [expr {([llength $order] + $batch_size - 1) / $batch_size}]
  set swapped 0
  for {set index 0} {$index < $batches} {incr index} {
    set members [lmap entry [lrange $order [expr {$index * $batch_size}] [expr {($index + 1) * $batch_size - 1}]] {
      lindex $entry 0
    }]

    # Read every member's slack before any of them changes
    set chosen {}
    foreach inst $members {
      set increase [dict get $increases $inst]
      if {[cell_slack $inst] - $::setup_margin > $headroom * $increase} { dict set chosen $inst $increase }
    }
    dict for {inst increase} $chosen { swap $inst $to }

    set rounds 0
    set undone 0
    while {[dict size $chosen]} {
      set undo [culprits $chosen]
      if {![llength $undo]} break
      foreach inst $undo {
        swap $inst $from
        dict unset chosen $inst
      }
      incr rounds
      incr undone [llength $undo]
    }
    incr swapped [dict size $chosen]
    puts [format "vt_swap: %s to %s batch %d of %d: %d cells, %d swapped, %d undone in %d rounds, setup %+.2f ps, %d s" \
      $from $to [expr {$index + 1}] $batches [llength $members] [dict size $chosen] $undone $rounds [worst max] \
      [expr {[clock seconds] - $::start_time}]]
  }
  puts "vt_swap: $from to $to done, $swapped cells swapped"
}

# Take LVT on to RVT only where the slack is twice the increase
# RVT saves far less leakage per cell than the step from SLVT, and near the margin most of its swaps are undone again.
swap_phase SL L 1
swap_phase L R 2

# Report and write the result
set moves {}
dict for {inst master} $start_masters {
  set now [get_property $inst ref_name]
  if {$now ne $master} { dict incr moves "[flavor $master] to [flavor $now]" }
}
dict for {move count} $moves { puts "vt_swap: $move: $count cells" }
timing_summary after
report_flavors after
file mkdir [file dirname $output]
write_db $output
puts "vt_swap: $output written in [expr {[clock seconds] - $start_time}] s"
