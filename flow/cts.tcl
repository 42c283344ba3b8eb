source flow/common.tcl
load_corners $build_dir/3_place.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
set_dont_use [get_lib_cells $dont_use_cells]
# Trunks run on M6 and M7, whose resistance per micron is a quarter of the platform's clock default.
set_wire_rc -clock -layer [lindex $trunk_layers 0]

# LEAF DRIVERS
source flow/clock_leaf_drivers.tcl
lassign [clock_leaf_drivers_run clk] gates clones buffers leaf_lines
puts "clock leaf drivers: $clones copies of $gates clock gates, $buffers buffers"
foreach line $leaf_lines { puts "  $line" }

# TREE
# Only the two root nets get a tree, so nothing is built below the leaf drivers. SLVT buffers
# up to BUFx24 keep each trunk stage near 30 ps at SS, and with no repeaters on the H-tree's
# segments the trunk has four levels (runs, Clock leaf drivers).
set clock_buffers {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -clk_nets {clk ring_clk} -sink_clustering_enable -distance_between_buffers 100 \
  -apply_ndr none
set_propagated_clock [all_clocks]

# LEAF DRIVERS LEFT WITHOUT A CLOCK
# The tree builder left one copy of a clock gate (g_stream[2]'s first ingress slot) with its
# clock pin unconnected, so that its 24 registers had no clock, which sign-off's equivalence
# check found (runs, Clock leaf drivers). Such a driver joins the tree net of the nearest leaf
# driver that the builder did connect.
proc leaf_driver_clock_pin {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} { return [$inst findITerm CLK] }
  if {[string match clock_leaf_buffer* [$inst getName]]} { return [$inst findITerm A] }
  return ""
}
set orphans {}
set connected {}
foreach inst [[block] getInsts] {
  set pin [leaf_driver_clock_pin $inst]
  if {$pin eq ""} continue
  if {[$pin getNet] eq "NULL"} { lappend orphans $inst } else { lappend connected $inst }
}
foreach orphan $orphans {
  lassign [$orphan getLocation] x y
  set best ""
  foreach inst $connected {
    lassign [$inst getLocation] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $inst] }
  }
  if {$best eq ""} { error "no connected leaf driver for [$orphan getName]" }
  set net [[leaf_driver_clock_pin [lindex $best 1]] getNet]
  [leaf_driver_clock_pin $orphan] connect $net
  puts "leaf driver [$orphan getName] had no clock; joined [$net getName], [microns [lindex $best 0]] um away"
}

# CLOCK INPUT BUFFER
# The clk pin is on the east edge and the tree's root near the middle of the die. A large buffer
# at the pin drives that wire, which the port's own driver took 80 to 110 ps to charge.
set port_net [[[block] findBTerm clk] getNet]
set tree_net [odb::dbNet_create [block] clk_port_buffered]
$tree_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $tree_net
}
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set buffer [odb::dbInst_create [block] $master clk_port_buffer]
[$buffer findITerm A] connect $port_net
[$buffer findITerm Y] connect $tree_net
set pin [lindex [[[block] findBTerm clk] getBPins] 0]
set pin_box [$pin getBBox]
$buffer setLocation [expr {[$pin_box xMin] - [$master getWidth] - [dbu 2.0]}] [$pin_box yMin]
$buffer setPlacementStatus PLACED

# SCAN CHAINS ALONG THE TREE
source flow/scan_restitch.tcl

# PORT BUDGETS FOLLOW THE TREE
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# WIDE CLOCK LEAVES
# The tree is built on the trunk layers' resistance, but its leaf nets are routed on M2 to M4:
# on the first sign-off's extraction 167 register clock pins saw up to 205 ps of slew at TT
# (limit 60), all on wide leaves of the order queues' gated clocks. Leaves are judged here on the
# platform's own clock wire estimate (51 ohm/um), and cut where they are over.
source $platform_dir/setRC.tcl
estimate_parasitics -placement
source flow/clock_leaf_split.tcl
lassign [leaf_split_run {estimate_parasitics -placement}] split_buffers split_leaves split_lines
puts "clock leaf split: $split_buffers buffers on $split_leaves leaves"
foreach line $split_lines { puts "  $line" }
set_wire_rc -clock -layer [lindex $trunk_layers 0]
estimate_parasitics -placement

# PORT REGISTER BALANCE
source flow/port_balance.tcl

# ELECTRICAL REPAIR
# The new shift nets are checked for slew, capacitance and fanout with the rest. The flow holds
# test_mode at 0, so its net to the clock gates' SE pins looked constant and was never buffered
# (6.3 ns of slew at SS on the first sign-off): the case analysis is lifted for this repair.
# Slew and capacitance are repaired with a margin, since the routed wires of the crossbar's long
# nets came out slower than placement estimated (391 ps at SS against 320 on the first
# sign-off of the routed level, runs, Clock gates higher in the tree).
set slew_margin 20
set cap_margin 20
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports test_mode]
repair_clock_nets
pad_wide_cells
detailed_placement
global_connect
report_clock_skew
puts [format "setup worst_slack %.1f ps tns %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts [format "hold worst_slack %.1f ps tns %.1f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]
# Every clock pin of a register, an SRAM or a leaf driver must be on a net when the stage ends.
set unclocked {}
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {CLK clk}} continue
    if {[$iterm getNet] eq "NULL"} { lappend unclocked [$inst getName] }
  }
  set pin [leaf_driver_clock_pin $inst]
  if {$pin ne "" && [$pin getNet] eq "NULL"} { lappend unclocked [$inst getName] }
}
if {[llength $unclocked]} { error "clock pins without a net: [llength $unclocked] ([lrange $unclocked 0 4])" }
write_db $build_dir/4_1_cts.odb

