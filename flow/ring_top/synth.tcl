# Synthesis of ring_top
yosys -import

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_cache $::env(LIB_CACHE)
set top $::env(DESIGN)
set out $::env(BUILD)

# Slow-corner cells for mapping
set logic_libs {}
foreach vt {LVT RVT} {
  foreach group {AO_%s_SS_nldm_211120 INVBUF_%s_SS_nldm_220122 OA_%s_SS_nldm_211120 SIMPLE_%s_SS_nldm_211120} {
    lappend logic_libs $lib_cache/asap7sc7p5t_[format $group $vt].lib
  }
}
set flop_lib $lib_cache/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs [list views/fabric_pll/fabric_pll_ss.lib]
foreach master {fakeram7_256x32 fakeram7_64x256 fakeregfile_128x64} {
  lappend macro_libs $platform/lib/NLDM/$master.lib
}

# Read cells, the PLL and the stop's memories as black boxes
# The memories are read only so that the stop's RTL compiles.
foreach lib [concat $logic_libs $lib_cache/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $flop_lib $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read the RTL with the stop as a black box
# The stop is hardened on its own, so only its ports are read here.
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --blackboxed-module ring_stop \
  --top $top {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Keep the units under their own names
foreach unit $::env(KEEP_UNITS) {
  set elaborated [string trim [tee -q -s result.string select -list-mod "${unit}\$*"]]
  if {[llength $elaborated] != 1} {
    error "unit $unit elaborates to [llength $elaborated] modules"
  }
  yosys rename $elaborated $unit
  chtype -map $elaborated $unit
  setattr -mod -set keep_hierarchy 1 $unit
}

# Check the stop black box
if {[string trim [tee -q -s result.string select -list-mod =ring_stop]] ne "ring_stop"} {
  error "no ring_stop black box"
}

# Keep the reset stages and the port gate copies apart
# Synthesis merges equal registers, so the eight stage chains would become
# one, and the copies of the synchronizer's last stage one flop. Each stop's
# last stage must sit below its own rst_n pin, whose budget is 250 ps, and
# each copy beside its own ports. The registers are mapped to flops and split
# into bits first, because synthesis also merges equal bits of one register.
# The frontend reads the copies, which have an asynchronous clear, as
# async-load flops ($aldff).
yosys proc
memory ring_reset_dist
simplemap ring_reset_dist/t:\$dff ring_reset_dist/t:\$aldff
setattr -set keep 1 ring_reset_dist/t:\$_DFF_* ring_reset_dist/t:\$_ALDFF_*

# Elaborate and flatten the rest
synth -top $top -flatten -run :fine
synth -top $top -run fine:check
opt -purge

# Name flops after their registers
splitnets
yosys rename -wire t:*DFF*

# Map flops
# The reset synchronizers are the only registers with an asynchronous clear,
# so DFFASRHQNx1 is allowed here, unlike in the stop.
dfflibmap -liberty $flop_lib -dont_use DFFHQx4_ASAP7_75t_L
opt

# Map logic for speed at the slow corner
set abc_constraints $out/abc.constr
set constraint_file [open $abc_constraints w]
puts $constraint_file "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constraint_file "set_load 3.898"
close $constraint_file
setundef -zero
set abc_args [list -script $::env(FLOW_HOME)/scripts/abc_speed.script -constr $abc_constraints -D $::env(CLOCK_PERIOD)]
foreach lib $logic_libs {
  lappend abc_args -liberty $lib
}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*} {
  lappend abc_args -dont_use $pattern
}
abc {*}$abc_args

# Clean up
splitnets
opt_clean -purge

# Tie each constant pin with a cell of its own
# One shared tie cell drove the unused asynchronous set of every port gate
# copy across the die, at 3.1 ns of slew, and timing repair leaves tie nets
# alone.
hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
hierarchy -top $top
check -assert -mapped

# Drop the stop's default parameter from its instances
# The RTL overrides none, and the stop's views carry no parameter.
setparam -unset EGRESS_DEPTH $top/t:ring_stop

# Write and report
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
set stat_args {}
foreach lib [concat $logic_libs $flop_lib] {
  lappend stat_args -liberty $lib
}
tee -o $out/reports/synth_stat.txt stat -top $top {*}$stat_args
