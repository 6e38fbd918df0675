# a hardened block's constraints for its timing views
# The model would count a driving cell's delay into every arc and hide hold at the
# top, so the block's own constraints are read with set_driving_cell left out.
rename set_driving_cell block_set_driving_cell
proc set_driving_cell {args} {}
source constraints/$::env(DESIGN_NAME).sdc
rename set_driving_cell {}
rename block_set_driving_cell set_driving_cell

# The model's arcs are tables of the output load alone, taken at one transition on the
# clock port, which is 0 unless set: the lane's slow view then gave res_data[11]
# 0.06 ns less than the lane reads at the 0.106 ns that the top's tree gives lane0's
# clock pin (compared on the lane of release 1.0 with sign-off's extraction, outside the
# repository). The lane's views take the largest transition that the top's tree gives
# any lane's clock pin at each corner on release 1.0's top (run R1: 0.174, 0.103 and
# 0.073 ns at slow, typical and fast), rounded up, so that paths out of the lanes read
# no shorter than flat; doc/integration.rst states them as the bound on the chip's tree.
if {$::env(DESIGN_NAME) eq "lane"} {
    set view_corner [expr {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] == 1 ? $::env(CORNERS) : "slow"}]
    set_input_transition [dict get {slow 0.18 typ 0.11 fast 0.08} $view_corner] [get_ports core_clk]
}
