# pimc ECO on the routed database

# Stage settings
# The Makefile gives each pass its corners (CORNERS), its margins in ps and the reason for them.
set setup_margin $::env(PIMC_ECO_SETUP_MARGIN)
set hold_margin $::env(PIMC_ECO_HOLD_MARGIN)
set clock_slew_limit 60
puts "ECO: corners $::env(CORNERS), setup margin $setup_margin ps, hold margin $hold_margin ps"

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set input $::env(PIMC_ECO_INPUT)
read_db $input/6_final.odb
set block [ord::get_db_block]

# Time the routed block from its extracted parasitics at the pass's corners
# Read the parasitics ahead of the SDC and again after it, in sign-off's order, since the port budgets count from
# clock arrivals that the SDC computes as it is read.
source $::env(LAYER_PARASITICS_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $input/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(PIMC_FUNC_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $input/6_final.spef
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc eco_report {label} {
  puts "ECO $label:"
  report_wns
  report_tns
  report_worst_slack -min
  report_worst_slack -max
  report_check_types -max_slew -max_capacitance -violators
}
eco_report before

# Note each cell's master and place, to find the cells that the repair touches
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# Split each clock leaf whose register pins see more than the clock slew limit at the slow corner
# Sign-off holds clock pins to 60 ps at TT; a BUFx12 leaf of 32 flops spread over 60 um reached 72 ps there and 77 ps
# at SS (run route-r2). The sinks are halved along the leaf's longer side, each half gets a buffer of the same
# master at its centre, and both buffers hang on the branch that fed the leaf.
set leaves {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $clock_slew_limit} {
    dict set leaves [get_full_name [get_nets -of_objects $pin]] 1
  }
}
proc centre {entries} {
  set sum_x 0
  set sum_y 0
  foreach entry $entries {
    incr sum_x [lindex $entry 0]
    incr sum_y [lindex $entry 1]
  }
  return [list [expr {$sum_x / [llength $entries]}] [expr {$sum_y / [llength $entries]}]]
}
foreach name [dict keys $leaves] {
  set net [$block findNet $name]
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y $iterm]
    }
  }
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || [llength $sinks] < 4} {
    puts "ECO: clock net $name left as it is, since no buffer drives it or it has under four sinks"
    continue
  }
  set xs [lmap entry $sinks {lindex $entry 0}]
  set ys [lmap entry $sinks {lindex $entry 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sinks [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sinks] / 2}]
  set first [lrange $sinks 0 [expr {$half - 1}]]
  set second [lrange $sinks $half end]
  set old_buffer [$driver getInst]
  set branch [[$old_buffer findITerm A] getNet]
  set new_buffer [odb::dbInst_create $block [$old_buffer getMaster] ${name}_split_buffer]
  set new_net [odb::dbNet_create $block ${name}_split]
  $new_net setSigType CLOCK
  [$new_buffer findITerm A] connect $branch
  [$new_buffer findITerm Y] connect $new_net
  foreach entry $second {
    set iterm [lindex $entry 2]
    $iterm disconnect
    $iterm connect $new_net
  }
  $old_buffer setLocation {*}[centre $first]
  $old_buffer setPlacementStatus PLACED
  $new_buffer setLocation {*}[centre $second]
  $new_buffer setPlacementStatus PLACED
  puts "ECO: clock leaf $name split, [llength $first] and [llength $second] sinks"
}

# Slew and capacitance with scan_en free, since repair_design passes over a net held by case analysis
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Repair setup and hold in the func mode
# Hold repair keeps the setup margin too, so that its buffers do not spend the setup repair's gain.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

# Hold from the scan inputs as the shift mode times them (flow/clock.tcl does the same before routing)
set_case_analysis 1 [get_ports scan_en]
unset_path_exceptions -hold -from [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival clk_dp] -min 0 [get_ports scan_in*]
repair_timing -hold -hold_margin $hold_margin
read_sdc $::env(PIMC_FUNC_SDC)
set_propagated_clock [all_clocks]
eco_report "after repair, with extracted parasitics on unchanged nets"

# Legalize only the cells that changed: the others are locked in place meanwhile
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]
      && $inst ni $changed} {
    lappend changed $inst
  }
}

puts "ECO: [llength $changed] cells changed"
global_route -end_incremental

# Route the block again from pin access on
source $::env(FLOW_DIR)/reroute.tcl
route_block $block $::env(REPORTS_DIR)/eco_route_drc.rpt

# Fill and supplies as the flow leaves them
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
estimate_parasitics -global_routing
eco_report "after, with global-route parasitics on every net"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach name {6_1_fill.sdc 6_final.sdc} {
  file copy -force $input/6_final.sdc $::env(RESULTS_DIR)/$name
}
