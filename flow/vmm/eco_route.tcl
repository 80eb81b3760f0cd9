# Detailed route of the ECO's database, in a process of its own (see flow/vmm/eco.tcl): reads
# build/vmm/eco_to_route.odb, routes it for ITERATIONS rounds, and writes build/vmm/eco_routed.odb with the
# violation count in build/vmm/eco_route_result.txt.
# The router stops with DRT-1231 where a pin of an unchanged cell has no access point inside the worker that routes
# its net again. The cells named so are listed in build/vmm/eco_noaccess.txt, and the process ends with status 3;
# the next process reads the database to route afresh and routes it without the wires of those cells' nets, since
# a second call in the session that stopped begins from the stopped route's state.
source flow/common/platform.tcl
source flow/vmm/violations.tcl
set out $::env(OUT)
set iterations $::env(ITERATIONS)
set log [expr {[info exists ::env(ECO_LOG)] ? $::env(ECO_LOG) : "$out/eco.log"}]
read_db $out/eco_to_route.odb
set block [ord::get_db_block]

set listed {}
if {[file exists $out/eco_noaccess.txt]} {
  set handle [open $out/eco_noaccess.txt]
  set listed [split [string trim [read $handle]] "\n"]
  close $handle
}
set cleared 0
foreach name $listed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco route: no cell $name"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
}
if {[llength $listed]} {
  puts "eco route: [llength $listed] cells without an access point, the wires of $cleared of their nets laid again"
}

# fences round earlier markers against macros, taken out again before the database is written
set fences [add_fences $block $out/eco_blockages.txt]
if {[llength $fences]} {
  puts "eco route: [llength $fences] fences round markers against macros"
}

# eight threads whatever THREADS says, as in the routing stage
set_thread_count 8
set start [file size $log]
file delete $out/eco_drc.rpt
if {[catch {detailed_route -output_drc $out/eco_drc.rpt -verbose 1 -droute_end_iter $iterations} message]} {
  set handle [open $log]
  seek $handle $start
  set text [read $handle]
  close $handle
  set found {}
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    # the pin's cell: the name up to the last slash, with the escapes of the log's form taken out
    set name [string map {\\ {}} [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    }
    if {$inst eq "NULL"} {
      error "eco route: DRT-1231 on $pin, whose cell is not in the database"
    }
    if {[$inst getName] ni $listed && [$inst getName] ni $found} {
      lappend found [$inst getName]
    }
  }
  if {![llength $found]} {
    error "eco route: detailed routing failed: $message"
  }
  set handle [open $out/eco_noaccess.txt a]
  foreach name $found {
    puts $handle $name
  }
  close $handle
  puts "eco route: no access point on [llength $found] cells' pins: [join $found {, }]"
  exit 3
}
set handle [open $out/eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
remove_fences $fences
write_db $out/eco_routed.odb
set handle [open $out/eco_route_result.txt w]
puts $handle $violations
close $handle
puts "eco route: $violations violations"
