# floorplan
set site asap7sc7p5t
set lane_master feo_lane
set lane_channel 5.0
set lane_keepout 1.0
set spine_height 48.0
set lane_grid 0.144
set lane_layers {M1 M2 M3 M4 M5 M6}
set lane_strip_layers {M1 M2 M3 M4 M5 M6}
set lane_pin_strip 0.6
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set row_min_width 14

# cluster ports on the west edge at the spine, north to south
set port_layers {M4}
set clock_port core_clk
set port_groups {
  {s_axis_*}
  {core_rst_n}
  core_clk
  {m_axis_*}
  {ahb_* fabric_clk fabric_rst_n}
  {scan_* test_mode}
}

# routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# power grid: rails and M5, M6 straps in the spine, M8 and M9 over the die
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 2.7
set m5_offset 0.3
set m6_width 0.288
set m6_pitch 6.0
set m7_width 0.544
set m7_pitch 6.0
set m8_width 2.0
set m8_pitch 6.0
set m9_width 2.0
set m9_pitch 6.0
set m6_m7_cut_pitch {0.34 0.08}
set m8_m9_cut_pitch {0.114 0.114}

# bumps: alternating VDD and VSS on a square grid
set bump_size 16.0
set bump_pitch 40.0
set supply_volts 0.7
# the lane's sign-off power (48.66 mW) less its SRAM estimates
set lane_logic_power_mw 35.9
set top_logic_power_mw 20.0

# scan
set scan_core_chains 16
set scan_fabric_chain 16
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set scan_flop_map {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
set scan_lane_chains 4
set scan_lockup_latch DLLx1_ASAP7_75t_L
# The enable spans the whole spine: a BUFx4 for 32 loads gave 357 ps of slew,
# and a BUFx8 for 16 loads 221 ps at SS in sign-off on the nets that cross
# the west units.
set scan_enable_buffer BUFx12_ASAP7_75t_L
set scan_enable_fanout 8
set scan_out_buffer BUFx2_ASAP7_75t_L
set scan_first_stages {*sync*stage1*}

# placement
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
set place_density 0.45
# global placement's band along each lane row's pin edge: height in um, and
# the highest density in percent (flow/kauai_feo/place.tcl)
set spine_edge_band 3.0
set spine_edge_density 35

# clock trees
set clock_ports {core_clk fabric_clk}
# inputs whose buffer setup repair took out get one again
set port_buffer BUFx4_ASAP7_75t_L
set mode_ports {scan_en test_mode}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_gate_cells {ICG*}

# core clock trunk along the spine's centre line
# The top's plain registers hang four buffers below the column nets, level
# with the registers behind the clock gates. The lane pins hang two buffers
# below them. Straight on the column nets, the lanes' registers came 42 ps
# before the top's at SS on the 96 um spine, and flat hold at FF failed on the
# top's input ports; one buffer served there. On the 48 um spine the latest
# clock gate's registers (the drain stage's spare slot in column 2) set the
# padding target at 494 ps instead of 458, so with one buffer the lanes'
# registers came 33.8 ps before the top's and flat hold at FF failed again on
# an input port (-2.7 ps).
set trunk_buffer BUFx12_ASAP7_75t_L
set trunk_span 100.0
set trunk_lane_stages 2
set trunk_register_stages 4
set trunk_ndr clock_trunk
set trunk_width *2
set trunk_spacing *2

# timing repair, in ps
# After detailed routing only the ECO stage repairs the top, and only what
# misses on the final extraction. At a hold margin of 3 ps at
# global route, one scan path in the crossbar read -1.5 ps at FF after routing.
# At 8 ps, flat timing, whose port budgets count from the mean arrival over the
# lanes' registers too, read -2.8 ps at FF on a scan input port.
set setup_margin 0
set hold_margin 15

# routing: share of each layer's tracks held back in global routing
# The top's cells fill about a fifth of the spine, so pin access needs less of
# M2 than in the lane. Holding back 40%, the 48 um spine left 41 gcell edges
# over the crossbar one track short; at 30%, 5.
set route_adjustments {M2 0.3 M3 0.2 M4 0.1 M5 0.1 M6 0.1 M7 0.1}

# extraction: ohms a cut, as for the lane
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# timing repair after routing, in ps
set eco_setup_margin 0
set eco_hold_margin 0

# detailed routing and fill
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
