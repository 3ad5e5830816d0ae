# Layout settings by stage

# Paths and session
set build_dir $::env(BUILD_DIR)
set kit_dir $::env(KIT_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set threads $::env(THREADS)
set top lonavala_niu

# Views: the slow corner for every step of placement, and run-time copies of the SRAM
# views (Liberty without its pin slew limit, LEF with antenna gate areas)
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set sram_lef $kit_dir/sky130_sram_2kbyte_1rw1r_32x512_8.lef
set slow_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_lib $kit_dir/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
# Constraints: the 83.3 MHz part's, or a grade's folder of mode constraints (SDC_DIR)
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
set flow_sdc $sdc_dir/flow.sdc
set dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_*
}

# Floorplan: the outline is fixed at RTL freeze. At 45% utilization the core holds the six
# macros (1,707,231 um2), the standard cells after routing (567,143 um2) and the taps
# (about 1% of the core), and the die, with its margins, is 1.3 times as wide as it is tall.
set core_utilization 0.45
set core_aspect 1.3
set core_sites 5642
set core_rows 734
set core_margin 10.0
# Placement leaves room for the tree, repair and routing: the placed cells may read up to
# this share under the planned utilization, and taps and scan this share over it
set utilization_shortfall 0.06
set utilization_growth 0.10
set site unithd
set row_height 2.72
set site_width 0.46

# Macro rows: 60 um channels, the replay row against the north edge and the receive
# row's lower edge at this share of the core height
set macro_channel 60.0
set macro_halo 5.0
set receive_row_share 0.22
# A macro's top edge this far above a multiple of 6.9 um routed best beside its pins
set macro_grid 6.9
set macro_grid_offset 0.8

# Regions: primary and shadow packetizer at this cell density, this far apart
set packetizer_regions {primary u_fab/u_packetizer shadow u_fab/u_shadow}
set region_density 0.45
set shadow_gap 100.0

# Pins: from the pin-order file, on these layers, at least this many tracks apart
set pin_order constraints/pin_order.cfg
set pin_layer_horizontal met3
set pin_layer_vertical met2
set pin_spacing_tracks 2

# Taps
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# Power grid: met1 rails, met4 vertical and met5 horizontal straps, fed by met5 pins on
# the east and west edges
set power_net VDD
set ground_net VSS
set strap_width_met4 1.6
set strap_pitch_met4 27.14
set strap_width_met5 1.6
set strap_pitch_met5 27.2

# Scan: chains per domain, the length we plan for and the specification's limit
set scan_chains {fab 8 host 6}
set scan_ports {
  fab  {scan_in_fab scan_out_fab}
  host {scan_in_host scan_out_host}
}
set scan_chain_target 900
set scan_chain_limit 1000
set scan_unscanned {u_fab_occ/* u_host_occ/*}
set scan_enable_fanout 24
set scan_enable_buffer sky130_fd_sc_hd__buf_4
set scan_out_gate sky130_fd_sc_hd__and2_2
set scan_row_height 40.0

# Controllers: placed at their domains' load centres, in a square sized for their
# cells at the regions' density and at least this wide
set controllers {fab u_fab_occ host u_host_occ}
set controller_box 30.0

# Placement
set place_density 0.60
set routing_layers met1-met5
set clock_routing_layers met3-met5

# Clock trees: the builder holds the slew (ns) on register and SRAM clock pins at the
# slow corner under this limit, aiming lower by itself (163 ps, from the library), and
# keeps skew within this bound, also through later repair. The sign-off limit of 150 ps
# holds at the typical corner, where our trees show about two thirds of the slow corner's
# slew.
set clock_sink_slew 0.22
set clock_tree_skew 0.3
# Leaves drive at most this many pins within this span (um). With the builder's own
# limit of 64 pins the gated trees came 0.4 ns later.
set clock_leaf_size 24
set clock_leaf_span 150.0

# A grade's own settings, after the part's
if {[file exists $sdc_dir/settings.tcl]} {
  source $sdc_dir/settings.tcl
}
