# floorplan
# the core is sized for about 3,900 um2 of cells (netlist, scan, tree and repair with 20% growth, taps)
# at 54% of the free area, plus 4,916 um2 of SRAM: 2130 sites by 411 rows is 115.02 by 110.97 um
set site_width 0.054
set row_height 0.27
set core_sites 2130
set core_rows 411
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]

# macro row along the south edge, west to east
# the value gap holds both value collars, the line capture and the aligner, the x gap the x and
# descriptor logic; desc stands flush with the east edge, so the x gap takes what is left
set value_gap 26.0
set macro_halo 1.0
set pin_strip 3.0

# north edge pins on M5 tracks
set pin_layer M5
set pin_margin 0.5

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# power grid
set rail_width 0.018
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3

# placement
set place_density 0.62
set signal_layers M2-M5

# scan
# the chain count is the width of the scan ports
set scan_chain_limit 400
