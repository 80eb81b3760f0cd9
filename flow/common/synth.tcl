yosys -import
source flow/common/platform.tcl
source flow/$::env(BLOCK)/setup.tcl
set out $::env(OUT)

set libs [liberty_files SS $vts]
foreach macro [split [string trim $::env(MACROS)]] {
  lappend libs [macro_liberty $macro]
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}

read_liberty -overwrite -setattr liberty_cell -lib {*}$libs

set blackboxes {}
foreach name [split [string trim $::env(BLACKBOXES)]] {
  lappend blackboxes --blackboxed-module $name
}
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --no-implicit-memories \
  --top $design {*}$blackboxes {*}$::env(RTL)
setattr -unset init
hierarchy -check -top $design
foreach name [split [string trim $::env(BLACKBOXES)]] {
  if {[llength [tee -q -s result.string select -list-mod $name]]} {
    blackbox $name
  }
}

# modules whose inputs come late from the ports are mapped for delay on their
# own, since ABC takes every input of the whole design to arrive at the edge
if {![info exists delay_modules]} {
  set delay_modules {}
}
# the elaborator names a module after its instance, so modules are matched by prefix
foreach name $delay_modules {
  setattr -mod -set keep_hierarchy 1 $name*
}

# registers keep their RTL names, which the scope names from flatten would otherwise displace
yosys proc
flatten
setattr -unset hdlname w:*

# generic synthesis, fast adders
synth -top $design -noabc -run coarse: \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

dfflibmap -liberty [sequential_liberty SS [lindex $vts 0]] {*}$dont_use_args
opt

setundef -zero
set constr $out/abc.constr
set handle [open $constr w]
puts $handle "set_driving_cell [cell_name BUFx2 [lindex $vts 0]]"
puts $handle "set_load 3.898"
close $handle
# the pass's own script maps such a cone shallower than the speed script
foreach name $delay_modules {
  abc {*}$lib_args {*}$dont_use_args -constr $constr -D $delay_target $name*
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
  -constr $constr -D $clock_period
foreach name $delay_modules {
  setattr -mod -unset keep_hierarchy $name*
}
if {[llength $delay_modules]} {
  flatten
  setattr -unset hdlname w:*
}

splitnets
opt_clean -purge
hilomap -singleton -hicell [cell_name TIEHIx1 [lindex $vts 0]] H \
  -locell [cell_name TIELOx1 [lindex $vts 0]] L
insbuf -buf [cell_name BUFx2 [lindex $vts 0]] A Y

# hardened blocks are instantiated as plain cells, without the parameters that their RTL declares
foreach name [split [string trim $::env(BLACKBOXES)]] {
  set unset {}
  foreach {-> parameter} [regexp -all -inline {parameter \\(\S+)} [tee -q -s result.string dump t:$name]] {
    dict set unset $parameter 1
  }
  foreach parameter [dict keys $unset] {
    setparam -unset $parameter t:$name
  }
}

tee -o $out/synth_check.txt check
tee -o $out/synth_stat.txt stat {*}$lib_args

# cell counts, buffers and ties apart from logic
set counts [dict create all 0 buffers 0 ties 0 flops 0 clock_gates 0]
set handle [open $out/synth_stat.txt r]
foreach line [split [read $handle] "\n"] {
  if {![regexp {^\s+(\d+)\s+[0-9.Ee+-]+\s+(\S+_ASAP7_75t_\w+)$} $line -> number type]} continue
  dict incr counts all $number
  switch -glob $type {
    BUF* - HB* { dict incr counts buffers $number }
    TIE* { dict incr counts ties $number }
    DFF* - SDF* { dict incr counts flops $number }
    ICG* { dict incr counts clock_gates $number }
  }
}
close $handle
set logic [expr {[dict get $counts all] - [dict get $counts buffers] - [dict get $counts ties]}]
set handle [open $out/cells.txt w]
puts $handle "all_cells [dict get $counts all]"
puts $handle "logic_cells $logic"
dict for {key value} $counts {
  if {$key ne "all"} { puts $handle "$key $value" }
}
close $handle
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
