# floorplan
set site asap7sc7p5t
set target_utilization 0.56
set cell_growth 1.25
set aspect_ratio 1.37
# outline at RTL freeze, from the formula on the netlist of that commit
set frozen_outline {90.342 123.930}
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set row_min_width 14

# macro keep-out and the strip kept sparse for hold buffers on the pin side
set macro_keepout 1.0
set macro_hold_strip 3.0
set macro_hold_density 20

set macro_track_pitch 0.048

# Stacked macros stand apart by a few M4 tracks: abutted, the lowest pin of the
# upper macro lies too close to the obstruction of the one below to be reached.
set macro_stack_gap 0.192

# macro columns from the spine edge up: master and instance name patterns
set west_column {
  {fakeram_256x64 {*input_vector* *vector*}}
  {fakeram_256x64 {*factor* *geom*}}
  {fakeregfile_64x64 {*rf0* *inter*0*}}
}
set east_column {
  {fakeregfile_128x64 {*acc*0* *acc*}}
  {fakeregfile_128x64 {*acc*1* *acc*}}
  {fakeram7_128x64 {*basis*}}
  {fakeregfile_64x64 {*rf1* *inter*1*}}
}

# pins on the spine edge, west to east
set pin_layers {M3 M5}
set pin_strap_clearance 0.3
set pin_vdd_clearance 0.2
set clock_port core_clk
set clock_pin_layer M5
set pin_groups {
  {ing_*}
  {xreq_* xrsp_*}
  core_clk
  {breq_* brsp_*}
  {drn_*}
  {cfg_* sts_* lane_id* rst_n}
  {scan_* test_mode}
}

# routing
# Lane signals keep out of a strip along the pin edge on the horizontal
# layers M4 and M6 while the lane is routed, so that the top, whose own
# obstructions over the lane leave the same strip open, reaches the pins there.
set pin_edge_strip 0.6
set pin_edge_layers {M4 M6}
set min_routing_layer M2
# The abstract the top is built on: obstructions merged and bloated, except
# within this strip of the pin edge (the spine edge, y = 0 in the lane's own
# coordinates), where the layers named keep their shapes as drawn.
set abstract_edge bottom
set abstract_strip 2.0
set abstract_drawn_layers {M2 M3 M4 M5 M6}
set max_routing_layer M6
set min_clock_layer M4

# power grid
set rail_width 0.018
set rail_pitch 0.54
# The M5 straps carry the SRAMs' current up from their M4 stripes, which run
# across each macro 0.096 um wide. At 0.12 um sign-off read 1.18% of drop
# against the lane's 0.5%, at 0.408 um on a 5.4 um pitch 0.61%: an 8.36 um
# register file then met one or two pairs, and its stripes carried the
# current up to 4 um sideways. At 0.216 um on a 2.7 um pitch, with about the
# same share of M5, it read 0.40%.
set m5_width 0.216
set m5_spacing 0.072
set m5_pitch 2.7
set m5_offset 0.3
set m6_width 0.576
set m6_pitch 5.4
set supply_volts 0.7
# logic power for the floorplan's IR run, from sign-off's power figure of the
# routed lane (47.6 mW with the SRAMs)
set logic_power_mw 35.0

# scan
set scan_chains 4
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set scan_flop_map {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_out_buffer BUFx2_ASAP7_75t_L
set scan_enable_fanout 32
set scan_first_stages {*u_sync*stage1*}
set mode_ports {scan_en test_mode}

# placement
# RVT is barred: timed global placement moved 3,780 flops to RVT, whose setup
# time at SS is about 10 ps longer than LVT's and SLVT's, port registers too.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* *_ASAP7_75t_R}
set place_density 0.60

# clock tree
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set macro_clock_buffer BUFx12_ASAP7_75t_L

# timing repair, in ps
# Hold is repaired to no margin before routing: padding added on estimated
# wires costs setup on the port paths, and the route stage repairs hold again
# on extracted wires where the router can.
set setup_margin 0
set hold_margin 0
set routed_setup_margin 1
set routed_hold_margin 2
# The ECO repairs on sign-off's extraction, to no margin.
set eco_setup_margin 0
set eco_hold_margin 0
# Repairs after the tree add and resize cells in SLVT alone. Setup at SS and
# hold at FF share the port paths, and an SLVT cell is 1.65 times as slow at
# SS as at FF, against 1.8 for LVT and 2.0 for RVT, so its hold delay costs
# the least setup.
set repair_barred_cells {*_ASAP7_75t_L}
set port_buffer BUFx2_ASAP7_75t_SL

# routing: share of each layer's tracks held back in global routing
set route_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2}
set antenna_margin 30

# extraction: ohms a cut, as in the platform's setRC.tcl
# The technology LEF gives vias no resistance, so without these the extracted
# wires are faster than sign-off's.
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# detailed routing and fill
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
