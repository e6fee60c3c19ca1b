# Synthesis of oce at the slow corner (yosys -c flow/synth.tcl)
yosys -import
source flow/platform.tcl

set out_dir $build_dir/synth
file mkdir $out_dir
set rtl_files [split [string trim $::env(OCE_RTL)]]
set slow_libs [kit_liberty SS]
set seq_lib $lib_dir/asap7sc7p5t_SEQ_${primary_vt}VT_SS_nldm_220123.lib

# Kit cells and macros as black boxes
foreach lib $slow_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Elaboration
read_slang --top $design -D SYNTHESIS --compat=vcs --ignore-assertions --threads 8 {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# Register arrays
# Every array becomes registers here, word by word under its RTL name, because the generic
# synthesis below would merge ports of some arrays into wider words and name each flop after
# the widened word, so that flops would carry another RTL bit's name.
yosys proc
opt_clean
memory_collect
memory_map
opt_clean
# Equal registers stay apart, so that each RTL register keeps a flop of its own name (bit 0 of a
# value and of its negation, for example, would otherwise share one flop).
setattr -set keep 1 t:$*dff* t:$*ff*

# Generic synthesis
# The adders stay as Kogge-Stone carry trees because the kit's full-adder map is too slow at 800 MHz.
synth -top $design -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete {t:$print}
opt -purge
setattr -unset keep t:*

# Register names
# Each flop takes its register's bit name, so that equivalence matches registers by name.
splitnets
yosys rename -wire {t:$_*DFF*}

# Flops
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}[lrange $dont_use_args 0 end] -dont_use DFFHQNx2* -dont_use DFFHQNx3*
opt
setundef -zero

# Gates
set liberty_args {}
foreach lib $slow_libs {
  lappend liberty_args -liberty $lib
}
set constraints $out_dir/abc.constr
set constraint_file [open $constraints w]
puts $constraint_file "set_driving_cell BUFx2_ASAP7_75t_$primary_vt"
puts $constraint_file "set_load 3.898"
close $constraint_file
# The kit flow's speed script, whose buffers are taken out again after sizing: placement removes
# every mapping buffer before it buffers the nets from their lengths, so they would only count
# towards the floorplan's utilization.
set abc_script $out_dir/abc.script
file copy -force $::env(FLOW_HOME)/scripts/abc_speed.script $abc_script
set script_file [open $abc_script a]
puts $script_file "unbuffer"
close $script_file
abc -script $abc_script {*}$liberty_args {*}$dont_use_args \
  -constr $constraints -D 1250
splitnets
opt_clean -purge

# Scan flops
# SDFHx1 shares D, CLK and QN with DFFHQNx1, so a type change keeps every connection.
# SE follows scan_en and SI is tied low until the chains are stitched in the layout.
set plain_flop DFFHQNx1_ASAP7_75t_$primary_vt
set scan_flop SDFHx1_ASAP7_75t_$primary_vt
yosys cd $design
set flops [tee -q -s result.string select -list t:$plain_flop]
chtype -set $scan_flop t:$plain_flop
foreach flop [split [string trim $flops] "\n"] {
  set name [string range $flop [string length $design/] end]
  connect -nomap -port $name SE scan_en
  connect -nomap -port $name SI 1'b0
}
yosys cd ..

# Ties
hilomap -singleton -hicell $tie_hi_cell H -locell $tie_lo_cell L
insbuf -buf BUFx2_ASAP7_75t_$primary_vt A Y
opt_clean -purge

# Reports and netlist
tee -o $out_dir/synth_check.txt check -mapped
tee -o $out_dir/synth_stat.txt stat {*}$liberty_args
check -assert -mapped
write_verilog -noexpr -nohex -nodec -noattr $out_dir/synth.v
