proc read_corner_views {corners vts} {
  suppress_message STA 1212
  # the platform's FF and SS Liberty differ in a few arcs of HAxp5, XOR2 and XNOR2
  suppress_message STA 1111
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [liberty_files $corner $vts] {
      read_liberty -corner $corner $lib
    }
  }
}

proc report_corners {stage report} {
  set setup [sta::find_scene SS]
  set hold [sta::find_scene FF]
  set line [format "%-14s setup SS %8.1f ps  tns %10.1f ps  hold FF %8.1f ps  tns %10.1f ps" $stage \
    [sta::time_sta_ui [sta::worst_slack_scene $setup max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $setup max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $hold min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $hold min]]]
  puts $line
  set handle [open $report a]
  puts $handle $line
  close $handle
}

# latest and earliest arrival of the rising clock at the registers
proc report_insertion {clock corners report} {
  set handle [open $report a]
  foreach corner $corners {
    utl::teeStringBegin
    report_clock_latency -clocks $clock -scenes $corner
    set text [utl::teeStringEnd]
    if {![regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+) latency\n\s*([-\d.]+) skew} $text -> early late skew]} {
      error "no clock latency for $clock at $corner"
    }
    set line [format "  clock %s at %s: insertion %6.1f to %6.1f ps, skew %5.1f ps" $clock $corner $early $late $skew]
    puts $line
    puts $handle $line
  }
  close $handle
}
