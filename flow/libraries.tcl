# Cell and macro views

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef

# The slow corner alone, unless the stage lists its corners. The SRAM has a typical view only, which stands in
# at every corner.
if {![info exists corners]} {
  set corners ss
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF AO OA SIMPLE SEQ} {
      set files [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_[string toupper $corner]_nldm_*.lib*]
      read_liberty {*}$scene [lindex [lsort $files] 0]
    }
  }
  read_liberty {*}$scene $platform/lib/NLDM/fakeregfile_128x64.lib
}

# The thinnest cells crowd the pin tracks, DFFHQx4 has no scan twin, and clock gates and scan flops come only
# from the RTL and the scan swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* ICG* SDF*}
