# Flow settings

set design doppler_tracker
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Libraries
set vt_flavours {LVT RVT SLVT}
set lib_corner SS
set macro_masters {fakeregfile_128x64 fakeram7_256x32}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# Floorplan
# The core was sized at RTL freeze to 53% of that netlist at 1.4:1 and stays fixed, so that the
# outline holds for any later netlist. Utilization at floorplan is reported, not set.
set core_width 168.210
set core_height 120.150
set core_margin 2.16
set row_site asap7sc7p5t
set macro_halo 1.08
set macro_channel 9.72
set macro_orientations {R0 MY}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Power grid
set strap_pitch 5.4
set top_strap_width 0.544
set top_strap_pitch 10.0
set via67_cut_pitch 0.078

# Placement
set place_density 0.60
set tap_distance 25

# Clock trunk
set trunk_buffer BUFx16f_ASAP7_75t_SL
set trunk_spacing 90.0
set clock_wire_layer M5

# Clock trees
set leaf_tap_buffer BUFx16f_ASAP7_75t_SL
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx12f_ASAP7_75t_L}
# An SRAM clock pin is 25 fF, so one buffer drives an SRAM's pins alone, with no slew buffer behind it
set sram_leaf_buffer BUFx16f_ASAP7_75t_L
set sink_slew_buffer BUFx6f_ASAP7_75t_L
# Clock-pin slew at SS on placement estimates; routed, the first full run read 58.4 ps at TT
# (limit 60) on a pin that this limit of 55 had passed, so the flow keeps 10 ps in hand
set clock_sink_slew_limit 45.0
set slew_group_radius 20.0
set balance_buffer BUFx4f_ASAP7_75t_L
set balance_small_buffer BUFx2_ASAP7_75t_SL
set balance_tolerance 10.0
set branch_trim_limit 25.0
# Slew at SS on placement estimates on every tree net, against 100 ps at every corner once extracted
set tree_slew_target 80.0
set split_fanout 4

# Clock-pin slew at the typical corner, for ASAP7
set typical_clock_slew_limit 60.0

# Timing repair after the clock tree, margins in ps
set setup_margin 5
# At global route: detailed routing and sign-off extraction cost 3.1 ps more than the estimate
# from the global routes in the first full run (run full_41a01f9)
set route_setup_margin 20
set hold_margin 15
# Scan links are a flop's output to its neighbour's SI under one leaf or two adjacent ones. Their hold slack
# at FF moved from the placement estimate to sign-off by +0.3 ps on average, under -5 ps on 1% of 5,218
# (run signoff_4ce847b), and the later stages repair the rest on routes and on extracted wires.
set shift_hold_margin 5
set hold_buffer_percent 30

# Routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set routing_adjustment 0.25

# Fill, plain filler of every Vt, since each implant needs its own.
# Decap cells added after routing can break spacing to the wires.
set fill_cells {}
foreach vt {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
