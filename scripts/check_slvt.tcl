# SLVT share of standard-cell instances

set limit_pct 28.0
read_db $::env(ODB)

# Count standard cells by threshold flavour, fill and taps aside
set total 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set name [$master getName]
    if {[string match "FILLER*" $name] || [string match "TAPCELL*" $name] || [string match "DECAP*" $name]} {
        continue
    }
    incr total
    if {[string match "*_SL" $name]} {
        incr slvt
    }
}
if {$total == 0} {
    puts "FAIL: no standard-cell instances in $::env(ODB)"
    exit 1
}
set share [expr {100.0 * $slvt / $total}]
puts [format "SLVT %d of %d standard-cell instances, %.2f%% (limit %.0f%%)" $slvt $total $share $limit_pct]
if {$share > $limit_pct} {
    puts "FAIL: SLVT share over the limit"
    exit 1
}
puts "PASS: SLVT share"
