# The stacks from each TopMetal1 strap down to the Metal1 rails take two of the nine
# Metal3 and Metal5 tracks of a row along the strap, and the band's east-west nets
# overflowed global routing by 120 in those columns (Metal5 92, Metal3 28). A column keeps
# one stack in four of its net's rails, staggered from column to column, so each long
# rail meets a stack at every fourth strap of its net (302.4 um). One in two still left
# 72 on Metal5. Rails under eight strap pitches (channels, spine, between banks) keep
# every stack.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set strap_pitch [expr {round(75.6 * $dbu)}]
set keep_one_in 4
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_y [[$block getCoreArea] yMin]

# the flow sources this inside a procedure, so the list that in_macro reads is global
set ::macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend ::macro_boxes [$inst getBBox]
    }
}
proc in_macro {x y} {
    foreach box $::macro_boxes {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            return 1
        }
    }
    return 0
}

set removed 0
set kept 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set strap_x {}
    set stack {}
    set long_rails {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                if {[regexp {^via[1-5]_[2-6]_} [$via getName]]} {
                    lappend stack $box
                }
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer eq "Metal1" && [$box xMax] - [$box xMin] > 8 * $strap_pitch} {
                lappend long_rails $box
            } elseif {$layer eq "TopMetal1"} {
                lappend strap_x [expr {([$box xMin] + [$box xMax]) / 2}]
            } elseif {$layer eq "Metal5" && [$box xMax] - [$box xMin] < 2 * $dbu} {
                lappend stack $box
            }
        }
    }
    set strap_x [lsort -integer -unique $strap_x]
    set offset [lindex $strap_x 0]
    foreach box $stack {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set column [expr {round(double($x - $offset) / $strap_pitch)}]
        set boundary [expr {round(double($y - $core_y) / $row_height)}]
        if {abs($x - $offset - $column * $strap_pitch) > $dbu
            || abs($y - $core_y - $boundary * $row_height) > $dbu || [in_macro $x $y]} {
            continue
        }
        set on_long_rail 0
        foreach rail $long_rails {
            if {$y >= [$rail yMin] && $y <= [$rail yMax] && $x >= [$rail xMin] && $x <= [$rail xMax]} {
                set on_long_rail 1
                break
            }
        }
        if {!$on_long_rail} {
            continue
        }
        if {($column + $boundary / 2) % $keep_one_in} {
            odb::dbSBox_destroy $box
            incr removed
        } else {
            incr kept
        }
    }
}
puts "supply stack shapes: $removed removed, $kept kept"
