# pimc clock trees

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the SRAM clock pins off their nets before the tree is built
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the registers that they talk to.
if {![info exists ::pimc_sram_clocks]} {
  set ::pimc_sram_clocks {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    dict set ::pimc_sram_clocks [$inst getName] [[$iterm getNet] getName]
    $iterm disconnect
  }
  puts "Clock: [dict size $::pimc_sram_clocks] SRAM clock pins held back from the tree"
  return
}

# Collect the leaf nets below a clock root, with the location of each driver
proc leaf_nets {net} {
  set leaves {}
  set has_register 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      set has_register 1
    } elseif {[string match clkbuf* [$inst getName]] || [string match *BUF* [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend leaves {*}[leaf_nets [$output getNet]] }
      }
    }
  }
  if {$has_register} { lappend leaves $net }
  return $leaves
}

# Hang each SRAM clock pin on the nearest leaf of its own register tree
dict for {name root_name} $::pimc_sram_clocks {
  set inst [$block findInst $name]
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach net [leaf_nets [$block findNet $root_name]] {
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
  $iterm connect $best
  puts [format "Clock: %s on %s, %.1f um from its driver" $name [$best getName] [expr {double($best_distance) / $dbu}]]
}
estimate_parasitics -placement

# Time the built tree with the port budgets against it
set ::clock_tree_built 1
read_sdc $::env(PIMC_FUNC_SDC)
report_clock_latency -clock [all_clocks]

# Repair setup and hold on the built tree
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
