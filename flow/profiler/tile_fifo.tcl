# The tile FIFO's storage is placed by script in the gap between the inner tile banks,
# under the north pins, and fixed before global placement. Left to the placer, its 1,120
# word registers spread over 5.9 mm of the band and the tree copied each entry's gate
# along them, so the gates' enables, which follow s_tile_tvalid within the cycle, missed
# their checks by up to 2.1 ns. A placement region made the placer diverge (GPL-0305),
# and a fixed block in the band below the banks cut the band in two (-5.4 ns across it
# at placement).
#
# Entry k takes two neighbouring columns, 35 registers high, so that four registers of an
# entry stand within the 30 um of one gate copy. With an entry along three rows, one
# register width apart, nearly every register took a copy of its own (768 copies).
# Columns stand one and a half register widths apart (the 32 columns fill the gap), and
# each column's 35 registers are spread evenly over the rows from the banks' lower edge up
# to two rows under the core's top edge. Packed into the top 35 rows (run u), storage took
# 67% of them; the sensor side's 283 cells, moved over the storage after global placement,
# then filled one spot east of the centre to the last site (x 3,566 to 3,594 um, y 1,334 to
# 1,364 um: pointer synchronizers, write decode and their ties), and the detailed router
# left its last 4 to 49 violations there in every round. Spread over 49 rows the storage
# takes 47% of them. The top two rows stay free for the ports' buffers and registers.

# The keep-outs round the macros come first, as at every level; this runs after the
# macro placer, which stops on fixed cells (MPL-0050).
source $::env(FLOW_DIR)/keep_out.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set centre [expr {([microns [$core xMin]] + [microns [$core xMax]]) / 2}]
set row_height 3.78
set halo $::env(MACRO_HALO_UM)
set bank_y [microns [[[lindex [instances_of RM_IHPSG13_1P_512x64_c2_bm_bist] 0] getBBox] yMin]]

set fifo_entries 16
set fifo_bits 70
set fifo_columns_per_entry 2
set fifo_rows [expr {($fifo_bits + $fifo_columns_per_entry - 1) / $fifo_columns_per_entry}]
set fifo_columns [expr {$fifo_columns_per_entry * $fifo_entries}]

set fifo_words {}
for {set k 0} {$k < $fifo_entries} {incr k} {
    for {set b 0} {$b < $fifo_bits} {incr b} {
        # the database keeps the netlist's escaped brackets in instance names
        set inst [$block findInst "u_tile_fifo/entry\\\[$k\\\].word\\\[$b\\\]\$_DFF_P_"]
        if {$inst eq "NULL"} {
            error "tile FIFO register entry\[$k\].word\[$b\] not found"
        }
        lappend fifo_words [list $k $b $inst]
    }
}

set flop [[lindex [lindex $fifo_words 0] 2] getMaster]
set flop_width [microns [$flop getWidth]]
set pitch [snap_up [expr {1.5 * $flop_width}] 0.48]
set width [expr {$fifo_columns * $pitch}]
set x0 [snap_down [expr {$centre - $width / 2.0}] 0.48]

# rows from the core's top edge down to the banks' lower edge
set y_top [microns [$core yMax]]
set top_free 2
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [microns [$box yMin]]
    if {$row_y + $row_height <= $y_top && $row_y >= $bank_y - 0.001 && \
            [microns [$box xMin]] <= $x0 && [microns [$box xMax]] >= $x0 + $width} {
        lappend rows [list $row_y $row]
    }
}
set rows [lrange [lsort -real -decreasing -index 0 $rows] $top_free end]
set available [llength $rows]
if {$available < $fifo_rows} {
    error "tile FIFO needs $fifo_rows rows of [format %.2f $width] um above the banks' lower edge, found $available"
}
# register r of a column (r = 0 at the top) goes to row round(r * (available - 1) / (fifo_rows - 1))
proc fifo_row {r available fifo_rows} {
    return [expr {round(double($r) * ($available - 1) / ($fifo_rows - 1))}]
}
set y_bottom [lindex [lindex $rows [fifo_row [expr {$fifo_rows - 1}] $available $fifo_rows] 0]]

foreach word $fifo_words {
    lassign $word k b inst
    lassign [lindex $rows [fifo_row [expr {$b % $fifo_rows}] $available $fifo_rows]] row_y row
    set x [expr {$x0 + ($fifo_columns_per_entry * $k + $b / $fifo_rows) * $pitch}]
    $inst setOrient [$row getOrient]
    $inst setLocation [dbu $x] [dbu $row_y]
    $inst setPlacementStatus FIRM
}
puts [format "tile FIFO: %d registers fixed in x %.2f to %.2f um, y %.2f to %.2f um, %d rows for %d registers a column" \
    [llength $fifo_words] $x0 [expr {$x0 + $width}] $y_bottom [expr {[lindex [lindex $rows 0] 0] + $row_height}] \
    $available $fifo_rows]

# The window cutter's capture registers are fixed under their banks the same way
# (CUTTER_ANCHOR, on unless set to 0 in config.mk; flow/profiler/cutter.tcl). On run r the
# move lengthened quarter 2's clock net at the first global route (0.723 pF without the
# critical-net preference, against about 0.5 pF on run n); the hold misses that follow
# are repaired after the global route and in the closing ECO.
if {[info exists ::env(CUTTER_ANCHOR)] && $::env(CUTTER_ANCHOR)} {
    source $::env(FLOW_DIR)/profiler/cutter.tcl
}
