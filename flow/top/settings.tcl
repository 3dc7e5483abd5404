# floorplan
# the outline follows from the slice outline, four columns and three channels across and two slice
# rows, the channel between them and the strip of top logic up, with every channel whole sites and rows
set site_width 0.054
set row_height 0.27
set slice_columns 4
set slice_rows 2
# the column channels are as wide as their limit allows with the column pitch a whole number of M5
# tracks, so that the slice pins, which stand on the slice's own M5 tracks, stand on the top's too
set column_channel_limit 12.0
set slice_pin_layer M5
set row_channel_rows 44
set strip_rows 88

# strip of top logic
# the register file, BIST, counters and resets stand at the west end over the full strip height, and
# east of them the upper band holds the dispatcher and the collector under their streams' pins, the
# lower band the column registers above their own slice column
# the collector holds the eight result queues, about three times the dispatcher's area, so it takes
# the larger share of the upper band
set control_width 40.0
set band_split 0.4
set dispatcher_share 0.45

# pins
# north pins are on M7 to stay clear of the strip's M5 straps, and west pins on M4 and M6, since
# only M6 passes over the slices
set north_layer M7
set west_layers {M4 M6}
set pin_margin 1.0
set west_pitch 0.108

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo 0.54

# power grid
set rail_width 0.018
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3
# each slice strap draws its current at its midpoint row (slice y 57.43 um), so the M8 pitch is set
# to divide the 126.9 um between the two slice rows 30 times, and the offset puts a VSS strap just
# below and a VDD strap just above each midpoint row, 0.51 um clear of it
set m8_width 1.1
set m8_spacing 1.015
set m8_pitch 4.23
set m8_offset 1.38
# over the slices every stack fills its crossing with cuts, each with its own M6 and M7 pad, since a
# single via array taller than three rows leaves M6 pads wider than the deck allows; the pitch of
# 0.13 um keeps the 54 nm M6 pads 72 nm apart and the M7 pads clear of their 50 nm end-of-line keepout,
# both rules of the technology LEF that 0.11 um broke at every cut
set stack_rows 3
set stack_cut_pitch 0.13
set stack_split {M6 0.13 M7 0.13}
# M9 repeats every 6.25 um, because the strip draws most of the top's own current and lies 17 to 43 um
# from the nearest row of feed points, and at 12.5 um the M9 runs there alone dropped some 7 mV; the
# straps are as wide as the 2 um width limit allows with 1 um between them
set m9_width 1.98
set m9_spacing 1.0
set m9_pitch 6.25
set m9_offset 3.0

# feed points
# the tile's upper grid is modelled as a feed on every M9 strap at each 50 um step north, the pitch
# of a fine bump array, so no point of an M9 strap is more than 25 um from a feed; each feed is a
# supply pin on M9, a square of 1.6 um centred on the strap
set feed_width 1.6
set feed_pitch 50.0
set supply_volts 0.7
set slice_power 0.019

# placement
# cells are chosen by slack at the grade that the layout closes at (1.0 GHz): synthesis maps for that
# period from RVT and LVT, and each repair sizes up and swaps RVT for LVT on the paths that miss it, while
# SLVT stays in the clock tree and so under 1% of the level's cells
# registers are found by their module's name in the flat netlist, and column region c takes the
# column registers of slices c and c+4
set place_density 0.6
# the core reset synchronizer stands with the dispatcher, next to the handshake outputs that it gates
set region_cells {
  control {{^u_apb\.} {^u_bist\.} {^u_ctrl\.} {^u_perf\.} {^u_reset_pclk\.} {^u_reset_core_pclk\.}}
  dispatcher {{^u_dispatch\.} {^u_reset_clk\.}}
  collector {{^u_collect\.}}
  column {{^g_column\[%d\]\.}}
}
set signal_layers M2-M7

# scan
set scan_chain_limit 400
set scan_stripe_width 5.0
# first stages of the synchronizers u_sync, u_req_sync and u_ack_sync, which must not end a chain
set sync_first_stage {_sync\.stage_q\[0\]}

# clock tree
# the trunk crosses the slices, where only M6 and M7 are open, and keeps to them in the channels too,
# as do the upper levels of the strip tree; nets to register and slice pins take the signal layers
set clock_layers M6-M7
set clock_wire_layers {M6 M7}
set trunk_buffer BUFx16f_ASAP7_75t_SL
set trunk_pad_buffer BUFx4f_ASAP7_75t_SL
set trunk_spacing 110.0
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_leaf_buffer BUFx16f_ASAP7_75t_SL
set clock_leaf_size 32
set clock_leaf_diameter 40
set clock_buffer_distance 100
set clock_skew_limit 25
set balance_tolerance 6
set pad_limit 12
set hold_margin 10

# routing
set port_buffer BUFx3_ASAP7_75t_L
set route_layers M2-M7
set route_adjustment 0.25
set filler_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ECO on the routed top
set eco_hold_margin 6
# setup is repaired on global routes to 30 ps over the period, because detailed routing then took
# some 50 ps from a BIST result path that crosses the upper slice row through a chain of repair buffers
set setup_margin 30

# utilization limits held by the floorplan check
# the specification sets no utilization for the strip, so these only catch a strip that would not route
set place_utilization_limit 0.70
set utilization_limit 0.70
