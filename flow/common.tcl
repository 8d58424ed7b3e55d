# ASAP7 kit setup

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_cache $::env(LIB_CACHE)
set_thread_count $::env(THREADS)

# Kit views
set kit_lefs [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram7_256x32 fakeram7_64x256 fakeregfile_128x64}
foreach master $macro_masters {
  lappend kit_lefs $platform/lef/$master.lef
}

# Liberty by corner
# The macros ship one typical view only. The flow renames a copy for each
# corner, because OpenSTA takes a library name once, and the SDC derates them.
define_corners ss ff
foreach corner {ss ff} kit_corner {SS FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SEQ_%s_%s_nldm_220123 SIMPLE_%s_%s_nldm_211120} {
      read_liberty -corner $corner $lib_cache/asap7sc7p5t_[format $group $vt $kit_corner].lib
    }
  }
  foreach master $macro_masters {
    read_liberty -corner $corner $lib_cache/${master}_$corner.lib
  }
}

suppress_message STA 1212

# Set cells, wire parasitics and layers once a design is loaded
# The x1p and xp cells crowd the pin access, DFFHQx4 has no scan twin, and the
# negative-edge and asynchronous-reset flops have no place in this design.
set min_signal_layer M2
set max_signal_layer M6
proc prepare_design {} {
  global platform min_signal_layer max_signal_layer
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* SDFL* DFFASR* DHL* DLL*}]
  source $platform/setRC.tcl
  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
}
