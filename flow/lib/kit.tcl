set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_copy build/kit

set tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set sram_lef $kit_dir/lef/fakeregfile_128x64.lef
set sram_lib $kit_copy/lib/fakeregfile_128x64.lib

# Vt flavours by file tag, the first one gives flops and clock buffers
set vt_tags {L SL R}
set synth_vt_tags {L}

proc cell_lef {tag} {
  return $::kit_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

proc corner_libs {corner tags} {
  set libs {}
  foreach tag $tags {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend libs {*}[glob $::kit_copy/lib/asap7sc7p5t_${group}_${tag}VT_${corner}_nldm_*.lib]
    }
  }
  return $libs
}

proc seq_lib {corner tag} {
  return [glob $::kit_copy/lib/asap7sc7p5t_SEQ_${tag}VT_${corner}_nldm_*.lib]
}

# DONT USE
# DFFHQx4 has no scan twin, so flops map to DFFHQN and are swapped for SDFH after floorplan
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
