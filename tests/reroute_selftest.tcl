# Violation count self-test

source [file join [file dirname [info script]] .. flow reroute.tcl]

# Take the last count of a clean run
set clean "\[INFO DRT-0199\]   Number of violations = 6081.\n\[INFO DRT-0199\]   Number of violations = 0.\n"
if {[route_violations $clean] != 0} { error "reroute_selftest: clean run not read as 0" }
puts "reroute_selftest: clean run reads 0"

# Take the last count of a run that stalled
set stalled "Number of violations = 1249.\nNumber of violations = 878.\nNumber of violations = 878.\n"
if {[route_violations $stalled] != 878} { error "reroute_selftest: stalled run not read as 878" }
puts "reroute_selftest: stalled run reads 878"

# Fail on output without a count
if {![catch {route_violations "Complete detail routing.\n"}]} { error "reroute_selftest: output without a count passed" }
puts "reroute_selftest: output without a count fails"
puts "reroute_selftest: pass"
