source flow/settings.tcl
source flow/view_liberty.tcl
set corner $::env(COMPARE_CORNER)
set side $::env(COMPARE_SIDE)
set build_dir $::env(BUILD_DIR)
set table_file $::env(COMPARE_TABLE)
set core_period 1176.0

# PORTS OF THE CORE CLOCK
set groups {
  ingress_in {ingress*_valid ingress*_data* ingress*_be* ingress*_hdr*}
  slice_in {slice*_ack_* slice*_credit}
  ingress_out {ingress*_ready}
  slice_out {slice*_req_*}
}
read_view_liberty $corner

if {$side eq "block"} {
  # BLOCK ON ITS EXTRACTED WIRES
  # The functional SDC with its port delays and uncertainty taken out, since the ports are
  # measured from the clock edge at the pin.
  read_verilog $build_dir/6_final.v
  link_design yacuiba_iou
  read_spef $build_dir/views/yacuiba_iou_$corner.spef
  set constraints [open constraints/yacuiba_iou.func.sdc]
  set lines [split [read $constraints] \n]
  close $constraints
  set kept [lsearch -all -inline -not -regexp $lines {^\s*(set_input_delay|set_output_delay|set_clock_uncertainty|source)\y|at_mean_arrival}]
  set block_sdc [file rootname $table_file].sdc
  set out [open $block_sdc w]
  puts $out [join $kept \n]
  close $out
  set ::clock_tree_built 1
  read_sdc $block_sdc
} else {
  # MODEL IN A WRAPPER
  # The model's cell under a top with the same ports, with the block's driving cell and load.
  read_liberty $build_dir/views/yacuiba_iou_$corner.lib
  set netlist [open $build_dir/6_final.v]
  set declarations {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
      lappend declarations [list $direction [string trim $range] $name]
    } elseif {[llength $declarations] && [regexp {^\s*(wire|[A-Za-z_]\S*\s+\S+\s*\()} $line]} {
      break
    }
  }
  close $netlist
  if {![llength $declarations]} { error "no port declarations in $build_dir/6_final.v" }
  set wrapper [file rootname $table_file].v
  set out [open $wrapper w]
  puts $out "module yacuiba_iou_top ([join [lmap port $declarations { lindex $port 2 }] {, }]);"
  foreach port $declarations {
    lassign $port direction range name
    puts $out "  $direction [string trim "$range $name"];"
  }
  puts $out "  yacuiba_iou u_model ([join [lmap port $declarations { set name [lindex $port 2]; string cat . $name ( $name ) }] {, }]);"
  puts $out "endmodule"
  close $out
  read_verilog $wrapper
  link_design yacuiba_iou_top
  create_clock -name clk -period $core_period [get_ports clk]
  create_clock -name ring_clk -period 10000 [get_ports ring_clk]
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
  set_load 5 [all_outputs]
}

# ZERO PORT DELAYS
set_propagated_clock [all_clocks]
set inputs [get_ports [concat {*}[dict get $groups ingress_in] {*}[dict get $groups slice_in]]]
set outputs [get_ports [concat {*}[dict get $groups ingress_out] {*}[dict get $groups slice_out]]]
set_input_delay 0 -clock clk $inputs
set_output_delay 0 -clock clk $outputs

# PORT FIGURES
# Inputs: setup = period - setup slack, hold = - hold slack. Outputs: clock to output, latest
# = period - setup slack, earliest = hold slack. All in ps from the clock edge at the clk pin.
proc slack_value {port property} {
  set slack [get_property $port $property]
  if {$slack eq "" || [string is alpha $slack] || abs($slack) > 1e20} { return "" }
  return $slack
}
set figures {}
dict for {group patterns} $groups {
  foreach port [get_ports $patterns] {
    set late [slack_value $port slack_max]
    set early [slack_value $port slack_min]
    set late [expr {$late eq "" ? "" : $core_period - $late}]
    set early [expr {$early eq "" ? "" : ([string match *_in $group] ? -$early : $early)}]
    dict set figures [get_full_name $port] [list $group $late $early]
  }
}

if {$side eq "block"} {
  set out [open $table_file w]
  dict for {name values} $figures { puts $out "$name [join [lmap value $values { expr {$value eq "" ? "-" : $value} }]]" }
  close $out
  puts "block figures of [dict size $figures] ports written to $table_file"
  exit 0
}

# COMPARISON
set block {}
set table [open $table_file]
while {[gets $table line] >= 0} {
  lassign $line name group late early
  dict set block $name [list $group [expr {$late eq "-" ? "" : $late}] [expr {$early eq "-" ? "" : $early}]]
}
close $table
set report [open $::env(REPORT_FILE) w]
proc say {text} {
  global report
  puts $text
  puts $report $text
}
say "Timing model against the block at $corner, ports of clk, ps from the clock edge at the pin"
say "model: $build_dir/views/yacuiba_iou_$corner.lib"
say "block: $build_dir/6_final.v with $build_dir/views/yacuiba_iou_$corner.spef"
say ""
say [format "%-12s %-9s %6s %9s %9s %9s %9s  %s" group figure ports block model "worst d" "mean d" "worst port"]
set missing 0
foreach group [dict keys $groups] {
  foreach {index figure} [expr {[string match *_in $group] ? {1 setup 2 hold} : {1 latest 2 earliest}}] {
    set differences {}
    set block_values {}
    set model_values {}
    set worst_name ""
    set worst 0.0
    dict for {name values} $figures {
      if {[lindex $values 0] ne $group} continue
      if {![dict exists $block $name]} { incr missing; continue }
      set model_value [lindex $values $index]
      set block_value [lindex [dict get $block $name] $index]
      if {$model_value eq "" || $block_value eq ""} {
        if {$model_value ne $block_value} { incr missing }
        continue
      }
      lappend block_values $block_value
      lappend model_values $model_value
      set difference [expr {$model_value - $block_value}]
      lappend differences $difference
      if {abs($difference) >= abs($worst)} { set worst $difference; set worst_name $name }
    }
    if {![llength $differences]} {
      say [format "%-12s %-9s %6d %9s %9s %9s %9s" $group $figure 0 - - - -]
      continue
    }
    # The binding figure: the largest setup, hold and latest output, the smallest earliest output.
    set pick [expr {$figure eq "earliest" ? "min" : "max"}]
    say [format "%-12s %-9s %6d %9.1f %9.1f %9.1f %9.1f  %s" $group $figure [llength $differences] \
      [tcl::mathfunc::$pick {*}$block_values] [tcl::mathfunc::$pick {*}$model_values] $worst \
      [expr {[tcl::mathop::+ {*}$differences] / [llength $differences]}] $worst_name]
  }
}
say ""
say "ports timed on one side only: $missing"
close $report
