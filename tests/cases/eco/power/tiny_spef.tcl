# Parasitics of the small block, estimated from its placement, as the ECO's extracted ones
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_RVT_TT_nldm_2*.lib*]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_def $::env(DEF)
read_sdc tests/cases/layout_checks/tiny.sdc
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(OUT)
