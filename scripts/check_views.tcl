# pimc views at the top

set views $::env(VIEWS_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
puts "check views: $mode at $corner"

# Read the abstract with the platform's LEFs
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $views/pimc.lef
set master [[ord::get_db] findMaster pimc]
if {$master eq "NULL"} {
  puts "ERROR: pimc.lef has no macro pimc"
  exit 1
}

# Read the timing model and link the top
set library pimc_${mode}_$corner
read_liberty $views/$library.lib
if {[get_lib_cells -quiet $library/pimc] eq ""} {
  puts "ERROR: $library.lib has no cell pimc"
  exit 1
}
read_verilog $::env(TOP_VERILOG)
link_design pimc_top
if {[get_cells -quiet u_pimc] eq "" || [get_property [get_cells u_pimc] ref_name] ne "pimc"} {
  puts "ERROR: u_pimc did not link to pimc"
  exit 1
}

# Write the ports of the abstract and of the model
set port_file [open $out_dir/ports_${mode}_$corner.tsv w]
foreach mterm [$master getMTerms] {
  puts $port_file "lef\t[$mterm getName]\t[string tolower [$mterm getIoType]]\t[string tolower [$mterm getSigType]]"
}
foreach port [get_lib_pins $library/pimc/*] {
  if {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      set member [$members next]
      puts $port_file "liberty\t[$member name]\t[get_property $port direction]\t-"
    }
    $members finish
  } else {
    puts $port_file "liberty\t[get_property $port name]\t[get_property $port direction]\t-"
  }
}
close $port_file

# Apply the mode's constraints at the top
# Commands on inner pins, cells and divided clocks have no object above the abstract, so they are left out, and
# the derates are already in the model's arcs. A port budget drops its reference register and counts from the
# clk_dp or clk_cfg pin of the block, as the integration notes give it.
set source [open $views/pimc_$mode.sdc]
set text [read $source]
close $source
set command ""
set applied 0
set skipped 0
foreach line [split $text "\n"] {
  append command $line "\n"
  if {![info complete $command] || [string index [string trimright $line] end] eq "\\"} {
    continue
  }
  set command [string trim [regsub -all {\\\n} $command " "]]
  set words [regexp -inline -all {\S+} $command]
  set name [lindex $words 0]
  set inner [regexp {get_pins|get_cells|get_lib_cells|get_nets|clk_d2|clk_d4} [regsub {\-reference_pin \[get_pins \{[^\}]*\}\]} $command ""]]
  if {$command eq "" || [string index $command 0] eq "#"} {
  } elseif {$name in {current_design set_propagated_clock set_timing_derate set_disable_timing create_generated_clock}} {
    incr skipped
  } elseif {$name in {create_clock set_clock_uncertainty set_load set_case_analysis set_max_delay set_min_delay set_false_path}} {
    if {$inner} {
      incr skipped
    } else {
      eval $command
      incr applied
    }
  } elseif {$name in {set_input_delay set_output_delay}} {
    if {$inner} {
      puts "ERROR: port budget on an inner object: $command"
      exit 1
    }
    regsub {\-reference_pin \[get_pins \{[^\}]*\}\] } $command "" command
    eval $command
    incr applied
  } else {
    puts "ERROR: unparsed constraint: [string range $command 0 120]"
    exit 1
  }
  set command ""
}
if {[string trim $command] ne ""} {
  puts "ERROR: unfinished constraint at the end of pimc_$mode.sdc"
  exit 1
}
puts "check views: $applied constraints applied, $skipped left out as inner"

# Report the worst path of each port group
set timing_file [open $out_dir/timing_${mode}_$corner.tsv w]
puts $timing_file "group\tdirection\tcheck\tports\tpin\tarrival_ps\tslack_ps"
set groups {
  tx input tx_* rx_in input rx_in_* framer_idle input framer_idle ring_in input ring_in_*
  reset input rst_* scan_in input scan_in* rx_out output rx_out_* ring_out output ring_out_* scan_out output scan_out*
}
foreach {group direction pattern} $groups {
  set ports [get_ports -quiet $pattern]
  foreach check {max min} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $ports -path_delay $check -group_path_count 1000 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -to $ports -path_delay $check -group_path_count 1000 -endpoint_path_count 1]
    }
    set worst ""
    foreach path_end $ends {
      set slack [get_property $path_end slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set point [lindex [get_property $path_end points] end]
        set pin [get_full_name [get_property $point pin]]
        set worst [list $slack [get_property $point arrival] $pin]
      }
    }
    if {$worst eq ""} {
      puts $timing_file "$group\t$direction\t$check\t[llength $ports]\t-\t-\t-"
    } else {
      lassign $worst slack arrival pin
      puts $timing_file "$group\t$direction\t$check\t[llength $ports]\t$pin\t$arrival\t$slack"
    }
  }
}
close $timing_file
puts "check views: $mode at $corner read back"
