# CLOCK LEAF DRIVERS
# Every register and SRAM clock pin hangs one stage below the trunk: on a copy of its clock gate,
# or on a buffer where it has no gate. The pins of each gate, and the ungated ones, are cut into
# clusters by location, and each cluster gets its own driver at its centroid. The tree builder
# then sees only the drivers' clock inputs as sinks and builds no tree below them, so gated and
# ungated registers have the same stage count.

set clock_leaf_cluster_size 24
set clock_leaf_cluster_extent 25.0    ;# um, width plus height of a cluster's pins
set clock_leaf_large_cluster 12         ;# clock pins above which a cluster gets the larger driver
# The detailed placer could not legalize a single ICGx8DC (DPL-0036 on all 419), so ICGx5 is the
# largest gate. An SRAM clock pin is about 25 fF, and behind a BUFx4 it was the latest pin of the tree.
set clock_leaf_gate_masters {ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
set clock_leaf_buffer_masters {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_leaf_sram_master BUFx12_ASAP7_75t_SL

proc clock_leaf_master {masters count} {
  global clock_leaf_large_cluster
  return [[ord::get_db] findMaster [lindex $masters [expr {$count > $clock_leaf_large_cluster}]]]
}

proc clock_leaf_pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Bisect a list of {iterm x y} into count clusters of near equal size, along the wider extent.
proc clock_leaf_bisect {points count} {
  if {$count <= 1} { return [list $points] }
  set xs [lmap p $points { lindex $p 1 }]
  set ys [lmap p $points { lindex $p 2 }]
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set points [lsort -integer -index $index $points]
  set left_count [expr {$count / 2}]
  set split [expr {round(double([llength $points]) * $left_count / $count)}]
  return [concat [clock_leaf_bisect [lrange $points 0 [expr {$split - 1}]] $left_count] \
    [clock_leaf_bisect [lrange $points $split end] [expr {$count - $left_count}]]]
}

proc clock_leaf_extent {points} {
  set xs [lsort -integer [lmap p $points { lindex $p 1 }]]
  set ys [lsort -integer [lmap p $points { lindex $p 2 }]]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

proc clock_leaf_clusters {iterms} {
  global clock_leaf_cluster_size clock_leaf_cluster_extent
  set points [lmap iterm $iterms { concat [list $iterm] [clock_leaf_pin_xy $iterm] }]
  set count [expr {([llength $points] + $clock_leaf_cluster_size - 1) / $clock_leaf_cluster_size}]
  set pending [clock_leaf_bisect $points $count]
  set clusters {}
  set limit [expr {round($clock_leaf_cluster_extent * 1000)}]
  while {[llength $pending]} {
    set cluster [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength $cluster] > 1 && [clock_leaf_extent $cluster] > $limit} {
      set pending [concat $pending [clock_leaf_bisect $cluster 2]]
    } else {
      lappend clusters $cluster
    }
  }
  return $clusters
}

proc clock_leaf_centroid {cluster} {
  set x 0; set y 0
  foreach p $cluster { incr x [lindex $p 1]; incr y [lindex $p 2] }
  set n [llength $cluster]
  return [list [expr {$x / $n}] [expr {$y / $n}]]
}

proc clock_leaf_place {inst xy} {
  set master [$inst getMaster]
  $inst setLocation [expr {[lindex $xy 0] - [$master getWidth] / 2}] [expr {[lindex $xy 1] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc clock_leaf_net {name} {
  set net [odb::dbNet_create [block] $name]
  $net setSigType CLOCK
  return $net
}

proc clock_leaf_drivers_run {clock_port} {
  global clock_leaf_gate_masters clock_leaf_buffer_masters clock_leaf_sram_master sram_masters
  set db [ord::get_db]
  set root [[[block] findBTerm $clock_port] getNet]
  set gates {}
  set ungated {}
  set srams {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gates $inst
    } elseif {$master in $sram_masters} {
      lappend srams $iterm
    } else {
      lappend ungated $iterm
    }
  }
  set lines {}

  # GATED REGISTERS
  set clones 0
  foreach gate $gates {
    set gclk [[$gate findITerm GCLK] getNet]
    set sinks [lmap iterm [$gclk getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    set clusters [clock_leaf_clusters $sinks]
    set enable [[$gate findITerm ENA] getNet]
    set test [[$gate findITerm SE] getNet]
    $gate swapMaster [clock_leaf_master $clock_leaf_gate_masters [llength [lindex $clusters 0]]]
    clock_leaf_place $gate [clock_leaf_centroid [lindex $clusters 0]]
    set index 0
    foreach cluster [lrange $clusters 1 end] {
      incr index
      set name [$gate getName]_leaf$index
      set clone [odb::dbInst_create [block] [clock_leaf_master $clock_leaf_gate_masters [llength $cluster]] $name]
      [$clone findITerm CLK] connect $root
      [$clone findITerm ENA] connect $enable
      [$clone findITerm SE] connect $test
      set net [clock_leaf_net ${name}_gclk]
      [$clone findITerm GCLK] connect $net
      foreach p $cluster {
        set iterm [lindex $p 0]
        $iterm disconnect
        $iterm connect $net
      }
      clock_leaf_place $clone [clock_leaf_centroid $cluster]
      incr clones
    }
    lappend lines "[$gate getName]: [llength $sinks] registers in [llength $clusters] clusters"
  }

  # UNGATED REGISTERS AND SRAMS
  set buffers 0
  set clusters [clock_leaf_clusters $ungated]
  foreach sram $srams { lappend clusters [list [concat [list $sram] [clock_leaf_pin_xy $sram]]] }
  foreach cluster $clusters {
    set master [clock_leaf_master $clock_leaf_buffer_masters [llength $cluster]]
    if {[[[[lindex $cluster 0 0] getInst] getMaster] getName] in $sram_masters} {
      set master [$db findMaster $clock_leaf_sram_master]
    }
    set name clock_leaf_buffer$buffers
    set buffer [odb::dbInst_create [block] $master $name]
    [$buffer findITerm A] connect $root
    set net [clock_leaf_net ${name}_clk]
    [$buffer findITerm Y] connect $net
    foreach p $cluster {
      set iterm [lindex $p 0]
      $iterm disconnect
      $iterm connect $net
    }
    clock_leaf_place $buffer [clock_leaf_centroid $cluster]
    incr buffers
  }
  lappend lines "ungated: [llength $ungated] registers and [llength $srams] SRAMs on $buffers buffers"
  return [list [llength $gates] $clones $buffers $lines]
}
