# set_wire_type NET TYPE: encodes a net's routed wire again with every path of the given
# type (FIXED or ROUTED), shape for shape. The detailed router keeps a wire whose paths
# are FIXED when it writes its result back, and destroys every other; the net's own wire
# type does not count there.
proc set_wire_type {net type} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    # the wire as a list of operations, in the decoder's order, so that the junction
    # numbers (positions in the wire) stay the same in the new one
    set ops {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {1} {
        set op [$decoder next]
        switch -- $op {
            0 { lappend ops [list path [$decoder getLayer]] }
            1 { lappend ops [list junction [$decoder getJunctionValue]] }
            4 { lappend ops [list point {*}[$decoder getPoint]] }
            5 { lappend ops [list point {*}[$decoder getPoint_ext]] }
            6 { lappend ops [list via [$decoder getVia]] }
            7 { lappend ops [list techvia [$decoder getTechVia]] }
            8 {
                # the decoder's getRect takes output arguments, which Tcl cannot give;
                # a patch's four offsets are the wire's data from the operation on
                set at [$decoder getJunctionId]
                lappend ops [list rect [$wire getData $at] [$wire getData [expr {$at + 1}]] \
                    [$wire getData [expr {$at + 2}]] [$wire getData [expr {$at + 3}]]]
            }
            9 { lappend ops [list iterm [$decoder getITerm]] }
            10 { lappend ops [list bterm [$decoder getBTerm]] }
            11 { lappend ops [list rule [$decoder getRule]] }
            12 { break }
            default {
                error "set_wire_type: [$net getName]: wire operation $op is not handled"
            }
        }
    }
    if {![llength $ops]} {
        return 0
    }
    odb::dbWire_destroy $wire
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set count [llength $ops]
    for {set i 0} {$i < $count} {incr i} {
        set op [lindex $ops $i]
        set next [lindex $ops [expr {$i + 1}] 0]
        switch -- [lindex $op 0] {
            path - junction {
                # a path's rule follows it in the wire and goes with it into the encoder
                if {$next eq "rule"} {
                    incr i
                    $encoder newPath [lindex $op 1] $type [lindex $ops $i 1]
                } else {
                    $encoder newPath [lindex $op 1] $type
                }
            }
            point { $encoder addPoint {*}[lrange $op 1 end] }
            via { $encoder addVia [lindex $op 1] }
            techvia { $encoder addTechVia [lindex $op 1] }
            rect { $encoder addRect {*}[lrange $op 1 end] }
            iterm { $encoder addITerm [lindex $op 1] }
            bterm { $encoder addBTerm [lindex $op 1] }
            rule { error "set_wire_type: [$net getName]: a rule without its path" }
        }
    }
    $encoder end
    return $count
}
