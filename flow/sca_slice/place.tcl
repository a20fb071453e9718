source $::env(PROJECT_ROOT)/flow/sca_slice/setup.tcl

# The pins were placed with the floorplan, so the flow skipped its first
# placement. The chains are stitched by location, so the cells are placed
# once here first.
global_placement -skip_io -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

sca_scan_stitch $::sca_scan_chains $::sca_scan_in $::sca_scan_out $::sca_scan_band $::sca_scan_exclude
