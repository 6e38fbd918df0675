source $::env(FLOW_DIR)/procs.tcl

set core [[ord::get_db_block] getCoreArea]
set left [microns [$core xMin]]
set right [microns [$core xMax]]
set bottom [microns [$core yMin]]
set top [microns [$core yMax]]
set centre [expr {($left + $right) / 2}]
set row_height 3.78
set halo $::env(MACRO_HALO_UM)

# lanes west to east along the south edge, the spine between lane1 and lane2
set lanes [instances_of lane]
if {[llength $lanes] != 4} {
    error "expected four lanes, found [llength $lanes]"
}
lassign [master_size lane] lane_width lane_height

# The channels are rounded down to the site grid, since the rule bounds them at
# CHANNEL_UM, and the spine takes what the frozen core leaves.
set channel [snap_down $::env(CHANNEL_UM) 0.48]
set spine [expr {$right - $left - 4 * $lane_width - 2 * $channel}]
set x $left
foreach lane $lanes gap [list $channel $spine $channel 0] {
    place_macro -macro_name [$lane getName] -location [list $x $bottom] -orientation R0
    $lane setPlacementStatus FIRM
    set x [expr {$x + $lane_width + $gap}]
}

# tile banks along the north edge, two on each side of the gap that holds the pins and
# the tile FIFO, pins facing south
set banks [instances_of RM_IHPSG13_1P_512x64_c2_bm_bist]
if {[llength $banks] != 4} {
    error "expected four tile banks, found [llength $banks]"
}
lassign [master_size RM_IHPSG13_1P_512x64_c2_bm_bist] bank_width bank_height
set bank_y [expr {$bottom + [snap_down [expr {$top - $bottom - $bank_height}] $row_height]}]
set pitch [expr {$bank_width + 2 * $halo}]
set west_x [snap_down [expr {$centre - $::env(BANK_GAP_UM) / 2.0 - $bank_width}] 0.48]
set east_x [snap_up [expr {$centre + $::env(BANK_GAP_UM) / 2.0}] 0.48]
set places [list [expr {$west_x - $pitch}] $west_x $east_x [expr {$east_x + $pitch}]]
foreach bank $banks x $places {
    place_macro -macro_name [$bank getName] -location [list [snap_down $x 0.48] $bank_y] -orientation R0
    $bank setPlacementStatus FIRM
}
