# pimc hand-off views

set corner $::env(PIMC_CORNER)
set mode $::env(PIMC_MODE)
set views $::env(PIMC_VIEWS)
puts "Views: $mode mode at the $corner corner"

# Read only this corner's libraries
# With several corners loaded, a timing model mixes them and hides hold at the top.
set corner_libs [dict create slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES]
foreach lib [concat $::env([dict get $corner_libs $corner]) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(PIMC_RESULTS)/6_final.odb
read_spef $::env(PIMC_RESULTS)/6_final.spef

# Read the mode's constraints without the port drivers
# write_timing_model would count a clock port's driving cell into every arc.
set source [open $::env(PROJECT_DIR)/constraints/$mode.sdc]
set text [read $source]
close $source
set without_drivers [open $views/.pimc_${mode}_nodrive.sdc w]
puts $without_drivers [regsub -all -line {^set_driving_cell .*$} $text {}]
close $without_drivers
set ::clock_tree_built 1
read_sdc $views/.pimc_${mode}_nodrive.sdc
file delete $views/.pimc_${mode}_nodrive.sdc
set_propagated_clock [all_clocks]

# Write the timing model, and the abstract once
write_timing_model -library_name pimc_${mode}_$corner $views/pimc_${mode}_$corner.lib
if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/pimc.lef
}

# Write the mode's constraints as the timer holds them, once
# The committed SDC computes its port budgets with procedures of the sign-off installation; this copy has the
# resulting numbers and reference pins, and needs nothing else.
if {$corner eq "slow"} {
  write_sdc -no_timestamp $views/pimc_$mode.sdc
}
report_checks -path_delay min_max -group_path_count 1 -format end
