# Synthesis of ring_stop
yosys -import

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_cache $::env(LIB_CACHE)
set top $::env(DESIGN)
set out $::env(BUILD)

# Slow-corner cells for mapping
# SLVT is left to timing repair after placement, to keep it within the Vt limit.
set logic_libs {}
foreach vt {LVT RVT} {
  foreach group {AO_%s_SS_nldm_211120 INVBUF_%s_SS_nldm_220122 OA_%s_SS_nldm_211120 SIMPLE_%s_SS_nldm_211120} {
    lappend logic_libs $lib_cache/asap7sc7p5t_[format $group $vt].lib
  }
}
set flop_lib $lib_cache/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs {}
foreach master {fakeram7_256x32 fakeram7_64x256 fakeregfile_128x64} {
  lappend macro_libs $platform/lib/NLDM/$master.lib
}

# Read cells and macros as black boxes
foreach lib [concat $logic_libs $lib_cache/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $flop_lib $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read the RTL
# Every memory is a macro behind a wrapper, so register arrays are never
# inferred as memories. Arrays whose entries have their own clock gates could
# not be mapped to flops otherwise. Trial syntheses may override top
# parameters, for example EGRESS_DEPTH=64.
set parameters {}
if {[info exists ::env(TOP_PARAMETERS)]} {
  foreach parameter $::env(TOP_PARAMETERS) {
    lappend parameters -G $parameter
  }
}
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --no-implicit-memories --top $top {*}$parameters {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Keep the units under their own names
# The frontend names each elaborated module after its instance path, so it is renamed back.
foreach unit $::env(KEEP_UNITS) {
  set elaborated [string trim [tee -q -s result.string select -list-mod "${unit}\$*"]]
  if {[llength $elaborated] != 1} {
    error "unit $unit elaborates to [llength $elaborated] modules"
  }
  yosys rename $elaborated $unit
  chtype -map $elaborated $unit
  setattr -mod -set keep_hierarchy 1 $unit
}

# Elaborate and flatten the rest
synth -top $top -flatten -run :fine
synth -top $top -run fine:check
opt -purge

# Name flops after their registers
splitnets
yosys rename -wire t:*DFF*

# Map flops
# DFFHQx4 has no scan twin, so every register must land on DFFHQN, which the scan step swaps for SDFH.
dfflibmap -liberty $flop_lib -dont_use DFFHQx4_ASAP7_75t_L -dont_use DFFASRHQNx1_ASAP7_75t_L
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
# One shared tie cell drove bit 6 of every egress bank address across the
# stop, at 3.07 ns of slew, and the timing repair leaves tie nets alone.
hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
hierarchy -top $top
check -assert -mapped

# Write and report
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
write_rtlil $out/1_synth.il
set stat_args {}
foreach lib [concat $logic_libs $flop_lib $lib_cache/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -o $out/reports/synth_stat.txt stat -top $top {*}$stat_args
