# Layout picture of one level from its DEF, for the documents
# Runs in OpenROAD in batch mode: DEF, PNG, WIDTH (pixels), PLATFORM_DIR, and PARTITION_LEFS for the top

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
foreach lef [expr {[info exists ::env(PARTITION_LEFS)] ? $::env(PARTITION_LEFS) : {}}] {
  read_lef $lef
}
read_def $::env(DEF)

# Cells and macros only; power straps hide the placement at this size
save_image -width $::env(WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PNG)
exit
