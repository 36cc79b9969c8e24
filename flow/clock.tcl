# pimc clock trees

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the SRAM clocks, the clock gates and the clk_cfg mux off clk_dp before the tree is built
# The tree builder would give the SRAMs a macro tree of their own, clocked well before their registers, and would
# balance the gates as leaves of clk_dp with a chain of delay buffers ahead of them, unaware of the trees below them.
if {![info exists ::pimc_held_clock_pins]} {
  set ::pimc_held_clock_pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    lappend ::pimc_held_clock_pins [list sram [$inst getName] clk [[$iterm getNet] getName]]
    $iterm disconnect
  }
  foreach gate [$block getInsts] {
    if {![string match u_clock_gen.u_gate_*.u_icg [$gate getName]]} continue
    set iterm [$gate findITerm CLK]
    lappend ::pimc_held_clock_pins [list gate [[$iterm getInst] getName] CLK [[$iterm getNet] getName]]
    $iterm disconnect
  }
  set iterm [[$block findInst u_clock_gen.u_mux_cfg.u_ao] findITerm A1]
  lappend ::pimc_held_clock_pins [list gate [[$iterm getInst] getName] A1 [[$iterm getNet] getName]]
  $iterm disconnect
  puts "Clock: [llength $::pimc_held_clock_pins] clock pins held back from the tree"

  # Build the leaves with BUFx8
  # As BUFx12 the leaf buffers drew 1.78 mW of internal power at this stage and as BUFx8 1.28 mW, with the same
  # insertion delays (run cts-leaf).
  set ::env(CTS_ARGS) "$::env(CTS_ARGS) -sink_clustering_buffer BUFx8_ASAP7_75t_SL"
  return
}

# Hang the gates and the mux on clk_dp behind its root buffer, at the die centre
foreach held $::pimc_held_clock_pins {
  lassign $held kind name pin net_name
  if {$kind ne "gate"} continue
  set root [$block findNet $net_name]
  set trunk $root
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal]} { set trunk [$output getNet] }
    }
  }
  [[$block findInst $name] findITerm $pin] connect $trunk
}
puts "Clock: clock gates and mux on [$trunk getName]"

# Name the root of the tree that clocks a pin: the clk_dp pin, a clock gate or the clk_cfg mux
proc tree_root {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    if {[regexp {^(ICG|AO22)} [[$inst getMaster] getName]]} { return [$inst getName] }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { return [tree_root $input] }
    }
  }
  return ""
}

# Measure the mean late arrival at the registers of each tree, in ps
proc tree_latencies {} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    set root [tree_root $iterm]
    set worst ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set arrival [[$paths next] arrival]
      if {$worst eq "" || $arrival > $worst} { set worst $arrival }
    }
    $paths finish
    if {$root ne "" && $worst ne ""} { dict lappend arrivals $root [expr {$worst * 1e12}] }
  }
  set means {}
  dict for {root values} $arrivals {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set means $root $mean
    puts [format "Clock: %-36s %5d registers, %6.1f to %6.1f ps, mean %6.1f ps" \
      $root [llength $values] [lindex $sorted 0] [lindex $sorted end] $mean]
  }
  return $means
}

# Put one buffer between a net and some of its loads, and return the buffer's output net
proc insert_delay {net loads name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(PIMC_DELAY_CELL)]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set driver [lindex [$net getITerms] 0]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  lassign [$driver getAvgXY] found x y
  if {!$found} { lassign [[[lindex [$net getBTerms] 0] getBBox] ll] x y }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

# Find where a delay goes in below a tree root: the clk_dp trunk behind its root buffer, less the gates and
# the mux, or a gate's output
proc delay_point {root} {
  set block [ord::get_db_block]
  if {[set bterm [$block findBTerm $root]] ne "NULL"} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} { set net [$output getNet] }
      }
    }
  } else {
    set net [[[$block findInst $root] findITerm GCLK] getNet]
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(ICG|AO22)} [[[$iterm getInst] getMaster] getName]]} { lappend loads $iterm }
  }
  return [list $net $loads]
}

# Balance the clk_dp, clk_d2 and clk_d4 trees to the latest of them
# Delay buffers go in at the roots of the early trees one round at a time, all trees measured again after each
# round, since a buffer on the clk_dp trunk also unloads the gates. The target stays that of the first
# measurement, so that the trees do not chase each other upwards.
estimate_parasitics -placement
set means [tree_latencies]
set target 0
dict for {root mean} $means {
  if {![string match *u_mux_cfg* $root]} { set target [expr {max($target, $mean)}] }
}
set chains {}
set index 0
for {set round 0} {$round < $::env(PIMC_CLOCK_ROUNDS)} {incr round} {
  set early {}
  dict for {root mean} $means {
    if {![string match *u_mux_cfg* $root] && $target - $mean > $::env(PIMC_CLOCK_BALANCE)} { lappend early $root }
  }
  puts [format "Clock: round %d, target %.1f ps, early trees: %s" $round $target $early]
  if {![llength $early]} break
  foreach root $early {
    if {![dict exists $chains $root]} { dict set chains $root [delay_point $root] }
    lassign [dict get $chains $root] net loads
    dict set chains $root [list [insert_delay $net $loads clock_delay_$index] $loads]
    incr index
  }
  estimate_parasitics -placement
  set means [tree_latencies]
}
puts "Clock: $index delay buffers at the tree roots"

# Give each SRAM clock pin a leaf buffer of its own, on the branch above the nearest leaves of its tree
# Hung on a leaf net directly, a pin 60 to 90 um away slowed every register on that leaf by up to 90 ps.
proc branch_nets {net} {
  set branches {}
  set feeds_leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match *BUF* [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set below [$output getNet]
      foreach load [$below getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} { set feeds_leaf 1 }
      }
      lappend branches {*}[branch_nets $below]
    }
  }
  if {$feeds_leaf} { lappend branches $net }
  return [lsort -unique $branches]
}
set sram_master [[ord::get_db] findMaster $::env(PIMC_SRAM_CLOCK_CELL)]
set sram_groups {}
set index 0
foreach held $::pimc_held_clock_pins {
  lassign $held kind name pin net_name
  if {$kind ne "sram"} continue
  set iterm [[$block findInst $name] findITerm $pin]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach net [branch_nets [$block findNet $net_name]] {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [$driver getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  set buffer [odb::dbInst_create $block $sram_master sram_clock_$index]
  set output [odb::dbNet_create $block sram_clock_${index}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  set macro [[$block findInst $name] getBBox]
  set west [expr {$pin_x - [$macro xMin] < [$macro xMax] - $pin_x}]
  $buffer setLocation [expr {$west ? $pin_x - 2 * $dbu : $pin_x + $dbu}] $pin_y
  $buffer setPlacementStatus PLACED
  incr index
  puts [format "Clock: %s on %s through sram_clock_%d, %.1f um from the branch driver" \
    $name [$best getName] [expr {$index - 1}] [expr {double($best_distance) / $dbu}]]
  set side [expr {$pin_y > ([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2 ? "north" : "south"}]
  dict lappend sram_groups [list [$best getName] $side] [list $buffer $pin_x $pin_y]
}

# Drive each row's SRAM clock buffers on one branch from a buffer of their own at their centre
# The branch driver sits at the tree's centre, and stubs of 50 to 125 um to the buffers at the pins gave their
# inputs up to 105 ps of slew. The group's driver takes the branch driver's input, so it adds no level.
set sram_driver_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set group_index 0
dict for {key members} $sram_groups {
  if {[llength $members] < 2} continue
  lassign $key net_name side
  set branch [$block findNet $net_name]
  set branch_driver ""
  foreach iterm [$branch getITerms] {
    if {[$iterm isOutputSignal]} { set branch_driver [$iterm getInst] }
  }
  if {$branch_driver eq "" || ![string match *BUF* [[$branch_driver getMaster] getName]]} continue
  set source [[$branch_driver findITerm A] getNet]
  set driver [odb::dbInst_create $block $sram_driver_master sram_clock_driver_$group_index]
  set output [odb::dbNet_create $block sram_clock_driver_${group_index}_net]
  $output setSigType CLOCK
  [$driver findITerm A] connect $source
  [$driver findITerm Y] connect $output
  set sum_x 0
  set sum_y 0
  foreach member $members {
    lassign $member buffer x y
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $output
    incr sum_x $x
    incr sum_y $y
  }
  $driver setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
  $driver setPlacementStatus PLACED
  puts "Clock: [llength $members] SRAM clock buffers on the $side side of $net_name through sram_clock_driver_$group_index"
  incr group_index
}
detailed_placement
estimate_parasitics -placement

# Order the scan chains by clock leaf, now that the leaves exist, so that hold repair finds fewer scan links to pad
source $::env(FLOW_DIR)/restitch.tcl

# Time the built tree with the port budgets against it
set ::clock_tree_built 1
read_sdc $::env(PIMC_FUNC_SDC)
report_clock_latency -clock [all_clocks]

# Repair setup and hold on the built tree
repair_timing_helper

# Repair hold from the scan inputs as the shift mode times them
# The flow reads the func constraints, in which scan_en at 0 leaves the scan-in pins unchecked; in shift the scan_in
# ports count from the mean clk_dp arrival with no delay, and the first flops of the chains missed hold there by up to
# 46 ps after routing (run route-frozen). The scan links' own hold checks, which func times too, were repaired
# above to the same margin; a wider one here reached 6,221 SI pins.
set_case_analysis 1 [get_ports scan_en]
unset_path_exceptions -hold -from [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival clk_dp] -min 0 [get_ports scan_in*]
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
report_checks -path_delay min -from [get_ports scan_in*] -format end -group_path_count 8
read_sdc $::env(PIMC_FUNC_SDC)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
