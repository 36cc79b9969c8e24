# Power by instance at TT

proc fail {message} {
    puts "ERROR: power report: $message"
    exit 1
}

# Check the inputs
foreach variable {ODB SPEF ACTIVITY LIBS OUT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable is not set"
    }
}
set sdc ""
if {[info exists ::env(SDC)]} {
    set sdc $::env(SDC)
}
foreach file [concat [list $::env(ODB) $::env(SPEF) $::env(ACTIVITY)] $::env(LIBS) $sdc] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# Parse the activity lines
# The file ends with the loop that applies it, which is not run here. A file cut at a line boundary loses that
# loop, so its absence is taken as truncation.
set activity [dict create]
set stream [open $::env(ACTIVITY)]
set line_number 0
set in_loop 0
set last_line ""
while {[gets $stream line] >= 0} {
    incr line_number
    if {$in_loop} {
        if {[string trim $line] ne ""} {
            set last_line [string trim $line]
        }
        continue
    }
    if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> raw density duty]
        && [string is double -strict $density] && [string is double -strict $duty]
        && $density >= 0.0 && $duty >= 0.0 && $duty <= 1.0} {
        dict set activity [subst -nocommands -novariables $raw] [list $density $duty]
        continue
    }
    if {[string match "foreach *" $line]} {
        set in_loop 1
        continue
    }
    close $stream
    fail "$::env(ACTIVITY) line $line_number not parsed: [string range $line 0 100]"
}
close $stream
if {!$in_loop || $last_line ne "\}"} {
    fail "$::env(ACTIVITY) ends at line $line_number without its closing loop, so it looks truncated"
}
puts "power report: [dict size $activity] activity entries in $::env(ACTIVITY)"

# Read the libraries, the layout and its parasitics
suppress_message STA 1212
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)

# The SDC is sign-off's port file of loads and drives, written in ns and pF
if {$sdc ne ""} {
    set_cmd_units -time ns -capacitance pF
    read_sdc $sdc
}
puts "power report: read [llength $::env(LIBS)] libraries, $::env(ODB) and $::env(SPEF)"
if {$sdc ne ""} {
    puts "power report: read $sdc"
}

# Apply the activity to each named pin and input port
# Densities are in transitions per second, set_power_activity takes them per user time unit.
set time_unit [sta::time_ui_sta 1.0]
set pins_set 0
foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {![dict exists $activity $name]} {
        continue
    }
    lassign [dict get $activity $name] density duty
    set_power_activity -pins $pin -density [expr {$density * $time_unit}] -duty $duty
    dict unset activity $name
    incr pins_set
}
set ports_set 0
set output_ports 0
foreach port [get_ports *] {
    set name [string map {\\ {}} [get_full_name $port]]
    if {![dict exists $activity $name]} {
        continue
    }
    lassign [dict get $activity $name] density duty
    dict unset activity $name

    # An output port takes its activity from the pin that drives it
    if {[get_property $port direction] ne "input"} {
        incr output_ports
        continue
    }
    set_power_activity -input_ports $port -density [expr {$density * $time_unit}] -duty $duty
    incr ports_set
}
if {[dict size $activity] > 0} {
    fail "[dict size $activity] activity names match no pin or port, first [lindex [dict keys $activity] 0]"
}
puts "power report: activity set on $pins_set pins and $ports_set input ports,\
    $output_ports output ports left to their drivers"

# Classify an instance by its name and master
proc instance_kind {name master is_block} {
    if {$is_block} {
        return macro
    }
    if {[regexp {^(ASYNC_DFF|DFF|SDF|DHL|DLL)} $master]} {
        return flop
    }
    if {[string match ICG* $master]} {
        return clock_gate
    }
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
        return physical
    }
    if {[regexp {^(clkbuf|clkload|clknet|clock_delay|sram_clock|cts)} $name]} {
        return clock_tree
    }
    if {[regexp {^(hold|eco_port_hold)} $name]} {
        return hold
    }
    if {[regexp {^(place|rebuffer|wire|split|input|output|clone)} $name]} {
        return repair
    }
    if {[string match scan_* $name]} {
        return scan
    }
    if {[string match eco_* $name]} {
        return eco
    }
    if {[string match _* $name]} {
        return logic
    }
    return named
}

proc plain_name {object} {
    string map {\\ {}} [$object getName]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc input_port_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    return ""
}

proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK clk} && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

# Find the start of the clock tree above an input pin
# The walk goes back through buffers and inverters and stops at a clock gate, the clk_cfg mux or a port. Any other
# cell ends it too and is reported as the root, so that an unexpected tree shows up in the table.
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {1} {
        if {$net eq "NULL"} {
            return unconnected
        }
        set port [input_port_of $net]
        if {$port ne ""} {
            return $port
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return undriven
        }
        set inst [$driver getInst]
        set name [plain_name $inst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master] || $name eq "u_clock_gen.u_mux_cfg.u_ao"} {
            return $name
        }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            return $name
        }
        set net NULL
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                set net [$input getNet]
            }
        }
    }
}

# Name the domain of each tree root
# The meter front end's gate is on clk_d2 and the meter back end and engine gates on clk_d4. Any other root keeps
# its own name, so a new gated branch shows up as a domain of its own.
set root_domains {
    clk_dp clk_dp
    u_clock_gen.u_gate_d2.u_icg clk_d2
    u_clock_gen.u_gate_meter_fe.u_icg clk_d2
    u_clock_gen.u_gate_d4.u_icg clk_d4
    u_clock_gen.u_gate_meter_be.u_icg clk_d4
    u_clock_gen.u_gate_engine.u_icg clk_d4
    u_clock_gen.u_mux_cfg.u_ao clk_cfg
}
proc domain_of {root} {
    if {[dict exists $::root_domains $root]} {
        return [dict get $::root_domains $root]
    }
    return $root
}

# Sort the instances of the database
set block [ord::get_db_block]
set kinds [dict create]
set db_insts [dict create]
set sinks {}
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    set master [$inst getMaster]
    set kind [instance_kind $name [$master getName] [$master isBlock]]
    dict set kinds $name $kind
    dict set db_insts $name $inst
    if {$kind in {flop clock_gate macro}} {
        lappend sinks $inst
    }
}
puts "power report: [dict size $kinds] instances, [llength $sinks] registers, clock gates and macros"

# Find the clock tree of each register, gate and macro
set units [dict create]
set sink_roots [dict create]
foreach inst $sinks {
    set name [plain_name $inst]
    if {![regexp {^([^.]+)\.} $name -> unit]} {
        set unit top
    }
    dict set units $name $unit
    set clock [clock_input $inst]
    if {$clock eq ""} {
        dict set sink_roots $name unclocked
    } else {
        dict set sink_roots $name [clock_root $clock]
    }
}

# Find the tree of each clock cell
# A clock gate or the mux belongs to the tree that it starts.
set roots [dict create]
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    set kind [dict get $kinds $name]
    if {$kind eq "clock_gate" || $name eq "u_clock_gen.u_mux_cfg.u_ao"} {
        dict set roots $name $name
        continue
    }
    if {$kind in {flop macro physical}} {
        continue
    }
    set on_clock [expr {$kind eq "clock_tree"}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set on_clock 1
        }
    }
    if {!$on_clock} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            dict set roots $name [clock_root $iterm]
        }
    }
}
puts "power report: clock trees traced for [dict size $sink_roots] sinks and [dict size $roots] clock cells"

# Give each other cell the unit of the register that its output reaches first
# Breadth-first from every register, gate and macro input backwards through the cells that drive it, so the first
# register to claim a cell is the nearest one downstream. Ties go to the register earlier in the database.
set nearest [dict create]
foreach inst $sinks {
    dict set nearest [plain_name $inst] [plain_name $inst]
}
set frontier $sinks
while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
        set register [dict get $nearest [plain_name $inst]]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set driver [driver_of [$iterm getNet]]
            if {$driver eq ""} {
                continue
            }
            set source [$driver getInst]
            set source_name [plain_name $source]
            if {[dict exists $nearest $source_name]} {
                continue
            }
            dict set nearest $source_name $register
            lappend next $source
        }
    }
    set frontier $next
}
set downstream [dict size $nearest]

# Give cells that reach no register the register that drives them nearest
set frontier $sinks
while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
        set register [dict get $nearest [plain_name $inst]]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                set target [$load getInst]
                set target_name [plain_name $target]
                if {![$load isInputSignal] || [dict exists $nearest $target_name]} {
                    continue
                }
                dict set nearest $target_name $register
                lappend next $target
            }
        }
    }
    set frontier $next
}
puts "power report: [expr {$downstream - [llength $sinks]}] cells placed by the register downstream,\
    [expr {[dict size $nearest] - $downstream}] by the register upstream"

# Sort hold buffers by what they drive
# A chain of hold buffers is followed to its end, and a buffer fed straight from an input port counts as a port one.
proc hold_class {inst} {
    set driver_net NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set driver_net [$iterm getNet]
        }
    }
    if {$driver_net ne "NULL" && [input_port_of $driver_net] ne ""} {
        return port
    }
    set classes {}
    set visited [dict create]
    set pending [list $inst]
    while {[llength $pending] > 0} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$current getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} {
                continue
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    lappend classes port
                }
            }
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set target [$load getInst]
                set target_name [plain_name $target]
                set kind [dict get $::kinds $target_name]
                if {$kind eq "hold" && ![dict exists $visited $target_name]} {
                    dict set visited $target_name 1
                    lappend pending $target
                } elseif {$kind eq "flop" && [[$load getMTerm] getName] eq "SI"} {
                    lappend classes scan_link
                } elseif {$kind eq "macro"} {
                    lappend classes sram_input
                } else {
                    lappend classes logic
                }
            }
        }
    }
    foreach class {scan_link sram_input port} {
        if {$class in $classes} {
            return $class
        }
    }
    return logic
}

# Write one row for each instance
set scene [sta::cmd_scene]
set table [open $::env(OUT) w]
puts $table "# made by scripts/power_report.tcl from $::env(ODB), $::env(SPEF) and $::env(ACTIVITY)"
puts $table "instance\tmaster\tkind\tunit\tdomain\troot\thold_class\tinternal_w\tswitching_w\tleakage_w"
set rows 0
set no_liberty {}
set unannotated {}
set totals {0.0 0.0 0.0}
set macro_totals {0.0 0.0 0.0}
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    set master [get_property $inst ref_name]
    if {![dict exists $kinds $name]} {
        fail "instance $name is not in the database"
    }
    set kind [dict get $kinds $name]

    # Fill, decap and tap cells have no Liberty cell and get a row of zeros
    if {[$inst liberty_cell] eq "NULL"} {
        if {$kind ne "physical"} {
            lappend no_liberty $name
            continue
        }
        puts $table [join [list $name $master $kind - - - - 0.0 0.0 0.0] \t]
        incr rows
        continue
    }

    # Count connected signal pins whose activity was not set
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        if {[lindex [get_property $pin activity] 2] ne "user"} {
            lappend unannotated $pin
        }
    }

    set unit -
    set root -
    if {[dict exists $nearest $name]} {
        set register [dict get $nearest $name]
        set unit [dict get $units $register]
        set root [dict get $sink_roots $register]
    }
    if {[dict exists $roots $name]} {
        set root [dict get $roots $name]
    }
    set domain -
    if {$root ne "-"} {
        set domain [domain_of $root]
    }
    set class -
    if {$kind eq "hold"} {
        set class [hold_class [dict get $db_insts $name]]
    }
    lassign [sta::instance_power $inst $scene] internal switching leakage
    puts $table [join [list $name $master $kind $unit $domain $root $class $internal $switching $leakage] \t]
    set powers [list $internal $switching $leakage]
    set totals [lmap total $totals power $powers {expr {$total + $power}}]
    if {$kind eq "macro"} {
        set macro_totals [lmap total $macro_totals power $powers {expr {$total + $power}}]
    }
    incr rows
    if {$rows % 50000 == 0} {
        puts "power report: $rows rows written"
    }
}
close $table
if {[llength $no_liberty] > 0} {
    fail "[llength $no_liberty] instances other than fill and taps have no Liberty cell, first [lindex $no_liberty 0]"
}
if {$rows != [dict size $kinds]} {
    fail "$rows rows for [dict size $kinds] database instances"
}
puts "power report: $rows rows written to $::env(OUT)"

# Count the pins that kept no activity
# The stock fakeram Liberty times rd_out from clk as a register output, and the timer then drops the simulated
# activity on the read data nets and on some pins further down. Sign-off's own copies of the macro Liberty time it
# as combinational and keep every pin.
set on_read_data 0
set other_pins {}
foreach pin $unannotated {
    set net [get_nets -quiet -of_objects $pin]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 1 && [string match fakeram* [get_property [get_cells -of_objects $drivers] ref_name]]} {
        incr on_read_data
    } else {
        lappend other_pins [get_full_name $pin]
    }
}
puts "power report: [llength $unannotated] connected pins without activity, $on_read_data of them on macro read data"
if {[llength $other_pins] > 0} {
    puts "power report: pins without activity elsewhere, first [lindex $other_pins 0]"
}

# Print the totals
lassign $totals internal switching leakage
lassign $macro_totals macro_internal macro_switching macro_leakage
set total [expr {$internal + $switching + $leakage}]
set macro_total [expr {$macro_internal + $macro_switching + $macro_leakage}]
puts [format "power report: total %.4f mW (internal %.4f, switching %.4f, leakage %.4f)" \
    [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
puts [format "power report: macros from Liberty %.4f mW, standard cells %.4f mW" \
    [expr {$macro_total * 1e3}] [expr {($total - $macro_total) * 1e3}]]
