yosys -import

set kit $::env(FLOW_HOME)/platforms/asap7
set lib_dir $kit/lib/NLDM
set out $::env(OUT_DIR)
set top $::env(TOP)
set period $::env(PERIOD_PS)

# The settings follow the partition's synthesis, so that both levels map alike.
set cell_libs {}
foreach vt $::env(SYNTH_VT) {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_220122.lib.gz]
  }
}
set primary [string map {VT ""} [lindex $::env(SYNTH_VT) 0]]
set flop_lib $lib_dir/asap7sc7p5t_SEQ_[lindex $::env(SYNTH_VT) 0]_SS_nldm_220123.lib

# DFFHQNx1 holds state, as in the partition. The reset synchronizers alone keep their asynchronous
# reset, so DFFASRHQNx1 stays allowed here.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* DHL* DLL*}

foreach lib [concat $cell_libs $flop_lib] {
  read_liberty -lib $lib
}

# The clock-gate wrapper names the RVT ICG cell, whichever flavour maps the flops.
foreach vt [lrange $::env(SYNTH_VT) 1 end] {
  read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $::env(SYNTH_MACROS) {
  read_liberty -lib $lib_dir/$macro.lib
}

# The hardened partition is read for its port list alone.
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend blackboxes --blackboxed-module $module
}
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top {*}$blackboxes {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# The reader hands a black box's generate variables on as instance parameters, which the
# partition's abstract doesn't have.
foreach module $::env(SYNTH_BLACKBOXES) {
  tee -q -o $out/blackbox.dump dump t:$module
  set handle [open $out/blackbox.dump]
  set dump [read $handle]
  close $handle
  foreach {line name} [regexp -all -inline -line {^\s+parameter \\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
  file delete $out/blackbox.dump
}

synth -top $top -booth -arith_tree -run :fine
synth -top $top -run fine:check -noabc -extra-map +/choices/kogge-stone.v
opt -purge
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Synchronizer instances, by the path in their module's name, so that scan leaves them out
set handle [open $out/1_synth.synchronizers w]
foreach module [tee -q -s result.string select -list-mod *] {
  if {[regexp {^ulc_(?:reset_)?sync\$[^.]+\.(.+)$} $module -> path]} {
    puts $handle $path
  }
}
close $handle

# flops
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

# gates, mapped for delay and then sized, with no full-adder cells
set lib_args {}
foreach lib $cell_libs {
  lappend lib_args -liberty $lib
}
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$primary"
puts $handle "set_load 3.898"
close $handle
abc -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c" -constr $constraints -D $period {*}$lib_args {*}$dont_use_args
splitnets
opt_clean -purge

# ties and feedthroughs
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$primary H -locell TIELOx1_ASAP7_75t_$primary L
insbuf -buf BUFx2_ASAP7_75t_$primary A Y
opt_clean -purge

tee -o $out/synth_check.txt check -assert -mapped
tee -o $out/synth_stat.txt stat -top $top {*}$lib_args -liberty $flop_lib
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
