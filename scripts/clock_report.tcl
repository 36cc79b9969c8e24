# Clock tree and crossing report for one corner

# Read the routed design
set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
read_db $::env(ODB)
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_sdc $::env(SDC)

# Take parasitics from the extraction, or estimate them before routing
if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    puts "clock report: parasitics estimated from placement, no SPEF given"
}
set_propagated_clock [all_clocks]
file mkdir $out_dir

# Collect register and macro clock pins by clock
set related {clk_dp clk_d2 clk_d4}
set sink_file [open $out_dir/sinks_$corner.tsv w]
puts $sink_file "clock\tpin\tarrival_ps\tslew_ps"
foreach clock_name [concat $related clk_cfg] {
    set clock [get_clocks -quiet $clock_name]
    if {$clock eq ""} {
        puts "ERROR: clock $clock_name not found"
        exit 1
    }
    set pins [all_registers -clock $clock -clock_pins]
    set count 0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        set slew [get_property $pin slew_max]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
            puts "ERROR: no clock arrival at [get_full_name $pin]"
            exit 1
        }
        puts $sink_file "$clock_name\t[get_full_name $pin]\t$arrival\t$slew"
        incr count
    }
    puts "clock $clock_name: $count sinks"
}
close $sink_file

# Find the clock pin of a path's register or macro, or none for a port or a gate
proc clock_pin_of {pin} {
    set cells [get_cells -quiet -of_objects $pin]
    if {$cells eq ""} {
        return ""
    }
    foreach candidate [get_pins -of_objects $cells] {
        if {[get_property $candidate lib_pin_name] in {CLK clk}} {
            return $candidate
        }
    }
    return ""
}

proc clock_arrival {clock_pin check} {
    if {$clock_pin eq ""} {
        return "-"
    }
    return [get_property $clock_pin [expr {$check eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]]
}

# Write the worst path of every endpoint between the related clocks
set cross_file [open $out_dir/crossings_$corner.tsv w]
puts $cross_file "check\tlaunch_clock\tcapture_clock\tstartpoint\tendpoint\tlaunch_arrival_ps\tcapture_arrival_ps\tslack_ps"
foreach check {max min} {
    foreach launch $related {
        foreach capture $related {
            if {$launch eq $capture} {
                continue
            }
            set ends [find_timing_paths -path_delay $check -from [get_clocks $launch] -to [get_clocks $capture] \
                -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
            # Take names and slacks first, since reading arrivals invalidates the path ends
            set rows {}
            foreach path_end $ends {
                set start_pin [get_property $path_end startpoint]
                set end_pin [get_property $path_end endpoint]
                lappend rows [list [get_full_name $start_pin] [get_full_name $end_pin] [get_property $path_end slack] \
                    [clock_pin_of $start_pin] [clock_pin_of $end_pin]]
            }
            foreach row $rows {
                lassign $row start end slack start_clock_pin end_clock_pin
                set launch_arrival [clock_arrival $start_clock_pin $check]
                set capture_arrival [clock_arrival $end_clock_pin $check]
                puts $cross_file "[expr {$check eq "max" ? "setup" : "hold"}]\t$launch\t$capture\t$start\t$end\t$launch_arrival\t$capture_arrival\t$slack"
            }
            puts "crossings $check $launch -> $capture: [llength $ends] endpoints"
        }
    }
}
close $cross_file
puts "clock report for $corner written to $out_dir"
