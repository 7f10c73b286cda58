# Platform views for the project's own timing and picture scripts

# LEFs of the technology, the three Vt libraries and the memories
proc platform_lefs {} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  lappend lefs $platform/lef/fakeram7_64x256.lef $platform/lef/fakeregfile_64x64.lef
  return $lefs
}

# Liberty of one corner (SS or FF), the memories last
proc platform_libraries {corner} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  set libraries {}
  foreach vt {RVT LVT SLVT} {
    foreach {group date suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz SIMPLE 211120 .lib.gz SEQ 220123 .lib} {
      lappend libraries $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}${suffix}
    }
  }
  lappend libraries $platform/lib/NLDM/fakeram7_64x256.lib $platform/lib/NLDM/fakeregfile_64x64.lib
  return $libraries
}
