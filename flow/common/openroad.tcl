source flow/common/platform.tcl

proc read_views {corner vts macros} {
  suppress_message STA 1212
  foreach lef [lef_files $vts] {
    read_lef $lef
  }
  foreach macro $macros {
    read_lef [macro_lef $macro]
  }
  foreach lib [liberty_files $corner $vts] {
    read_liberty $lib
  }
  foreach macro $macros {
    read_liberty [macro_liberty $macro]
  }
}

# a constraint that names nothing stops the stage
proc read_constraints {sdc_files} {
  global platform_dir
  utl::teeStringBegin
  foreach sdc $sdc_files {
    read_sdc $sdc
  }
  set messages [utl::teeStringEnd]
  if {[regexp {STA-[0-9]+\] [^\n]*(?:not found|no valid objects)[^\n]*} $messages found]} {
    error "constraints: $found"
  }
  source $platform_dir/setRC.tcl
}

proc master_area {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] * [$master getHeight] / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}]
}

proc instance_area {{skip_blocks 0}} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {$skip_blocks && [[$inst getMaster] isBlock]} continue
    set area [expr {$area + [master_area $inst]}]
  }
  return $area
}

proc swap_scan_flops {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [$block findNet $enable_port]
  if {$enable eq "NULL"} {
    error "no net $enable_port for the scan enable"
  }
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master -> drive vt]} continue
    set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan eq "NULL"} {
      set scan [$db findMaster SDFHx1_ASAP7_75t_$vt]
    }
    set name [$inst getName]
    set nets {}
    foreach term {CLK D QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan $name]
    dict for {term net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $term] connect $net
      }
    }
    [$flop findITerm SE] connect $enable
    [$flop findITerm SI] connect [dict get $nets QN]
    incr count
  }
  puts "scan flops: $count swapped"
  return $count
}

proc report_stage {stage report} {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set line [format "%-14s worst slack %8.1f ps  tns %10.1f ps" $stage $wns $tns]
  puts $line
  set handle [open $report a]
  puts $handle $line
  close $handle
}

proc report_register_slack {entries report} {
  set block [ord::get_db_block]
  set pins {}
  set handle [open $report a]
  foreach entry $entries {
    set stage [dict get $entry stage]
    set pattern [dict get $entry pattern]
    foreach inst [$block getInsts] {
      if {[regexp -- $pattern [plain_name [$inst getName]]]} {
        dict lappend pins $stage [sta::find_pin [$inst getName]/D]
      }
    }
  }
  dict for {stage list} $pins {
    set worst ""
    set total 0.0
    foreach pin $list {
      set slack [get_property $pin slack_max]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
      }
    }
    set line [format "  to %-11s worst slack %8.1f ps  tns %10.1f ps" $stage $worst $total]
    puts $line
    puts $handle $line
  }
  close $handle
}
