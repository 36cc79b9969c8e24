# Power estimate at a placed stage

proc fail {message} {
    puts "ERROR: stage power: $message"
    exit 1
}

foreach variable {ODB ACTIVITY LIBS SDC} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable is not set"
    }
}
foreach file [concat [list $::env(ODB) $::env(ACTIVITY) $::env(SDC)] $::env(LIBS)] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# Read the libraries and the database, with wires estimated from placement
suppress_message STA 1212
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
puts "stage power: read $::env(ODB)"

# Apply a sign-off activity to the register pins and input ports that carry the same names
# Generated gate names differ between netlists, so combinational pins take the activity that OpenSTA propagates.
set activity [dict create]
set stream [open $::env(ACTIVITY)]
while {[gets $stream line] >= 0} {
    if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> raw density duty]} {
        dict set activity [subst -nocommands -novariables $raw] [list $density $duty]
    }
}
close $stream
if {![dict size $activity]} {
    fail "no activity lines in $::env(ACTIVITY)"
}
set time_unit [sta::time_ui_sta 1.0]
set pins_set 0
foreach pin [get_pins -of_objects [all_registers]] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {![dict exists $activity $name]} continue
    lassign [dict get $activity $name] density duty
    set_power_activity -pins $pin -density [expr {$density * $time_unit}] -duty $duty
    incr pins_set
}
foreach port [all_inputs] {
    set name [string map {\\ {}} [get_full_name $port]]
    if {![dict exists $activity $name]} continue
    lassign [dict get $activity $name] density duty
    set_power_activity -input_ports $port -density [expr {$density * $time_unit}] -duty $duty
    incr pins_set
}
puts "stage power: activity set on $pins_set register pins and input ports"

# Scale the clock activity below each named clock gate by its enable duty
# OpenSTA gives every pin of a gated tree its clock's full rate, so each pin below the gate is set by hand.
proc tree_pins {pin} {
    set pins {}
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        lappend pins $load
        set cell [get_cells -of_objects $load]
        if {![regexp {^(BUF|INV|CKINV|HB)} [get_property $cell ref_name]]} continue
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            lappend pins $output {*}[tree_pins $output]
        }
    }
    return $pins
}
set gated 0
if {[info exists ::env(GATE_DUTY)]} {
    foreach {pattern duty} $::env(GATE_DUTY) {
        set found 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {![string match $pattern [$inst getName]]} continue
            incr found
            set output [get_pins [$inst getName]/GCLK]
            set clock [expr {[string match *u_gate_d4* [$inst getName]] ? "clk_d4" : "clk_d2"}]
            set density [expr {2.0 / [get_property [get_clocks $clock] period] * $duty}]
            foreach pin [concat [list $output] [tree_pins $output]] {
                set_power_activity -pins $pin -density $density -duty [expr {0.5 * $duty}]
                incr gated
            }
        }
        if {!$found} {
            fail "no clock gate matches $pattern"
        }
        puts "stage power: $found gates match $pattern, enabled [expr {100.0 * $duty}]% of their clock edges"
    }
}
puts "stage power: $gated pins of gated trees scaled"

# Report by group
report_power
