# Flow settings by stage; lengths in um, times in ps

# run
set threads 8
set seed 7

# floorplan
set target_utilization 0.52
set aspect_ratio 1.5
set core_margin 1.08

# The outline is held at its RTL-freeze size (commit c446562), because chip
# integration places the block in a fixed slot. The sizing from the netlist
# is still printed, so a netlist that outgrows the outline shows.
set frozen_die_rows 704
set signal_layers M2-M7
set clock_layers M4-M7
set row_site asap7sc7p5t

# macros
set macro_edge_clearance 20.0
set bundle_channel_min 5.0
set south_channel 10.8
set repeater_gap 21.6
set macro_halo 2.0
set channel_mouth_depth 8.0
set channel_mouth_density 50

# pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pin_corner_keepout 3.0

# power grid
set tap_distance 25
set row_min_width 3.0
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m7_width 0.544
set m8_width 1.6
set m9_width 1.6
set mesh_pitch 10.8
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# scan
set scan_chains 32
set scan_balance 0.10
set lockup_cell DLLx1_ASAP7_75t_R

# placement
set place_density 0.60
set setup_margin 20
set port_buffer BUFx2_ASAP7_75t_R
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICGx1_* ICGx2_* ICGx3_*}

# clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set clock_tree_skew 40
# Each macro's own clock gate drives the macro's 25 fF clock pin through up
# to 42 um of wire. An ICGx4 took 59 to 74 ps for it and made the bundle
# macros the latest sinks (run 27: 304.5 ps against 221.7 ps for the
# earliest flop, 82.9 ps of skew), so the strongest gate stands there.
set macro_clock_gate ICGx8DC_ASAP7_75t_L
set hold_margin 5
# The routed repairs aim above the goals of 20 ps setup and 5 ps hold,
# because the flow's extraction and sign-off's differ by a few ps either
# way (run 25: setup 17.5 against 22.1 ps, hold 5.5 against 4.1 ps on the
# register port's write data inputs at FF).
set eco_setup_margin 25
set eco_hold_margin 8
# The register port's ports count from the mgmt_clk pin nearest the mean
# arrival over all corners, and sign-off's timer chose a pin 4.5 ps earlier
# at FF than the flow's (run 26: spare_g57_flop_0 against
# u_reg_port.answer[10]), which took that much hold from the port's inputs.
# The routed repair adds it to mgmt_clk's hold uncertainty.
set port_reference_allowance 5
# The shift mode's routed repair aims 3 ps above the hold goal: on the
# register port's request bits the flow's extraction read 5.0 ps where
# sign-off's read 3.4 ps (run 20a).
set shift_eco_hold_margin 8

# global route
set routing_adjustments {M2 0.45 M3 0.35 M4 0.25 M5 0.25 M6 0.2 M7 0.2}

# detailed route and fill
set bottom_routing_layer M2
set top_routing_layer M7
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# spare cells
# A square grid of pitch p leaves no row point farther than p/sqrt(2) from
# a node, 18.4 um at 26 um, which stays inside the 20 um reach with room
# for a group's own width. Rows that the grid serves badly get more groups.
set spare_pitch 26.0
set spare_reach 20.0
set spare_rows 3
set spare_shift_limit 6.0
set spare_logic {
  nand2 NAND2x1_ASAP7_75t_L low
  nor2 NOR2x1_ASAP7_75t_L high
  inv INVx1_ASAP7_75t_L low
  buf2 BUFx2_ASAP7_75t_L low
  buf4 BUFx4_ASAP7_75t_L low
  xor2 XOR2x2_ASAP7_75t_L low
  xnor2 XNOR2x2_ASAP7_75t_L low
  aoi22 AOI22x1_ASAP7_75t_L high
  oai22 OAI22x1_ASAP7_75t_L high
  ao22 AO22x1_ASAP7_75t_L low
  ao21 AO21x1_ASAP7_75t_L low
}
set spare_flop SDFHx1_ASAP7_75t_L
set spare_hold INVx1_ASAP7_75t_L
set spare_tie_high TIEHIx1_ASAP7_75t_L
set spare_tie_low TIELOx1_ASAP7_75t_L
