# pimc ECO on the routed database
# Repairs the last slew, setup and hold misses of the routed block in place: the cells that change are legalized, only
# their nets are routed again, and the result goes to the eco variant as 6_1_fill, from which the flow's own final
# report and GDS steps run.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set input $::env(PIMC_ECO_INPUT)
read_db $input/6_final.odb
set block [ord::get_db_block]

# Time the routed block as the final report does, from its extracted parasitics at both corners
set ::clock_tree_built 1
read_sdc $::env(PIMC_FUNC_SDC)
source $::env(LAYER_PARASITICS_FILE)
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

# Slew and capacitance with scan_en free, since repair_design passes over a net held by case analysis
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Setup and hold in the func mode
repair_timing -setup -setup_margin $::env(PIMC_ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(PIMC_ECO_HOLD_MARGIN)

# Hold from the scan inputs as the shift mode times them (flow/clock.tcl does the same before routing)
set_case_analysis 1 [get_ports scan_en]
unset_path_exceptions -hold -from [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival clk_dp] -min 0 [get_ports scan_in*]
repair_timing -hold -hold_margin $::env(PIMC_ECO_HOLD_MARGIN)
read_sdc $::env(PIMC_FUNC_SDC)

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

# Route again each net of a changed cell
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] $net
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO: [llength $changed] cells changed, [dict size $nets] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

# Fill and supplies as the flow leaves them
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
estimate_parasitics -global_routing
eco_report after

write_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach name {6_1_fill.sdc 6_final.sdc} {
  file copy -force $input/6_final.sdc $::env(RESULTS_DIR)/$name
}
