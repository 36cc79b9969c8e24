# Timer correlation on a routed database

# Settings
set input $::env(CORR_INPUT)
set out_dir $::env(CORR_OUT)
set corners $::env(CORNERS)
set sdc [expr {[info exists ::env(CORR_SDC)] ? $::env(CORR_SDC) : $::env(PIMC_FUNC_SDC)}]
set paths_file $::env(CORR_PATHS)
file mkdir $out_dir
foreach file [list $input/6_final.odb $sdc $paths_file] {
  if {![file exists $file]} { error "correlate: $file is missing" }
}

# Give each corner its SPEF, the flow's unless CORR_SPEF_<corner> names another
set spef {}
foreach corner $corners {
  set name CORR_SPEF_[string toupper $corner]
  set file [expr {[info exists ::env($name)] ? $::env($name) : "$input/6_final.spef"}]
  if {![file exists $file] || [file size $file] == 0} { error "correlate: SPEF $file for $corner is missing" }
  dict set spef $corner $file
}

# Take a library from sign-off's own copies where it has one, when asked
if {[info exists ::env(CORR_LIBERTY_ROOT)]} {
  foreach corner $corners {
    set key [string toupper $corner]_LIB_FILES
    set files {}
    foreach file $::env($key) {
      set copy $::env(CORR_LIBERTY_ROOT)$file
      lappend files [expr {[file exists $copy] ? $copy : $file}]
    }
    set ::env($key) $files
  }
}

# Load the block as flow/eco.tcl does
puts "correlate: reading $input with corners $corners"
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $input/6_final.odb
set ::clock_tree_built 1

# Read the parasitics before the SDC too, as sign-off does, when asked, so that the port budgets see them
proc read_parasitics {spef} {
  dict for {corner file} $spef {
    puts "correlate: $corner parasitics from $file"
    read_spef -corner $corner $file
  }
}
if {[info exists ::env(CORR_SPEF_FIRST)]} { read_parasitics $spef }
read_sdc $sdc
source $::env(LAYER_PARASITICS_FILE)
read_parasitics $spef
set_propagated_clock [all_clocks]

# Show the register that each port budget counts from
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts "correlate: port budgets of $clock count from $pin"
}

proc escaped {name} { string map {[ \\[ ] \\]} $name }

# Find a startpoint as a port or the register that owns the pin
proc start_object {name} {
  set port [get_ports -quiet [escaped $name]]
  if {![llength $port]} { set port [get_ports -quiet $name] }
  if {[llength $port]} { return $port }
  set cell [get_cells -quiet [escaped [file dirname $name]]]
  if {![llength $cell]} { error "correlate: no startpoint $name" }
  return $cell
}

proc end_object {name} {
  set port [get_ports -quiet [escaped $name]]
  if {![llength $port]} { set port [get_ports -quiet $name] }
  if {[llength $port]} { return $port }
  set pin [get_pins -quiet [escaped $name]]
  # A macro's bus pin keeps its index unescaped
  if {![llength $pin]} { set pin [get_pins -quiet "[escaped [file dirname $name]]/[file tail $name]"] }
  if {![llength $pin]} { error "correlate: no endpoint $name" }
  return $pin
}

# Read the terms of one path from its full report
# Returns slack, clock latency at launch and capture, uncertainty, CRPR, check time, data delay and the largest stage.
proc path_terms {text start} {
  set terms [dict create slack NA launch NA capture NA uncertainty 0 crpr 0 check 0 data NA stage NA stage_ps 0]
  set section launch
  set edge 0
  set start_time NA
  set start_inst [expr {[string match */* $start] ? [file dirname $start] : "-"}]
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock (\S+) \((rise|fall) edge\)} $line -> delay time]} {
      set edge $time
      continue
    }
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+data arrival time} $line -> value]} { continue }
    if {[regexp {^\s*(-?[\d.]+)\s+data arrival time} $line -> value]} {
      if {$section eq "launch"} {
        dict set terms data [expr {$value - $start_time}]
        set section capture
      }
      continue
    }
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock uncertainty} $line -> value]} { dict set terms uncertainty $value; continue }
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock reconvergence pessimism} $line -> value]} { dict set terms crpr $value; continue }
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+library (setup|hold) time} $line -> value]} { dict set terms check $value; continue }
    if {[regexp {^\s*(-?[\d.]+)\s+slack} $line -> value]} { dict set terms slack $value; continue }
    if {![regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)} $line -> delay time mark pin]} continue
    if {$section eq "launch"} {
      if {$start_time eq "NA"} {
        # The first edge at the startpoint instance is its clock pin, or the port itself
        if {[file dirname $pin] eq $start_inst || $pin eq $start} {
          if {$pin eq $start} {
            dict set terms launch [expr {$time - $delay - $edge}]
            set start_time [expr {$time - $delay}]
          } else {
            dict set terms launch [expr {$time - $edge}]
            set start_time $time
            continue
          }
        } else {
          continue
        }
      }
      if {$delay > [dict get $terms stage_ps]} {
        dict set terms stage_ps $delay
        dict set terms stage $pin
      }
    } elseif {[string match */* $pin]} {
      set last_capture [expr {$time - $edge}]
    }
  }
  if {[info exists last_capture]} { dict set terms capture $last_capture }
  return $terms
}

# Report the named paths of one mode at their corners
proc report_paths {paths_file mode table out_dir corners} {
  set reported 0
  set paths [open $paths_file]
  foreach line [split [read $paths] \n] {
    if {[string trim $line] eq "" || [string match #* $line]} continue
    lassign [split $line \t] label path_mode side corner start end
    if {$path_mode ne $mode || $corner ni $corners} continue
    set from [start_object $start]
    set to [end_object $end]
    sta::redirect_string_begin
    report_checks -path_delay $side -corner $corner -from $from -to $to -format full_clock_expanded -digits 4
    set text [sta::redirect_string_end]
    set report [open $out_dir/$label.rpt w]
    puts $report $text
    close $report
    if {![string match *slack* $text]} { error "correlate: no path for $label from $start to $end" }
    set terms [path_terms $text $start]
    set row [list $label $mode $side $corner]
    foreach key {slack launch capture uncertainty crpr check data stage stage_ps} {
      set value [dict get $terms $key]
      lappend row [expr {[string is double -strict $value] ? [format %.2f [expr {$value * 1000}]] : $value}]
    }
    lappend row $start $end
    puts $table [join $row \t]
    flush $table
    puts "correlate: $label $side $corner slack [lindex $row 4] ps"
    incr reported
  }
  close $paths
  return $reported
}

set table [open $out_dir/paths.tsv w]
puts $table [join {label mode side corner slack launch capture uncertainty crpr check data stage stage_ps startpoint endpoint} \t]
set_cmd_units -time ns -capacitance fF
set reported [report_paths $paths_file func $table $out_dir $corners]

# Write the worst slack of every endpoint at each corner
foreach corner $corners {
  foreach side {max min} {
    set file [open $out_dir/endpoints_${corner}_$side.tsv w]
    set count 0
    set worst 1.0
    foreach end [sta::find_timing_paths -path_delay $side -corner $corner -group_path_count 10000000 -endpoint_path_count 1] {
      set start [get_full_name [get_property $end startpoint]]
      puts $file [join [list [get_full_name [$end pin]] $start [format %.6f [expr {[$end slack] * 1e9}]]] \t]
      set worst [expr {min($worst, [$end slack])}]
      incr count
    }
    close $file
    if {$count == 0} { error "correlate: no $side endpoints at $corner" }
    puts "correlate: $corner $side worst [format %.2f [expr {$worst * 1e12}]] ps over $count paths"
  }
}

# Time the scan inputs as the ECO's shift hold repair does
puts "correlate: scan_en at 1, scan_in hold from the mean clk_dp arrival"
set_case_analysis 1 [get_ports scan_en]
unset_path_exceptions -hold -from [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival clk_dp] -min 0 [get_ports scan_in*]
set_cmd_units -time ns -capacitance fF
incr reported [report_paths $paths_file scan $table $out_dir $corners]
close $table
if {$reported == 0} { error "correlate: $paths_file names no path at corners $corners" }

# Write the worst hold of each scan input at each corner
foreach corner $corners {
  set file [open $out_dir/scan_in_${corner}_min.tsv w]
  foreach end [sta::find_timing_paths -path_delay min -corner $corner -from [get_ports scan_in*] -group_path_count 10000 -endpoint_path_count 1] {
    puts $file [join [list [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]] [format %.6f [expr {[$end slack] * 1e9}]]] \t]
  }
  close $file
}

# Compare every endpoint with sign-off's own slacks
if {[info exists ::env(CORR_SIGNOFF)]} {
  set summary [open $out_dir/compare.tsv w]
  puts $summary [join {corner side endpoints matched flow_worst_ps signoff_worst_ps mean_ps min_ps max_ps} \t]
  set mode [expr {[info exists ::env(CORR_SIGNOFF_MODE)] ? $::env(CORR_SIGNOFF_MODE) : "func"}]
  foreach corner $corners {
    set facts $::env(CORR_SIGNOFF)/timing/$mode/[dict get {slow SS fast FF} $corner]/sta.tsv
    if {![file exists $facts] || [file size $facts] == 0} { error "correlate: sign-off slacks $facts are missing" }
    foreach side {max min} {
      set signoff {}
      set source [open $facts]
      foreach line [split [read $source] \n] {
        set fields [split $line \t]
        if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $side} continue
        set pin [lindex $fields 5]
        if {![dict exists $signoff $pin] || [lindex $fields 4] < [dict get $signoff $pin]} { dict set signoff $pin [lindex $fields 4] }
      }
      close $source
      if {![dict size $signoff]} { error "correlate: no $side slacks in $facts" }
      set own {}
      set source [open $out_dir/endpoints_${corner}_$side.tsv]
      foreach line [split [read $source] \n] {
        lassign [split $line \t] pin start slack
        if {$pin eq ""} continue
        if {![dict exists $own $pin] || $slack < [dict get $own $pin]} { dict set own $pin $slack }
      }
      close $source
      set count [dict size $own]
      set own_worst [tcl::mathfunc::min {*}[dict values $own]]
      set differences {}
      dict for {pin slack} $own {
        if {[dict exists $signoff $pin]} { lappend differences [expr {($slack - [dict get $signoff $pin]) * 1000}] }
      }
      if {![llength $differences]} { error "correlate: no $side endpoint at $corner is in $facts" }
      set signoff_worst [tcl::mathfunc::min {*}[dict values $signoff]]
      set mean [expr {[tcl::mathop::+ {*}$differences] / [llength $differences]}]
      set row [list $corner $side $count [llength $differences] [format %.2f [expr {$own_worst * 1000}]] \
        [format %.2f [expr {$signoff_worst * 1000}]] [format %.3f $mean] \
        [format %.3f [tcl::mathfunc::min {*}$differences]] [format %.3f [tcl::mathfunc::max {*}$differences]]]
      puts $summary [join $row \t]
      puts "correlate: $corner $side against sign-off: [join $row { }]"
    }
  }
  close $summary
}
puts "correlate: done"
