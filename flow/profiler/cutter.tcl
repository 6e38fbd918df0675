# Each tile bank's capture registers (the window cutter's arbiter[k].captured, the
# register stage at the bank's read data) are placed by script under the bank's output
# pins and fixed before global placement, as the specification's cutter floorplan puts
# arbiter k beside tile bank k. A bank's read takes 7.2 ns of the 8.47 ns period at the
# slow corner, so only a short wire fits behind it; left to the placer (run n) the
# registers stood 1.4 to 2.3 mm from their bank, pulled towards the engines that read
# them, and the read missed setup by 1.413 ns at sign-off.
#
# The registers stand in up to four rows below the bank's halo, each as near its pin's
# x as the row allows.
#
# The engines' landing and output FIFO registers are left to the placer. Fixed as well,
# above their own lanes (run q), they spread the crossbar of flights, 256 bits each to
# four engines, along the whole band, and its first global route overflowed by 90,754.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height 3.78
set halo $::env(MACRO_HALO_UM)

proc cutter_register {name} {
    # the database keeps the netlist's escaped brackets in instance names
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]\$_DFF_P_]
    if {$inst eq "NULL"} {
        error "window cutter register $name not found"
    }
    return $inst
}

# rows that hold a span of x, as {y row}, bottom up
proc rows_over {x0 x1} {
    set found {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[microns [$box xMin]] <= $x0 && [microns [$box xMax]] >= $x1} {
            lappend found [list [microns [$box yMin]] $row]
        }
    }
    return [lsort -real -index 0 $found]
}

proc fix_at {inst row x y} {
    $inst setOrient [$row getOrient]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
}

set fixed 0

foreach bank [instances_of RM_IHPSG13_1P_512x64_c2_bm_bist] {
    if {![regexp {^u_tile_bank(\d)/} [$bank getName] -> k]} {
        error "tile bank [$bank getName] has no index"
    }
    set bank_box [$bank getBBox]
    set bank_bottom [microns [$bank_box yMin]]
    set items {}
    for {set b 0} {$b < 64} {incr b} {
        set pin [$bank findITerm "A_DOUT\[$b\]"]
        if {$pin eq "NULL"} {
            error "tile bank $k has no A_DOUT\[$b\]"
        }
        set pin_box [$pin getBBox]
        lappend items [list [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] \
            [cutter_register "u_window_cutter/arbiter\[$k\].captured\[$b\]"]]
    }
    set items [lsort -real -index 0 $items]
    set width [microns [[[lindex $items 0 1] getMaster] getWidth]]
    set x_low [microns [$bank_box xMin]]
    set x_high [microns [$bank_box xMax]]
    set rows {}
    foreach item [lreverse [rows_over $x_low $x_high]] {
        if {[lindex $item 0] + $row_height <= $bank_bottom - $halo - $row_height} {
            lappend rows $item
        }
        if {[llength $rows] == 4} {
            break
        }
    }
    if {[llength $rows] < 4} {
        error "tile bank $k: no four rows under its halo"
    }
    set next [lrepeat 4 $x_low]
    foreach item $items {
        lassign $item pin_x inst
        set want [snap_down [expr {$pin_x - $width / 2}] 0.48]
        # the first row that is free at the pin, else the row that frees first
        set choice -1
        for {set r 0} {$r < 4} {incr r} {
            if {[lindex $next $r] <= $want} {
                set choice $r
                break
            }
        }
        if {$choice < 0} {
            set choice 0
            for {set r 1} {$r < 4} {incr r} {
                if {[lindex $next $r] < [lindex $next $choice]} {
                    set choice $r
                }
            }
        }
        set x [expr {max($want, [lindex $next $choice])}]
        if {$x + $width > $x_high} {
            error "tile bank $k: capture registers run past the bank's east edge"
        }
        lassign [lindex $rows $choice] y row
        fix_at $inst $row $x $y
        lset next $choice [snap_up [expr {$x + $width + 0.48}] 0.48]
        incr fixed
    }
}

puts "window cutter: $fixed registers fixed"

# ENGINE_FLIGHT_ANCHOR=1 (a trial, off by default): each engine's flight registers (permit,
# row start and the launch addresses to the four banks) are fixed before global placement
# in the band above its own lane's centre, as the specification's cutter floorplan puts the
# engine above its lane's link, so that the placer pulls the engine's send logic to them.
# Moved there after global placement instead (trial w), they left that logic by the
# arbiters and the placement repair read -2.91 ns. Fixed here (trial wf) the placement
# repair read -0.05 ns (run v -0.52 ns), but the first global route overflowed by 160
# (Metal5 120, Metal3 38) at -1.80 ns (run v: no overflow, -0.49 ns), the flights of 44
# bits an engine now crossing the band from four points; the trial was stopped in the
# repair after that route.
if {[info exists ::env(ENGINE_FLIGHT_ANCHOR)] && $::env(ENGINE_FLIGHT_ANCHOR)} {
    set flight_fixed 0
    set band_bottom 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "lane"} {
            set band_bottom [expr {max($band_bottom, [microns [[$inst getBBox] yMax]])}]
        }
    }
    for {set e 0} {$e < 4} {incr e} {
        set lane [$block findInst u_lane$e]
        if {$lane eq "NULL"} {
            error "engine flight anchor: no u_lane$e"
        }
        set lane_box [$lane getBBox]
        set centre_x [expr {([microns [$lane_box xMin]] + [microns [$lane_box xMax]]) / 2}]
        set prefix "u_window_cutter/engine\\\[$e\\\]."
        set flights {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[string range $name 0 [expr {[string length $prefix] - 1}]] ne $prefix} {
                continue
            }
            set rest [string range $name [string length $prefix] end]
            if {[regexp {^(launch|permit|row_start)} $rest] && [regexp {_DFF[A-Z0-9_]*_$} $rest]} {
                lappend flights $inst
            }
        }
        if {![llength $flights]} {
            error "engine flight anchor: engine $e has no flight registers"
        }
        set width [microns [[[lindex $flights 0] getMaster] getWidth]]
        set pitch [snap_up [expr {1.5 * $width}] 0.48]
        set per_row 12
        set x0 [snap_down [expr {$centre_x - $per_row * $pitch / 2}] 0.48]
        set rows [rows_over $x0 [expr {$x0 + $per_row * $pitch}]]
        set band_rows {}
        foreach item $rows {
            if {[lindex $item 0] >= $band_bottom + $halo} {
                lappend band_rows $item
            }
        }
        set i 0
        foreach inst $flights {
            lassign [lindex $band_rows [expr {2 * ($i / $per_row)}]] y row
            fix_at $inst $row [expr {$x0 + ($i % $per_row) * $pitch}] $y
            incr i
            incr flight_fixed
        }
        puts [format "engine flight anchor: engine %d, %d registers above lane %d at x %.1f um" $e [llength $flights] $e $centre_x]
    }
}
