# ASAP7 views, read where the kit keeps them

set platform $::env(FLOW_HOME)/platforms/asap7
set threshold_flavours {R L SL}
set memory_masters {fakeram_256x64 fakeregfile_128x64}

proc read_kit_lefs {} {
  global platform threshold_flavours memory_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour $threshold_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach memory $memory_masters {
    read_lef $platform/lef/$memory.lef
  }
}

# corner is SS, TT or FF; the memories have a typical view only. The
# releases are named because the kit holds two releases of one fast view.
proc read_kit_liberty {corner} {
  global platform threshold_flavours memory_masters
  foreach flavour $threshold_flavours {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_${release}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib
  }
  foreach memory $memory_masters {
    read_liberty $platform/lib/NLDM/$memory.lib
  }
}

proc write_stage {path} {
  write_db $path.odb
  write_def $path.def
}
