# pimc ECO repair, one corner and mode

source [file join [file dirname [file normalize [info script]]] eco_load.tcl]
set mode $::env(PIMC_ECO_MODE)
set hold_margin $::env(PIMC_ECO_HOLD_MARGIN)
set setup_margin $::env(PIMC_ECO_SETUP_MARGIN)
eco_report before

# Take the fill out of a routed database, so that new and resized cells find free sites
if {$::eco_fix} { remove_fillers }

set before_repair {}
foreach inst [$block getInsts] { dict set before_repair [$inst getName] 1 }

# Delay the ring inputs in shift mode up to the port margin
# Their hold is the tester's budget at those ports. Each path below the margin gets buffers ahead of its flop,
# one at a time, since repair_timing would buffer at the port, whose load is a held start cell.
if {$mode eq "shift"} {
  set port_margin $::env(PIMC_ECO_PORT_HOLD_MARGIN)
  set delay_master [$db findMaster $::env(PIMC_ECO_HOLD_CELL)]
  set index 0
  foreach port [get_ports ring_in_data*] {
    for {set round 0} {$round < 4} {incr round} {
      set path_end [lindex [find_timing_paths -from $port -path_delay min -group_path_count 1 -endpoint_path_count 1] 0]
      if {$path_end eq "" || $path_end eq "NULL"} break
      set slack [get_property $path_end slack]
      set endpoint [sta::sta_to_db_pin [[$path_end vertex] pin]]
      puts [format "ECO: %s to %s, hold %.2f ps" [get_full_name $port] [get_full_name [[$path_end vertex] pin]] $slack]
      if {$slack >= $port_margin} break
      while {[$block findInst eco_port_hold_$index] ne "NULL"} { incr index }
      set buffer [odb::dbInst_create $block $delay_master eco_port_hold_$index]
      set output [odb::dbNet_create $block eco_port_hold_${index}_net]
      set input [$endpoint getNet]
      $endpoint disconnect
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $output
      $endpoint connect $output
      lassign [$endpoint getAvgXY] found x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      mark_eco $buffer
      mark_eco $input
      mark_eco $output
    }
  }
}

# Repair setup on the ECO's cells in the routed pass at the slow corner
# The resizer's cell swaps call the global router, which crashed without a global route in the session (run
# release-1.1). On the routed database a plain global route routes nothing and builds the router's grid.
if {$::eco_fix && $mode eq "func" && $eco_corner eq "slow"} {
  source $::env(FASTROUTE_TCL)
  global_route

  # Repair slew on the ECO's nets from their routed parasitics
  # The first pass repairs them unwired, so the 36-pin select of the rank 4 sum bits kept no buffer and read 0.356 ns
  # at SS against 0.32 (run release-1.1-finish).
  hold_start 1 1
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  hold_start 0

  hold_start 1
  repair_timing -setup -setup_margin $setup_margin -skip_buffering
  hold_start 0
}

# Repair hold on the ECO's nets
hold_start 1 1
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
hold_start 0
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before_repair [$inst getName]]} { mark_eco $inst; incr added }
}
puts "ECO: $added cells added at $eco_corner in $mode mode"
place_eco
eco_report after

write_db $::env(PIMC_ECO_OUTPUT)
