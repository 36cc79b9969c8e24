# Layout picture data

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PICTURE_DATA) w]
puts "layout picture: read $::env(ODB)"

# Die outline
set die [$block getDieArea]
puts $out "die\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]\t$dbu"

# Write macros and cells, leaving out fill and tap cells
set macros 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    set box [$inst getBBox]
    set coordinates "[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
    if {[$master isBlock]} {
        puts $out "macro\t[$inst getName]\t[$master getName]\t$coordinates"
        incr macros
        continue
    }
    set kind logic
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
            set kind clock
        }
    }
    puts $out "cell\t[$inst getName]\t$kind\t$coordinates"
    incr cells
}
puts "layout picture: $macros macros, $cells cells"

# Write the instances on each signal net
set nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set names {}
    foreach iterm [$net getITerms] {
        lappend names [[$iterm getInst] getName]
    }
    set names [lsort -unique $names]
    if {[llength $names] > 1} {
        puts $out "net\t[join $names \t]"
        incr nets
    }
}
puts "layout picture: $nets signal nets"

# Clock gates that start the divided clocks, named for their clock as constraints/func.sdc finds them
set gate_domains {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_clock_gen.u_gate_d2*.u_icg $name]} {
        lappend gate_domains $name clk_d2
    } elseif {[string match u_clock_gen.u_gate_d4*.u_icg $name]} {
        lappend gate_domains $name clk_d4
    }
}

# Walk each tree from the clk_dp pin through buffers, inverters and clock gates
# A net counts as trunk when it feeds further tree cells, so the leaf nets to the registers are left out. The walk
# stops at the clock mux, whose output in the functional mode is the clk_cfg tree.
set pending [list [list [$block findNet clk_dp] clk_dp]]
set trunk_nets [dict create clk_dp 0 clk_d2 0 clk_d4 0]
while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net domain
    set pending [lrange $pending 1 end]
    set next {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV|ICG)} $master]} {
            continue
        }
        set sink_domain $domain
        if {[dict exists $gate_domains [$inst getName]]} {
            set sink_domain [dict get $gate_domains [$inst getName]]
        }
        foreach output [$inst getITerms] {
            set output_net [$output getNet]
            if {[$output isOutputSignal] && $output_net ne "NULL" && [$output_net getSigType] eq "CLOCK"} {
                lappend next [list $output_net $sink_domain]
                set box [$inst getBBox]
                set coordinates "[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
                puts $out "buffer\t$sink_domain\t[$inst getName]\t[$output_net getName]\t$coordinates"
            }
        }
    }
    if {[llength $next] == 0} {
        continue
    }
    dict incr trunk_nets $domain
    puts $out "trunk\t$domain\t[$net getName]"
    set pending [concat $pending $next]

    # Write the routed segments of the trunk net
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {![$shape isVia]} {
                puts $out "wire\t$domain\t[$shape xMin]\t[$shape yMin]\t[$shape xMax]\t[$shape yMax]"
            }
        }
    }
}
foreach domain {clk_dp clk_d2 clk_d4} {
    puts "layout picture: $domain trunk of [dict get $trunk_nets $domain] nets"
}
close $out
puts "layout picture: data written to $::env(PICTURE_DATA)"
