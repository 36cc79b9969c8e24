# pimc ECO session load

# The Makefile gives each session one corner (CORNERS), one mode's SDC, the database and the parasitics of the
# start layout.
set eco_dir [file dirname [file normalize [info script]]]
set eco_database $::env(PIMC_ECO_DATABASE)
set eco_spef $::env(PIMC_ECO_SPEF)
set eco_sdc $::env(PIMC_ECO_SDC)
if {[llength $::env(CORNERS)] != 1} { error "ECO: one corner a session, got '$::env(CORNERS)'" }
set eco_corner $::env(CORNERS)
puts "ECO: $eco_database at $eco_corner with [file tail $eco_sdc]"

# Take the shift-mode Liberty copies in place of the stock SEQ libraries
# A copy is found under the root at the library's full path, or by its own name.
if {[info exists ::env(PIMC_ECO_LIBERTY_ROOT)] && $::env(PIMC_ECO_LIBERTY_ROOT) ne ""} {
  set root $::env(PIMC_ECO_LIBERTY_ROOT)
  set key [string toupper $eco_corner]_LIB_FILES
  set files {}
  set copies 0
  foreach file $::env($key) {
    set copy ""
    foreach candidate [list $root[file normalize $file] $root/[file tail $file]] {
      if {[file exists $candidate]} { set copy $candidate; break }
    }
    if {$copy ne ""} { incr copies } else { set copy $file }
    lappend files $copy
  }
  if {$copies == 0} { error "ECO: no Liberty copy under $root" }
  set ::env($key) $files
  puts "ECO: $copies Liberty copies from $root"
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $eco_database
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Read the parasitics ahead of the SDC and again after it, in sign-off's order
source $::env(LAYER_PARASITICS_FILE)
read_spef -corner $eco_corner $eco_spef
set ::clock_tree_built 1
read_sdc $eco_sdc
read_spef -corner $eco_corner $eco_spef
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc eco_report {label} {
  puts "ECO $label:"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# Find the cells and nets of the ECO, which carry a property
proc eco_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[odb::dbBoolProperty_find $inst pimc_eco] ne "NULL"} { lappend cells $inst }
  }
  return $cells
}

# A second pass on the routed ECO also marks what it changes with pimc_fix, so that its routing takes only those.
set ::eco_fix [expr {[info exists ::env(PIMC_ECO_FIX)] && $::env(PIMC_ECO_FIX)}]
proc mark_eco {object} {
  set names [expr {$::eco_fix ? {pimc_eco pimc_fix} : {pimc_eco}}]
  foreach name $names {
    if {[odb::dbBoolProperty_find $object $name] eq "NULL"} { odb::dbBoolProperty_create $object $name 1 }
  }
}

proc eco_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[odb::dbBoolProperty_find $net pimc_eco] ne "NULL"} { dict set nets [$net getName] $net }
  }
  foreach inst [eco_cells] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
    }
  }
  return [dict values $nets]
}

# Hold every cell and net outside the ECO, so that repair changes only the ECO's own
# Hold repair only inserts buffers, and it buffers no load that is held, so its sessions leave the start cells on the
# ECO's nets open (boundary 1). A start cell that repair resizes all the same is reported.
proc hold_start {hold {boundary 0}} {
  set cells 0
  set nets 0
  foreach net [[ord::get_db_block] getNets] { $net setDoNotTouch $hold }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[odb::dbBoolProperty_find $inst pimc_eco] eq "NULL"} { $inst setDoNotTouch $hold; incr cells }
  }
  if {!$hold} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {![dict exists $::start_masters [$inst getName]]} continue
      if {[$inst getMaster] eq [dict get $::start_masters [$inst getName]]} continue
      if {[odb::dbBoolProperty_find $inst pimc_eco] ne "NULL"} {
        mark_eco $inst
      } else {
        puts "ECO: start cell [$inst getName] resized to [[$inst getMaster] getName]"
      }
    }
    return
  }
  foreach net [eco_nets] {
    if {[$net getSigType] eq "CLOCK"} continue
    $net setDoNotTouch 0
    incr nets
    if {!$boundary} continue
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne "NULL" && [[$iterm getInst] isDoNotTouch]} { [$iterm getInst] setDoNotTouch 0; incr cells -1 }
    }
  }
  set ::start_masters {}
  foreach inst [[ord::get_db_block] getInsts] { dict set ::start_masters [$inst getName] [$inst getMaster] }
  puts "ECO: $cells start cells held, $nets nets open to repair"
}

# Legalize the ECO's cells with every other cell locked in place
proc place_eco {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [odb::dbBoolProperty_find $inst pimc_eco] eq "NULL"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  puts "ECO: legalized with [llength $locked] cells locked"
}
