set platform_dir $::env(FLOW_HOME)/platforms/asap7

proc vt_tag {vt} {
  return [string map {SLVT SL LVT L RVT R} $vt]
}

proc liberty_files {corner vts} {
  global platform_dir
  set dir $platform_dir/lib/NLDM
  set files {}
  foreach vt $vts {
    set stamp [dict create AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120]
    dict for {group date} $stamp {
      lappend files $dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    lappend files $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

proc sequential_liberty {corner vt} {
  global platform_dir
  return $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

proc lef_files {vts} {
  global platform_dir
  set files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
  foreach vt $vts {
    lappend files $platform_dir/lef/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef
  }
  return $files
}

proc macro_lef {name} {
  global platform_dir
  return $platform_dir/lef/$name.lef
}

proc macro_liberty {name} {
  global platform_dir
  return $platform_dir/lib/NLDM/$name.lib
}

proc cell_name {base vt} {
  return ${base}_ASAP7_75t_[vt_tag $vt]
}
