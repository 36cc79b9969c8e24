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
# one at a time, since repair_timing would buffer at the port, whose load is a held start cell: it left
# ring_in_valid at +1.97 ps at FF (run snapshot-fix-3), so every ring input is taken here.
if {$mode eq "shift"} {
  set port_margin $::env(PIMC_ECO_PORT_HOLD_MARGIN)
  set delay_master [$db findMaster $::env(PIMC_ECO_HOLD_CELL)]
  set index 0
  foreach port [get_ports ring_in_*] {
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
set setup_all [expr {[info exists ::env(PIMC_ECO_SETUP_ALL)] && $::env(PIMC_ECO_SETUP_ALL) eq "1"}]
if {$::eco_fix && $mode eq "func" && $eco_corner eq "slow" && !$setup_all} {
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

# Note each cell's master, to mark the cells that a repair of the whole block resizes
proc note_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] { dict set masters [$inst getName] [$inst getMaster] }
  return $masters
}
proc mark_resized {masters} {
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [$inst getMaster]} {
      mark_eco $inst
      incr resized
    }
  }
  return $resized
}

# Repair setup over the whole block with the margin, in the shift-mode stage's func session
# That stage routes the whole block again, which took 10.5 ps from the worst func path at SS in run defect-fix-3
# (+9.76 ps after vt_swap, -0.79 ps in sign-off's reading, run df3-signoff), so every path under the margin is
# repaired ahead of it.
#
# With PIMC_ECO_UNROUTE = 1, for a stage that routes every net again at its end, the global route is made afresh
# on a block without signal wires or guides. On run snapshot-fix's vt_swap database the first buffering move stopped
# on net _004567_ (7 pins), whose route from the stored guides reached 1 pin (RSZ-0074, run snapshot-fix-2). With
# the wires and guides removed, the global route took 24 s on 8 threads and the same repair ended at +20.13 ps with
# 8 cells resized (run shift-setup-test). The timing stays that of the start layout's parasitics, which the session
# has read. Without it, the global route keeps the wires, for a stage that routes only what it changed.
proc session_global_route {block} {
  if {[info exists ::env(PIMC_ECO_UNROUTE)] && $::env(PIMC_ECO_UNROUTE) eq "1"} {
    set unrouted 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire]; incr unrouted }
      $net clearGuides
    }
    puts "ECO: wires of $unrouted signal nets and every guide removed ahead of the global route"
    source $::env(FASTROUTE_TCL)
    global_route -congestion_iterations 30
    # The resizer estimates the nets that it changes from the global route, and every other net keeps the start
    # layout's parasitics. Without the estimate it used no wires, and the FF session's slew repair left net12876 at
    # 305 ps against 288 (run snapshot-fix-3); with it, a slew repair at SS inserted 5 buffers in 6 nets and the
    # setup repair after it ended at +20.13 ps (run shift-setup-test).
    estimate_parasitics -global_routing
    read_spef -corner $::eco_corner $::eco_spef
  } else {
    source $::env(FASTROUTE_TCL)
    global_route
  }
}
if {$::eco_fix && $mode eq "func" && $eco_corner eq "slow" && $setup_all} {
  session_global_route $block
  set masters [note_masters]
  # Buffer removal crashed in its slew estimate on run defect-fix-3's vt_swap database (signal 11), so it is skipped
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
  puts "ECO: [mark_resized $masters] cells resized by the setup repair"
  eco_report "after the setup repair"
}

# Repair slew and capacitance near the limits on the routed block, in each session of the shift-mode stage
# Routing the whole block again lengthened the 104-pin net net12739, whose loads read up to 361 ps against
# Liberty's 320 after the fast pass (run defect-fix-3), and 322 ps at FF in sign-off's reading after the shift-mode
# stage's own routing (run df3-signoff).
# The SDC's slew limit is set below Liberty's by the margin, so that a net near the limit is repaired ahead of that
# routing. Only the nets over a limit are open to repair. Its buffers are marked below with the other new cells,
# and so is a driver that it resizes, so that the routing step routes their nets again.
proc limit_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set text [utl::teeStringEnd]
  set nets {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    } elseif {[set port [[ord::get_db_block] findBTerm $name]] ne "NULL"} {
      set net [$port getNet]
    } else {
      error "ECO: pin or port $name over a limit not found"
    }
    dict set nets [$net getName] $net
  }
  return $nets
}
if {$::eco_fix && $mode eq "shift"} {
  set slew_margin [expr {[info exists ::env(PIMC_ECO_SLEW_MARGIN)] ? $::env(PIMC_ECO_SLEW_MARGIN) : 0}]
  set slew_limit [expr {320 * (100 - $slew_margin) / 100.0}]
  set_max_transition $slew_limit [current_design]
  set violators [limit_violators]
  puts "ECO: [dict size $violators] nets over $slew_limit ps of slew or the capacitance limit: [lrange [dict keys $violators] 0 9]"
  if {[dict size $violators]} {
    session_global_route $block
    set masters [note_masters]
    foreach net [$block getNets] { $net setDoNotTouch 1 }
    dict for {name net} $violators { $net setDoNotTouch 0 }
    repair_design
    foreach net [$block getNets] { $net setDoNotTouch 0 }
    puts "ECO: [mark_resized $masters] drivers resized by the slew repair"
    set left [limit_violators]
    puts "ECO: [dict size $left] nets over a limit after the repair"
  }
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
