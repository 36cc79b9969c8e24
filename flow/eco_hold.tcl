# pimc second ECO pass: hold with the fast corner alone
# The stage runs with CORNERS = fast, so that a divided clock's latency at the fast corner is its own; with both
# corners loaded it takes the slow latency up to its divider, and after flow/eco.tcl one SRAM input still missed
# hold by 0.17 ps at FF (run eco-r2b). This pass is flow/eco.tcl itself with a hold margin of 5 ps, since the
# fast session needs no cover for that difference; at the fast corner no clock leaf reaches the slew limit and
# setup has room, so the pass repairs hold alone.
set source [open [file join [file dirname [info script]] eco.tcl]]
set text [read $source]
close $source
set count [regsub -line -all {^set hold_margin 15$} $text {set hold_margin 5} text]
if {$count != 1} { error "eco_hold: the hold margin line of flow/eco.tcl was not found once" }
if {$::env(CORNERS) ne "fast"} { error "eco_hold: run with CORNERS = fast, not $::env(CORNERS)" }
eval $text
