# Verilog netlist of a placed DEF, for the equivalence check and the netlist simulations

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
if {[info exists ::env(LEFS)]} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
}
read_def $::env(DEF)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
