source flow/common.tcl
set ::clock_tree_built 1
load_corners $build_dir/4_cts.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
set_dont_use [get_lib_cells $dont_use_cells]

# GLOBAL ROUTE
# The reserved M6 and M7 tracks are blocked already, so those layers keep only a small margin.
# With the full margin on top of the blockages, M6 over the SRAM columns overflowed (runs, Routing).
set_global_routing_layer_adjustment M2-M5 $routing_adjustment
set_global_routing_layer_adjustment M6-M7 0.05
pin_access
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $build_dir/reports/5_1_congestion.rpt
estimate_parasitics -global_routing
puts [format "before repair: setup worst_slack %.1f ps, hold worst_slack %.1f ps" \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# REPAIR ON ROUTED PARASITICS
# Wires now follow their routes, so slew, setup and hold are repaired again. Each repair is
# legalized and its nets routed again incrementally.
pad_wide_cells
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
# The routed and extracted level read 21.7 ps of setup and 14.8 ps of hold worse than the
# global route's estimate (runs, Clock gates higher in the tree). Setup is repaired here with a
# margin that covers that gap. A hold margin of 20 ps left 17,624 endpoints to repair on these
# parasitics, and that repair had not ended after 27 minutes, so hold keeps 10 ps here and the
# timing ECO repairs the rest on the extracted wires.
set setup_margin 30
set hold_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
# The hold repair keeps the setup margin, since without it the hold buffers took setup from
# +30.6 to +1.3 ps.
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# ANTENNAS
# The kit's technology LEF states no antenna rule and its library has no diode cell, so there is
# nothing to repair; the antenna check of the sign-off still runs on the final database.
check_placement -verbose
global_connect

# TRUNK RULE
# The rule goes on after the global route, for the detailed router. Given to the global router,
# it slowed each of its extra passes to about three minutes.
# Trunks take twice the minimum spacing on M6 and M7. The rule names every routing layer, since
# a trunk also drops to its buffers' pins, and keeps the default width and spacing below M6.
set tech [ord::get_db_tech]
set rule [odb::dbTechNonDefaultRule_create [block] clock_trunk]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set layer_rule [odb::dbTechLayerRule_create $rule $layer]
  $layer_rule setWidth [$layer getWidth]
  set factor [expr {[$layer getName] in $trunk_layers ? $trunk_spacing_factor : 1}]
  $layer_rule setSpacing [expr {$factor * [$layer getSpacing]}]
}
# A trunk reaches no register or SRAM clock pin. The pins are compared as database objects,
# since OpenSTA and OpenDB escape bus brackets differently.
set register_pins {}
foreach pin [all_registers -clock_pins] { dict set register_pins [[sta::sta_to_db_pin $pin] getId] 1 }
set trunks {}
foreach net [[block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[dict exists $register_pins [$iterm getId]]} { set leaf 1; break }
  }
  if {!$leaf} { lappend trunks $net }
}
foreach net $trunks { $net setNonDefaultRule $rule }
puts "[llength $trunks] clock trunk nets on [join $trunk_layers -] at $trunk_spacing_factor times the spacing"


# TIMING AT GLOBAL ROUTE
set report [open $build_dir/reports/5_1_grt_timing.rpt w]
puts $report [format "setup worst_slack %.1f ps tns %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $report [format "hold worst_slack %.1f ps tns %.1f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]
close $report
report_checks -path_delay max -group_path_count 5 >> $build_dir/reports/5_1_grt_timing.rpt
report_checks -path_delay min -group_path_count 5 -corner fast >> $build_dir/reports/5_1_grt_timing.rpt
puts [exec head -2 $build_dir/reports/5_1_grt_timing.rpt]

write_db $build_dir/5_1_grt.odb
