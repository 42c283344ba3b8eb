source flow/common.tcl
set ::clock_tree_built 1

# TIMING OF A ROUTED DATABASE ON ITS EXTRACTED WIRES
# The flow's own view of a routed database that sign-off has not yet read: the flow constraints,
# SS for setup, FF for hold, parasitics extracted in this session with the platform's
# rules and via resistances. The database is not written, since extraction reorders its wires.
set database $::env(REPORT_DB)
if {![file exists $database]} { error "database $database does not exist" }
load_corners $database
set_propagated_clock [all_clocks]
set_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file rootname $::env(REPORT_FILE)].spef
write_spef $spef
foreach corner {slow fast} { read_spef -corner $corner $spef }
file delete $spef

set report [open $::env(REPORT_FILE) w]
puts $report "Timing of [file tail $database] on its extracted wires (flow constraints; setup at SS, hold at FF)"
puts $report [format "setup worst_slack %.1f ps tns %.1f ps, %d endpoints missing" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] \
  [sta::endpoint_violation_count max]]
puts $report [format "hold worst_slack %.1f ps tns %.1f ps, %d endpoints missing" \
  [sta::worst_slack -min] [sta::total_negative_slack -min] \
  [sta::endpoint_violation_count min]]
puts $report "pins over their slew limit at either corner: [sta::max_slew_violation_count]"
close $report
report_checks -path_delay max -group_path_count 3 -corner slow -fields {slew cap fanout} >> $::env(REPORT_FILE)
report_checks -path_delay min -group_path_count 3 -corner fast >> $::env(REPORT_FILE)
report_check_types -max_slew -violators -corner slow >> $::env(REPORT_FILE)
puts [exec head -4 $::env(REPORT_FILE)]
