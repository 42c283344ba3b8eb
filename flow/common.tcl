source [file join [file dirname [info script]] settings.tcl]
set build_dir $::env(BUILD_DIR)
set flow_sdc constraints/yacuiba_iou.flow.sdc
source $platform_dir/liberty_suppressions.tcl

proc read_slow_liberty {} {
  global platform_dir vt_tags sram_masters
  foreach tag $vt_tags {
    set vt ${tag}VT
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  }
  foreach macro $sram_masters {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }
}

# Both corners in one session: SS for setup, FF for hold. The SRAM macros have one typical view,
# which serves both corners under the SDC's wider derate.
proc read_corner_liberty {{corners {slow fast}}} {
  global platform_dir vt_tags sram_masters liberty_dates
  define_corners {*}$corners
  foreach corner $corners {
    set tag [dict get {slow SS fast FF} $corner]
    foreach vt_tag $vt_tags {
      set vt ${vt_tag}VT
      foreach {group date} $liberty_dates {
        read_liberty -corner $corner [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib*]
      }
    }
    foreach macro $sram_masters {
      read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
    }
  }
}

proc load_corners {db_file} {
  global platform_dir flow_sdc
  read_corner_liberty
  read_db $db_file
  read_sdc $flow_sdc
  source $platform_dir/setRC.tcl
}

proc load_design {db_file} {
  global platform_dir flow_sdc
  read_slow_liberty
  read_db $db_file
  read_sdc $flow_sdc
  source $platform_dir/setRC.tcl
}

# Padding lives in the session, not in the database, so every stage that legalizes sets it first.
proc pad_wide_cells {} {
  global padded_pin_count padding_sites
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] ne "CORE"} continue
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
      }
      if {$signal_pins >= $padded_pin_count} { lappend masters [$master getName] }
    }
  }
  set_placement_padding -masters $masters -left $padding_sites -right $padding_sites
  return [llength $masters]
}

proc block {} {
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# The scan twin of a flop that synthesis inferred, or "" for any other instance. Yosys names its
# own flops after their register ($_DFF_...) or by number (_123_), while the synchronizers are kit
# cells that the RTL instantiates under names of its own, and those keep their master.
proc scan_twin {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} { return "" }
  set leaf [lindex [split [$inst getName] /] end]
  if {[string first {$} $leaf] < 0 && ![regexp {^_[0-9]+_$} $leaf]} { return "" }
  return SDFHx${drive}_ASAP7_75t_$vt
}

# Cut resistances for extraction. The technology LEF gives the cut layers no resistance, so the
# extractor would count every via as 0 ohm; the platform's RC settings give one value a cut
# (in kohm), which is set on the layers before extract_parasitics.
proc set_cut_resistances {} {
  global platform_dir
  set settings [open $platform_dir/setRC.tcl]
  set count 0
  foreach line [split [read $settings] \n] {
    if {![regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> layer kohm]} continue
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer eq "NULL"} { error "setRC.tcl names cut layer $layer, which the technology lacks" }
    $tech_layer setResistance [expr {$kohm * 1000.0}]
    incr count
  }
  close $settings
  if {$count == 0} { error "no via resistance found in $platform_dir/setRC.tcl" }
  return $count
}
