# The kit's cells at one corner, and the SRAM macros' one typical view.
proc read_view_liberty {corner} {
  global platform_dir vt_tags liberty_dates sram_masters
  foreach vt_tag $vt_tags {
    foreach {group date} $liberty_dates {
      read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt_tag}VT_${corner}_nldm_${date}.lib*]
    }
  }
  foreach macro $sram_masters {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }
}
