# pimc pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_lx [expr {double([$die xMin]) / $dbu}]
set die_ly [expr {double([$die yMin]) / $dbu}]
set die_ux [expr {double([$die xMax]) / $dbu}]
set die_uy [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set centre_x [expr {($core_lx + $core_ux) / 2}]
set centre_y [expr {($core_ly + $core_uy) / 2}]

# Expand bus names into bits, in the order given, most significant bit first
proc port_bits {patterns} {
  set bits {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {$name eq $pattern || [regexp "^${pattern}\\\[(\[0-9\]+)\\\]\$" $name -> bit]} {
        lappend matched [list [expr {$name eq $pattern ? 0 : $bit}] $name]
      }
    }
    if {![llength $matched]} { error "Pins: no port matches $pattern" }
    foreach entry [lsort -integer -decreasing -index 0 $matched] { lappend bits [lindex $entry 1] }
  }
  return $bits
}

# Place pins on one edge at a fixed pitch, starting at a point and running along the edge
# The start snaps to the layer's tracks, so every pin sits on a routing track.
proc place_edge {names edge start pitch} {
  upvar die_lx die_lx die_ly die_ly die_ux die_ux die_uy die_uy
  set vertical [expr {$edge in {north south}}]
  set layer [expr {$vertical ? "M5" : "M4"}]
  set track_offset 0.012
  set track_pitch 0.048
  set step [expr {$pitch < 0 ? -1 : 1}]
  set position [expr {$track_offset + $track_pitch * round(($start - $track_offset) / $track_pitch)}]
  foreach name $names {
    switch $edge {
      west  { set location [list $die_lx $position] }
      east  { set location [list $die_ux $position] }
      south { set location [list $position $die_ly] }
      north { set location [list $position $die_uy] }
    }
    set size [expr {$vertical ? {0.024 0.3} : {0.3 0.024}}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
  puts [format "Pins: %d on the %s edge, %.3f to %.3f um" [llength $names] $edge $start [expr {$position - $pitch}]]
}

# Find the middle band between the macro rows
set band_ly $core_ly
set band_uy $core_uy
set masters_ux $core_lx
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set lower [expr {double([$box yMin]) / $dbu}]
  set upper [expr {double([$box yMax]) / $dbu}]
  if {$lower < $centre_y} { set band_ly [expr {max($band_ly, $upper)}] } else { set band_uy [expr {min($band_uy, $lower)}] }
  if {[string match *u_master* [$inst getName]] || [string match *u_dither* [$inst getName]]} {
    set masters_ux [expr {max($masters_ux, double([$box xMax]) / $dbu)}]
  }
}
set band_y [expr {($band_ly + $band_uy) / 2}]
set pitch 0.576

# West edge, RX in across the band and the TX reference above it
set rx_in [port_bits {rx_in_valid rx_in_branch rx_in_i rx_in_q}]
set rx_in_top [expr {$band_y + [llength $rx_in] * $pitch / 2}]
place_edge $rx_in west $rx_in_top -$pitch
set tx [port_bits {tx_valid tx_branch tx_a_i tx_a_q tx_b_i tx_b_q}]
place_edge $tx west [expr {$rx_in_top + (2 + [llength $tx]) * $pitch}] -$pitch

# East edge, RX out across the band and the framer strobe above it
set rx_out [port_bits {rx_out_valid rx_out_branch rx_out_i rx_out_q}]
set rx_out_top [expr {$band_y + [llength $rx_out] * $pitch / 2}]
place_edge $rx_out east $rx_out_top -$pitch
place_edge framer_idle east [expr {$rx_out_top + 4 * $pitch}] $pitch

# North edge, the register ring east of the master tables
# The ring clock and reset sit among the ring data, so the ring's flops gather at one point.
set ring [port_bits {ring_in_valid ring_in_data clk_cfg rst_cfg_n ring_out_valid ring_out_data}]
set ring_pitch 0.384
set ring_width [expr {[llength $ring] * $ring_pitch}]
set ring_start [expr {min($masters_ux + $ring_pitch, $core_ux - $ring_width)}]
place_edge $ring north $ring_start $ring_pitch

# South edge, clock and reset at the centre, the test ports on either side
place_edge {clk_dp rst_dp_n} south $centre_x 0.96
set test_in [concat {test_mode scan_en} [port_bits scan_in]]
place_edge $test_in south [expr {$centre_x - 4.8}] -$pitch
place_edge [port_bits scan_out] south [expr {$centre_x + 4.8}] $pitch
