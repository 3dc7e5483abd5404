# floorplan
# a first routed pass at 129.98 by 117.99 um grew the placed 4,536 um2 of cells and taps by 4.3% to
# 4,730 um2, which at 54% asks for 8,760 um2 of rows. At that size (122.26 by 115.02 um) the denser rows
# grew by 5.4% to 4,831 um2, so the rows are sized for 8,946 um2, and with 4,916 um2 of SRAM and 390 um2
# of halos and narrow gaps the core is 2295 sites by 426 rows, 123.93 by 115.02 um
set site_width 0.054
set row_height 0.27
set core_sites 2295
set core_rows 426
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]

# macro row along the south edge, west to east
# the value gap holds both value collars, the line capture and the aligner, the x gap the x and
# descriptor logic; desc stands flush with the east edge, so the x gap takes what is left
set value_gap 26.0
# xbuf0 stands ten M4 tracks above xbuf1, because its lowest pins broke M4 spacing to xbuf1's wires
# when the two abutted, and a whole number of tracks keeps its pins on the tracks
set stack_gap 0.48
set macro_halo 1.0
set pin_strip 3.0

# north edge pins on M5 tracks
set pin_layer M5
set pin_margin 0.5

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# power grid
# a pair of straps every 4.32 um (80 sites): at 5.4 um the worst static drop was 0.40% at a clock leaf
# buffer halfway between two straps, where the thin M1 and M2 rails carry the current sideways, which
# left the slice 0.0994 points under its 0.5% share against the 0.1 points that it keeps in hand; the
# closer pitch shortens that run by a fifth and spreads the slice's current over 29 straps a net in
# place of 23, which the top's stacks also draw on
set rail_width 0.018
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 4.32
set strap_offset 0.3
# a macro's signal pin is 24 nm long and M4 ends need 40 nm, so supply vias keep 64 nm from a pin edge
set pin_edge_keepout 0.064

# placement
# cells are chosen by slack at the grade that the layout closes at (1.0 GHz): synthesis maps for that
# period from RVT and LVT, and each repair sizes up and swaps RVT for LVT on the paths that miss it, while
# SLVT stays in the clock tree and so under 1% of the level's cells
set place_density 0.62
set signal_layers M2-M5

# scan
# the chain count is the width of the scan ports
set scan_chain_limit 400

# clock tree
# the tree is routed on M4 and M5 and its wires are estimated as M5, because the platform's own
# clock value of 51 ohm/um is near that of M2 and would overstate the insertion delay
set clock_layers M4-M5
set clock_wire_layer M5
set clock_skew_limit 30
# strong buffers alone, leaves of up to 48 registers and long spans between buffers keep the tree to six
# levels, about 35 ps faster than the tree builder's own choice, and SLVT takes another 25 ps off
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_leaf_buffer BUFx16f_ASAP7_75t_SL
set clock_leaf_size 48
set clock_leaf_diameter 50
set clock_buffer_distance 150
set sram_clock_buffer BUFx12f_ASAP7_75t_SL
# hold is repaired to 6 ps over the 10 ps uncertainty: at 10 ps the buffers took the routed slice to 54.2% of
# its rows at 1.0 GHz, over its 54% target
set hold_margin 6
# hold repair alone may use the delay cells, which the bar on thin cells keeps from synthesis and the other
# repairs; with buffer chains alone the tree and routing stages put in about 2,300 hold buffers
set hold_delay_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R
  */HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}

# routing
set port_buffer BUFx3_ASAP7_75t_L
set route_layers M2-M5
set route_adjustment 0.25
set filler_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# utilization limits held by the floorplan check
set place_utilization_limit 0.70
set utilization_limit 0.54
