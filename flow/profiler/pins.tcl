source $::env(FLOW_DIR)/procs.tcl

set core [[ord::get_db_block] getCoreArea]
set left [microns [$core xMin]]
set right [microns [$core xMax]]
set centre [expr {($left + $right) / 2}]
lassign [master_size lane] lane_width lane_height

# height map and the north clocks in the gap between the tile banks
set gap $::env(PIN_GAP_UM)
set north [concat sensor_clk sensor_rst_n [bus_ports s_tile_tdata*] [bus_ports s_tile_tuser*] \
    s_tile_tvalid s_tile_tlast s_tile_tready core_clk core_rst_n]
place_edge_pins north [expr {$centre - $gap / 2.0}] [expr {$centre + $gap / 2.0}] $north

# descriptors, results, registers and test at the south end of the spine, on two layers
set channel [snap_down $::env(CHANNEL_UM) 0.48]
set spine_start [expr {$left + 2 * $lane_width + $channel}]
set spine_end [expr {$right - 2 * $lane_width - $channel}]
set south [concat \
    [bus_ports s_lead_tdata*] s_lead_tvalid s_lead_tlast s_lead_tready \
    [bus_ports s_axil_awaddr*] s_axil_awvalid s_axil_awready \
    [bus_ports s_axil_wdata*] [bus_ports s_axil_wstrb*] s_axil_wvalid s_axil_wready \
    [bus_ports s_axil_bresp*] s_axil_bvalid s_axil_bready \
    [bus_ports s_axil_araddr*] s_axil_arvalid s_axil_arready \
    [bus_ports s_axil_rdata*] [bus_ports s_axil_rresp*] s_axil_rvalid s_axil_rready \
    ctrl_clk ctrl_rst_n test_mode scan_en [bus_ports scan_in*] [bus_ports scan_out*] \
    m_result_tready m_result_tlast m_result_tvalid [bus_ports m_result_tdata*]]
place_edge_pins south [expr {$spine_start + $::env(MACRO_HALO_UM)}] [expr {$spine_end - $::env(MACRO_HALO_UM)}] \
    $south {Metal2 Metal4}

set unplaced {}
foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getSigType] eq "SIGNAL" && [$port getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$port getName]
    }
}
if {[llength $unplaced]} {
    error "profiler ports without a place: $unplaced"
}
