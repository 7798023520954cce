# Elbaite-PTM standard-cell power of one level
# Run by 'make power-ratio' (scripts/power_checks.mk) in an openroad session with the level's settings.
source [file join [file dirname [info script]] power_setup.tcl]

# Report power for every workload
foreach workload $::env(POWER_WORKLOADS) {
  lassign [split $workload =] label run
  puts "power of $level, $label from the $run run"
  annotate_activity $run $out_dir/$label
  report_power -digits 5 > $out_dir/$label.txt
  report_power -digits 5 -format json > $out_dir/$label.json
  report_activity_annotation
  report_clock_activity $out_dir/$label.clock.txt
  report_clock_tree_power $out_dir/$label.clock_tree.txt
}
puts "power of $level written to $out_dir"
