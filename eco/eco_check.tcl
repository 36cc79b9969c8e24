# pimc ECO timing, one corner and mode

source [file join [file dirname [file normalize [info script]]] eco_load.tcl]
set mode $::env(PIMC_ECO_MODE)

# Worst slack of each check and the endpoints below zero
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set setup_misses [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]]
set hold_misses [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]]
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
report_check_types -max_slew -max_capacitance -violators

# Hold of the ring inputs in shift mode, the port budget that the ECO repairs
set ports {}
if {$mode eq "shift"} {
  foreach port [get_ports ring_in_*] {
    set worst ""
    foreach path_end [find_timing_paths -from $port -path_delay min -group_path_count 1 -endpoint_path_count 1] {
      if {$path_end eq "NULL"} continue
      set worst [get_property $path_end slack]
    }
    if {$worst ne ""} { lappend ports [list [get_full_name $port] $worst] }
  }
  set ports [lsort -real -index 1 $ports]
  foreach entry [lrange $ports 0 5] {
    puts [format "ECO: %s hold %.2f ps" {*}$entry]
  }
}

set line [format "%s %s setup %.2f hold %.2f setup_misses %d hold_misses %d" \
  $mode $eco_corner $setup $hold $setup_misses $hold_misses]
if {[llength $ports]} { append line [format " port_hold %.2f %s" [lindex $ports 0 1] [lindex $ports 0 0]] }
puts "ECO timing: $line"
set out [open $::env(PIMC_ECO_OUTPUT) w]
puts $out $line
close $out
