# modes: func and shift for sign-off, flow (test controls free) for implementation
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set shift [expr {$mode eq "shift"}]

# core_clk
set core_period [expr {$shift ? 40.0 : 8.474}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# sensor_clk
set sensor_period [expr {$shift ? 40.0 : 10.0}]
create_clock -name sensor_clk -period $sensor_period [get_ports sensor_clk]
set_clock_uncertainty -setup 0.3 [get_clocks sensor_clk]
set_clock_uncertainty -hold 0.05 [get_clocks sensor_clk]

# ctrl_clk
# The clock unit outside the block divides core_clk by two and delivers both
# clocks at the boundary with the rising edges of ctrl_clk on every other rising
# edge of core_clk. There is no divider inside the block to derive a generated
# clock from, so ctrl_clk is a plain clock on its port with that waveform, and
# core and ctrl paths are timed together from the ports.
set ctrl_period [expr {$shift ? 40.0 : 2 * $core_period}]
create_clock -name ctrl_clk -period $ctrl_period -waveform [list 0 [expr {$ctrl_period / 2}]] [get_ports ctrl_clk]
set_clock_uncertainty -setup 0.5 [get_clocks ctrl_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ctrl_clk]

# end-of-life derates and transition limits
if {![file exists build/tech/end_of_life.sdc]} {
    error "build/tech/end_of_life.sdc is missing: run make tech"
}
source build/tech/end_of_life.sdc

# test controls
if {$mode eq "func"} {
    # functional mode holds test_mode and scan_en low
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
} elseif {$shift} {
    # shift mode holds test_mode and scan_en high
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
} else {
    # The flow's own mode leaves the test controls free so that shift paths get hold
    # repair. They are constant in functional mode and change only in shift, at 40 ns,
    # so their setup paths are bounded by four core cycles and hold stays on the launch
    # edge. A bound from the ports, unlike a multicycle path, also outranks the
    # crossing bounds below, which would otherwise give them 8.4 ns into sensor_clk.
    set_max_delay [expr {4 * $core_period}] -from [get_ports {test_mode scan_en}]
}

# boundary cells
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set sensor_outside [at_mean_arrival sensor_clk]
set ctrl_outside [at_mean_arrival ctrl_clk]

proc port_budget {outside budget inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $budget [get_ports $inputs]
        set_input_delay {*}$outside -min 0.0 [get_ports $inputs]
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $budget [get_ports $outputs]
        set_output_delay {*}$outside -min 0.0 [get_ports $outputs]
    }
}

# height map
port_budget $sensor_outside 4.5 {s_tile_tdata* s_tile_tuser* s_tile_tvalid s_tile_tlast} s_tile_tready

# descriptors and results
port_budget $core_outside 3.4 {s_lead_tdata* s_lead_tvalid s_lead_tlast m_result_tready} \
    {s_lead_tready m_result_tdata* m_result_tvalid m_result_tlast}

# registers, with the shift budget of every other interface in shift mode
port_budget $ctrl_outside [expr {$shift ? 3.4 : 8.5}] \
    {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready} \
    {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}

# test ports: chains 0 to 9 on core_clk, 10 on sensor_clk, 11 on ctrl_clk; outside shift, 40% of the period
set core_scan_in {}
set core_scan_out {}
foreach bit {0 1 2 3 4 5 6 7 8 9} {
    lappend core_scan_in "scan_in\[$bit\]"
    lappend core_scan_out "scan_out\[$bit\]"
}
port_budget $core_outside [expr {$shift ? 10.0 : 0.4 * $core_period}] [concat $core_scan_in scan_en test_mode] $core_scan_out
port_budget $sensor_outside [expr {$shift ? 10.0 : 0.4 * $sensor_period}] {scan_in[10]} {scan_out[10]}
port_budget $ctrl_outside [expr {$shift ? 10.0 : 0.4 * $ctrl_period}] {scan_in[11]} {scan_out[11]}

# resets
# Each reset is asserted asynchronously and released through the reset
# synchronizer of its own domain, so its paths are bounded rather than budgeted.
# core_rst_n also clears s_tile_tready through a synchronizer of its own on
# sensor_clk (u_tile_input/u_core_reset), whose clear pins are ends of the same
# bound. Removal is not checked from the ports because in functional mode they
# clear only synchronizer stages, which leave reset on their own clock.
set_max_delay 8.4 -ignore_clock_latency -from [get_ports {core_rst_n sensor_rst_n ctrl_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n sensor_rst_n ctrl_rst_n}]
# With test_mode high the reset bypass joins ctrl_rst_n to the register interface's
# ready and valid outputs without a register. Functional mode cuts the bypass by case
# analysis, and shift mode times it within the reset bound against the shift budget
# of the register interface. The flow's own mode would hold it against the functional
# budget, which leaves no room under the bound, so the path is false there alone.
if {$mode eq "flow"} {
    set_false_path -from [get_ports ctrl_rst_n] -to [get_ports {s_axil_*}]
}
# Each lane synchronizes core_rst_n itself and its model has no check on the pin,
# so the pins are endpoints of the same bound.
set_max_delay 8.4 -ignore_clock_latency -to [get_pins u_lane*/core_rst_n]

# sensor and core crossings
# The tile FIFO passes Gray pointers and held words between the two asynchronous
# clocks through synchronizers, so the paths are bounded to a little under the
# shorter period and hold is not checked.
set_max_delay 8.4 -ignore_clock_latency -from [get_clocks sensor_clk] -to [get_clocks core_clk]
set_max_delay 8.4 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks sensor_clk]
set_false_path -hold -from [get_clocks sensor_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks sensor_clk]
