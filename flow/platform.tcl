set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set sram_lef $platform/lef/fakeram_256x128.lef
set sram_lib $lib_dir/fakeram_256x128.lib

proc cell_lefs {vts} {
  global platform
  set files {}
  foreach vt $vts {
    lappend files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  return $files
}

proc cell_libs {vts corner} {
  global lib_dir
  set files {}
  foreach vt $vts {
    set flavor [dict get {L LVT R RVT SL SLVT} $vt]
    lappend files $lib_dir/asap7sc7p5t_AO_${flavor}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${flavor}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
  }
  return $files
}
