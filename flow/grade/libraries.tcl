# the kit's SLVT cells beside LVT and RVT, in every session of the grade
set grade_vts {LVT RVT SLVT}

proc read_lefs {} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $::macro_masters {
    read_lef $platform/lef/$master.lef
  }
}

proc read_liberties {} {
  set platform $::env(PLATFORM_DIR)
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    foreach vt $::grade_vts {
      foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                      OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                      SEQ_${vt}_${tag}_nldm_220123.lib] {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$name
      }
    }
    foreach master $::macro_masters {
      read_liberty -corner $corner $platform/lib/NLDM/$master.lib
    }
  }
}
