# flow/write_views.tcl on sign-off's export of a level and sign-off's extraction at the
# session's corner: the lane's views of the Makefile's rule for build/lane/views and the
# top's of make handoff. That SPEF names the flat instances with its own divider (|), as
# sign-off reads it, so read_spef reads with that divider and everything else keeps /.
rename read_spef handoff_read_spef
proc read_spef {args} {
    set spef [lindex $args end]
    set channel [open $spef]
    set divider /
    while {[gets $channel line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
            break
        }
    }
    close $channel
    sta::set_path_divider $divider
    set code [catch {uplevel 1 [list handoff_read_spef {*}$args]} result]
    sta::set_path_divider /
    return -code $code $result
}
source $::env(FLOW_DIR)/write_views.tcl
