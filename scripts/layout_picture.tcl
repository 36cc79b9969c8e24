# Instance boxes for the layout picture

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(BOXES) w]
set die [$block getDieArea]
puts $out "die\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]\t$dbu"

# Write one line for each placed instance
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set master [$inst getMaster]
    set type [expr {[$master isBlock] ? "macro" : "cell"}]
    if {[string match "FILLER*" [$master getName]] || [string match "TAPCELL*" [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    puts $out "$type\t[$inst getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
}
close $out
puts "layout picture: boxes written to $::env(BOXES)"
