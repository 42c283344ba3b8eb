# KIT
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags {L R SL}                    ;# LVT first, as in synthesis
set sram_masters {fakeram_256x128 fakeram_256x64 fakeram7_64x256}
set site_name asap7sc7p5t
# The platform's releases of each cell group; the FF corner of SIMPLE also ships a later one.
set liberty_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
set tap_master TAPCELL_ASAP7_75t_L

# FLOORPLAN
set target_utilization 47.0             ;# scan netlist cells and macros over the core, in percent
set utilization_tolerance 0.5
set aspect_ratio 1.5                    ;# die width over die height
set core_margin 1.08                    ;# die edge to core edge, four rows
set macro_halo 2.0                      ;# rows cut around every macro
set macro_channel 14.0                  ;# channels A and B between facing SRAM columns
set macro_stack_gap 0.096                ;# header SRAM top to snapshot SRAM bottom, two M4 tracks
set field_east_margin 10.0              ;# east band for the ring, reset and scan logic
set operand_gap 4.32                    ;# operand SRAM to column 0, back to back
set tap_distance 25

# PINS
set ingress_pin_layer M4
set slice_pin_layer M5
set slice_pin_track_step 2              ;# every second M5 track
set east_pin_layer M4
set east_pin_pitch 0.48
set pin_corner_clearance 2.0

# POWER GRID
set rail_layers {M1 M2}
set strap_layers {M8 M9}
set m9_strap_width 0.64
set m9_strap_pitch 5.12                 ;# VDD to VDD, VSS halfway between, 80 M7 tracks
set m8_strap_width 0.24
set m8_strap_pitch 10.8
set m8_cut_pitch 0.114

# ROUTING
set signal_layers {M2 M7}
set reserved_layers {M6 M7}
set reserved_period 4                   ;# every fourth track from the die origin, index 0 mod 4
set trunk_layers {M6 M7}                ;# clock nets that drive only clock buffers
set trunk_spacing_factor 2              ;# trunk spacing over the layer's minimum
set routing_adjustment 0.25             ;# global route capacity held back on every layer

# PLACEMENT
set padded_pin_count 5                  ;# cells with this many signal pins or more
set padding_sites 1
set place_density 0.62
set scan_chains 16
set ring_chain 15                       ;# the only chain on ring_clk
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}

