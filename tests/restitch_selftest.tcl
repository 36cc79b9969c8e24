# Scan restitch self-test

set root [file dirname [file dirname [file normalize [info script]]]]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$root/constraints/func.sdc"}]
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$root/build/checks/restitch_selftest/restitched.odb"}]

proc progress {text} {
  puts "restitch_selftest: $text"
}

proc fail {text} {
  puts "restitch_selftest: FAIL, $text"
  exit 1
}

if {![info exists ::env(ODB)] || ![file isfile $::env(ODB)]} { fail "set ODB to a database after the clock tree" }

# Read the fast corner and the database
# The flow reads the oldest issue of a library that the kit ships twice (SIMPLE RVT), so the first name is taken.
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib*]]
    if {![llength $found]} { fail "no $group $vt FF Liberty in $platform" }
    read_liberty [lindex $found 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set ::env(PLATFORM_DIR) $platform
source $root/flow/setup.tcl
estimate_parasitics -placement
set_case_analysis 1 [get_ports scan_en]
progress "read $::env(ODB) with $sdc, scan_en at 1"

# Trace every chain back from scan_out, apart from the script under test
proc chain_members {} {
  set block [ord::get_db_block]
  set chains {}
  for {set index 0} {[$block findBTerm "scan_out\[$index\]"] ne "NULL"} {incr index} {
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set members {}
    while {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_in\[$index\]"] < 0} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$driver eq ""} { fail "chain $index has no driver on [$net getName]" }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend members $inst
        set net [[$inst findITerm SI] getNet]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set net [[$inst findITerm A] getNet]
      } else {
        fail "chain $index runs through $master [$inst getName]"
      }
      if {$net eq "NULL"} { fail "chain $index is open at [$inst getName]" }
    }
    lappend chains [lreverse $members]
  }
  return $chains
}

# Count the leaf changes along a chain
proc leaf_changes {members} {
  set changes 0
  foreach from [lrange $members 0 end-1] to [lrange $members 1 end] {
    if {[[[$from findITerm CLK] getNet] getName] ne [[[$to findITerm CLK] getNet] getName]} { incr changes }
  }
  return $changes
}

# Sum the misses of the flow's 10 ps hold margin on every SI pin
proc scan_hold {} {
  set checked 0
  set misses 0
  set shortfall 0.0
  set negative 0
  set negative_sum 0.0
  foreach pin [get_pins */SI] {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e6} continue
    incr checked
    if {$slack < 10} {
      incr misses
      set shortfall [expr {$shortfall + 10 - $slack}]
    }
    if {$slack < 0} {
      incr negative
      set negative_sum [expr {$negative_sum + $slack}]
    }
  }
  return [list $checked $misses $shortfall $negative $negative_sum]
}

# Measure the chains as stitched
set before [chain_members]
set hold_before [scan_hold]
progress [format "before: %d SI pins timed, %d under 10 ps (%.1f ps short in all), %d negative (%.1f ps)" {*}$hold_before]

# Source the script from inside a procedure, as the flow sources its hooks
proc restitch {script} {
  source $script
}

# Restitch and measure again
restitch $root/flow/restitch.tcl
set after [chain_members]
set hold_after [scan_hold]
progress [format "after: %d SI pins timed, %d under 10 ps (%.1f ps short in all), %d negative (%.1f ps)" {*}$hold_after]

# Check that each chain kept its flops and lost no leaf change
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr flops }
}
set chained 0
set index 0
foreach old $before new $after {
  set old_names [lsort [lmap inst $old {$inst getName}]]
  set new_names [lsort [lmap inst $new {$inst getName}]]
  if {$old_names ne $new_names} { fail "chain $index changed its flops" }
  if {[string match *.stage1* [[lindex $new end] getName]]} { fail "chain $index ends on [[lindex $new end] getName]" }
  set changes_before [leaf_changes $old]
  set changes_after [leaf_changes $new]
  if {$changes_after > $changes_before} { fail "chain $index has more leaf changes, $changes_before to $changes_after" }
  progress "chain $index: [llength $new] flops kept, leaf changes $changes_before to $changes_after"
  incr chained [llength $new]
  incr index
}
if {$chained != $flops} { fail "$chained of $flops scan flops on the chains" }
if {[catch {check_placement} message]} { fail "placement not legal after the restitch: $message" }
progress "placement legal"
file mkdir [file dirname $out]
write_db $out
progress "wrote $out"

# Open one scan link and expect the restitch to stop
set victim [lindex $after 3 100]
[$victim findITerm SI] disconnect
progress "SI of [$victim getName] on chain 3 disconnected"
if {![catch {restitch $root/flow/restitch.tcl} message]} { fail "restitch passed a chain with an open link" }
progress "restitch stopped: $message"
progress pass
