# Places the small block with a thin power grid, for the power and IR checks' bad inputs.
# The register file reaches the supply only through the M2 rails, one M5 strap pair and
# the M6 strap pair at the top edge, which are the block's only supply pins.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_RVT_TT_nldm_2*.lib*]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_verilog tests/cases/layout_checks/tiny.v
link_design tiny
read_sdc tests/cases/layout_checks/tiny.sdc

initialize_floorplan -die_area {0 0 40 60} -core_area {1.08 1.08 38.88 58.86} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set ram [[ord::get_db_block] findInst u_ram]
$ram setOrigin [ord::microns_to_dbu 4.0] [ord::microns_to_dbu 2.16]
$ram setPlacementStatus FIRM
place_pins -hor_layers M4 -ver_layers M5

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 10 -offset 2
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 6 -offset 50 -number_of_straps 1
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
define_pdn_grid -macro -default -name macros -halo {0.5 0.5} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -pitch 4 -offset 2
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M2 M5}
pdngen

global_placement -skip_io -density 0.3
detailed_placement
write_def $::env(OUT)
