source flow/common/openroad.tcl
source flow/common/slice.tcl
source flow/lane/setup.tcl
set out $::env(OUT)

read_db $out/floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set rows [lsort -command {apply {{a b} {expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]}}}} [$block getRows]]
set site [[lindex $rows 0] getSite]
set site_width [$site getWidth]

# row occupancy from taps and fixed cells
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc free_at {row_y x width} {
  global taken
  if {![dict exists $taken $row_y]} {
    return 1
  }
  foreach span [dict get $taken $row_y] {
    lassign $span low high
    if {$x < $high && $x + $width > $low} {
      return 0
    }
  }
  return 1
}

set placed 0
set unmatched {}
foreach entry [read_slice_map flow/lane/slice_map.tsv] {
  set pattern [dict get $entry pattern]
  set matched 0
  foreach inst [$block getInsts] {
    if {![regexp -- $pattern [plain_name [$inst getName]] -> bit]} continue
    incr matched
    set index [slice_row $entry $bit]
    if {$index >= [llength $rows]} {
      error "slice: [plain_name [$inst getName]] needs row $index of [llength $rows]"
    }
    set row [lindex $rows $index]
    lassign [$row getOrigin] row_x row_y
    set width [[$inst getMaster] getWidth]
    set target [expr {[$core xMin] + round([dict get $entry column_um] * $dbu)}]
    set target [expr {$row_x + (($target - $row_x) / $site_width) * $site_width}]
    set row_end [expr {$row_x + [$row getSiteCount] * $site_width}]
    set x ""
    for {set step 0} {$step < 200} {incr step} {
      foreach candidate [list [expr {$target + $step * $site_width}] [expr {$target - $step * $site_width}]] {
        if {$candidate < $row_x || $candidate + $width > $row_end} continue
        if {[free_at $row_y $candidate $width]} {
          set x $candidate
          break
        }
      }
      if {$x ne ""} break
    }
    if {$x eq ""} {
      error "slice: no free site for [plain_name [$inst getName]] in row $index"
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    dict lappend taken $row_y [list $x [expr {$x + $width}]]
    incr placed
  }
  if {$matched == 0} {
    lappend unmatched $pattern
  }
  puts [format "slice: %-12s %-28s %4d registers" [dict get $entry stage] $pattern $matched]
}
if {[llength $unmatched]} {
  error "slice: no register matches [join $unmatched {, }]"
}

puts "slice: $placed registers fixed"
write_db $out/slice.odb
