proc read_slice_map {path} {
  set entries {}
  set handle [open $path r]
  set header {}
  while {[gets $handle line] >= 0} {
    if {[string trim $line] eq ""} continue
    set fields [split $line "\t"]
    if {$header eq ""} {
      set header $fields
      continue
    }
    set entry {}
    foreach key $header value $fields {
      dict set entry $key [string trim $value]
    }
    lappend entries $entry
  }
  close $handle
  return $entries
}

proc slice_entry {entries stage} {
  foreach entry $entries {
    if {[dict get $entry stage] eq $stage} {
      return $entry
    }
  }
  error "slice map has no stage $stage"
}

proc slice_row {entry bit} {
  return [expr {[dict get $entry first_row] + round(($bit + [dict get $entry bit_offset]) * [dict get $entry pitch_rows])}]
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}
