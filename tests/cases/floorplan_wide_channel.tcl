# u_lane1 moved one site east, which widens the channel from u_lane0 to 20.16 um;
# LEVEL=profiler scripts/check_floorplan.tcl must reject the database that this writes
set results build/profiler/results/ihp-sg13g2/profiler/base
read_db [expr {[info exists ::env(DB)] ? $::env(DB) : "$results/3_3_place_gp.odb"}]
set block [ord::get_db_block]

set lane [$block findInst u_lane1]
lassign [$lane getLocation] x y
$lane setPlacementStatus PLACED
$lane setLocation [expr {$x + round(0.48 * [$block getDbUnitsPerMicron])}] $y
$lane setPlacementStatus FIRM

file mkdir build/profiler/cases
write_db build/profiler/cases/floorplan_wide_channel.odb
