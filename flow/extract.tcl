# Parasitics of a routed DEF, extracted as the sign-off extracts them

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(EXTRACT_DEF)

# The kit's via resistances, which the extraction takes from the technology layers. One cell library gives the
# units that the kit's figures are in.
read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*]] 0]
source $platform/setRC.tcl
puts "V1 cut resistance: [[[ord::get_db_tech] findLayer V1] getResistance] ohm"

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
