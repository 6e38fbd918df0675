# sta -no_splash -exit scripts/flat_timing.tcl
# Each mode and corner is timed in a session of its own; MODE and CORNER set run just that one.
# optional: TOP_NETLIST, LANE_NETLIST; PARASITICS=none for a trial without parasitics, which never passes;
# STA_THREADS for each session (4 unless set); TOP_SIGNOFF and LANE_SIGNOFF, the sign-off runs'
# folders that hold each level's extraction and layout netlist (build/signoff/profiler and
# build/signoff/lane unless set); CASE=tests/cases/flat_timing_*.tcl, a bad input that
# leaves parasitics out, on which the check must fail
set top_results build/profiler/results/ihp-sg13g2/profiler/base
set lane_results build/lane/results/ihp-sg13g2/lane/base
set top_netlist [expr {[info exists ::env(TOP_NETLIST)] ? $::env(TOP_NETLIST) : "$top_results/6_final.v"}]
set signoff_dirs [dict create profiler [expr {[info exists ::env(TOP_SIGNOFF)] ? $::env(TOP_SIGNOFF) : "build/signoff/profiler"}] \
    lane [expr {[info exists ::env(LANE_SIGNOFF)] ? $::env(LANE_SIGNOFF) : "build/signoff/lane"}]]
set lane_netlist [expr {[info exists ::env(LANE_NETLIST)] ? $::env(LANE_NETLIST) : "$lane_results/6_final.v"}]
set trial [expr {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "none"}]
set threads [expr {[info exists ::env(STA_THREADS)] ? $::env(STA_THREADS) : 4}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set banks {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
# the kit's antenna diode, which the flow's final netlist leaves out as physical only
set antenna_cells {sg13g2_antennanp}

# kit views and sign-off parasitics of each corner; the SRAMs' fast view is at -55 C
set corners {
    slow {cells slow_1p08V_125C banks slow_1p08V_125C parasitics slow_1p08V_125C}
    fast {cells fast_1p32V_m40C banks fast_1p32V_m55C parasitics fast_1p32V_m40C}
}
set modes {func shift}

proc stop {message} {
    puts "flat_timing: FAIL, cannot run: $message"
    exit 2
}

proc ns {seconds} {
    return [format %.3f [expr {$seconds * 1e9}]]
}

proc slurp {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

# The netlist that sign-off extracted a level from: its export of the layout, which is
# the flow's final netlist with the antenna diodes that the flow's netlist leaves out.
# The diodes' pins are nodes of the extracted nets, often inside a net's tree, so with
# the flow's netlist their resistors are dropped and the tree is cut from some loads.
# The export must be the given netlist and diodes only, else the parasitics are of
# another layout.
proc signed_netlist {level netlist} {
    set layout [dict get $::signoff_dirs $level]/layout/final.v
    if {![file exists $layout]} {
        stop "no netlist $layout of sign-off's layout of $level"
    }
    set diode_pattern "^ (?:[join $::antenna_cells |]) \[^\n\]*\n"
    set text [slurp $layout]
    set diodes [regsub -all -line $diode_pattern $text "" bare]
    set given [slurp $netlist]
    if {$given eq $text} {
        set diodes 0
    } elseif {$bare ne $given} {
        stop "$layout differs from $netlist in more than antenna cells, so sign-off's parasitics of $level are of another layout"
    }
    return [list $layout $diodes]
}

# leaf loads of a pin's flat net, across the hierarchy, with the top's output ports
proc load_count {pin} {
    set count 0
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
        set other [$iterator next]
        if {[$other is_load] && ![$other is_hierarchical]} {
            incr count
        }
    }
    $iterator finish
    return $count
}

foreach file [list $top_netlist $lane_netlist] {
    if {![file exists $file]} {
        stop "no netlist $file"
    }
}

# one session for each mode and corner, then the summary
if {![info exists ::env(MODE)] || ![info exists ::env(CORNER)]} {
    set misses 0
    set rows {}
    foreach mode $modes {
        foreach corner [dict keys $corners] {
            set ::env(MODE) $mode
            set ::env(CORNER) $corner
            set status [catch {exec sta -no_splash -threads $threads -exit [file normalize [info script]] 2>@1} report]
            foreach line [split $report "\n"] {
                if {[regexp {^(PASS|FAIL|INFO|flat_timing) } $line]} {
                    puts $line
                }
            }
            if {![regexp -line {^flat_timing (\S+) (\S+): (PASS|FAIL|TRIAL)} $report -> - - verdict]} {
                puts $report
                stop "the $mode $corner session gave no verdict"
            }
            lassign {- - - - - -} setup_wns setup_tns setup_ends hold_wns hold_tns hold_ends
            regexp -line {^\S+ +\S+ \S+ setup +wns +(\S+) ns +tns +(\S+) ns +ends +(\d+)} $report -> setup_wns setup_tns setup_ends
            regexp -line {^\S+ +\S+ \S+ hold +wns +(\S+) ns +tns +(\S+) ns +ends +(\d+)} $report -> hold_wns hold_tns hold_ends
            lappend rows [list $mode $corner $setup_wns $setup_tns $setup_ends $hold_wns $hold_tns $hold_ends $verdict]
            if {$verdict ne "PASS" || $status} {
                incr misses
            }
        }
    }
    puts "mode   corner  setup WNS  setup TNS  ends   hold WNS   hold TNS  ends  verdict"
    foreach row $rows {
        puts [format "%-6s %-6s %10s %10s %5s %10s %10s %5s  %s" {*}$row]
    }
    if {$trial} {
        puts "flat_timing: TRIAL without parasitics, not judged"
        exit 3
    }
    if {$misses} {
        puts "flat_timing: FAIL in $misses of [llength $rows] modes and corners"
        exit 1
    }
    puts "flat_timing: PASS in every mode and corner"
    exit 0
}

set mode $::env(MODE)
set corner $::env(CORNER)
if {$mode ni $modes || ![dict exists $corners $corner]} {
    stop "MODE $mode or CORNER $corner is not known"
}
set views [dict get $corners $corner]

# sign-off's parasitics of both levels at this corner, and the netlists that they were extracted from
if {$trial} {
    set netlists [list $top_netlist $lane_netlist]
} else {
    set top_spef [dict get $signoff_dirs profiler]/parasitics/[dict get $views parasitics].spef
    set lane_spef [dict get $signoff_dirs lane]/parasitics/[dict get $views parasitics].spef
    foreach file [list $top_spef $lane_spef] {
        if {![file exists $file]} {
            stop "no sign-off parasitics $file"
        }
    }
    lassign [signed_netlist profiler $top_netlist] top_layout top_diodes
    lassign [signed_netlist lane $lane_netlist] lane_layout lane_diodes
    set netlists [list $top_layout $lane_layout]
    puts "INFO $mode $corner netlists: $top_layout ($top_netlist and $top_diodes antenna cells),\
        $lane_layout ($lane_netlist and $lane_diodes antenna cells)"
}

# one corner's views, the two netlists linked flat
read_liberty $platform/lib/sg13g2_stdcell_[dict get $views cells].lib
foreach bank $banks {
    read_liberty $sram/${bank}_[dict get $views banks].lib
}
foreach netlist $netlists {
    read_verilog $netlist
}
link_design profiler
set lanes [lsort [lmap cell [get_cells -filter "ref_name==lane" *] {get_full_name $cell}]]
if {[llength $lanes] != 4} {
    stop "expected four lanes, found [llength $lanes]"
}

# the top's constraints, with the derates that they read, on the built trees
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc constraints/profiler.sdc
set_propagated_clock [all_clocks]

# a bad input names the lane copies whose parasitics it leaves out
set left_out {}
if {[info exists ::env(CASE)]} {
    source $::env(CASE)
    set left_out $::case_left_out
    puts "INFO $mode $corner bad input $::env(CASE): no parasitics read for [join $left_out {, }]"
}

# Parasitics after the constraints, so that the boundary loads do not go stale. The top
# first: a lane copy's file, read under its path, adds the inner part of each net through
# its ports to the network of the top's net, which must be there already.
set misses 0
if {$trial} {
    puts "INFO $mode $corner parasitics: none, a trial of the script"
} else {
    sta::redirect_string_begin
    set failed [catch {
        read_spef $top_spef
        foreach lane $lanes {
            if {$lane ni $left_out} {
                read_spef -path $lane $lane_spef
            }
        }
    } error]
    set spef_log [sta::redirect_string_end]
    if {$failed} {
        stop "cannot read the parasitics: $error"
    }
    set read_lanes [lmap lane $lanes {expr {$lane in $left_out ? [continue] : $lane}}]
    puts "INFO $mode $corner parasitics: $top_spef, $lane_spef under [join $read_lanes {, }]"

    # Every element of the files must be found in the netlists: a node that is not is
    # dropped with its capacitance and its resistors.
    set strays [regexp -all -line -inline {^Warning.*$} $spef_log]

    # A driver without parasitics counts only if its flat net has loads, because nets
    # such as the banks' unused outputs carry no wire. A driver annotated to only some
    # of its loads has a tree that does not reach them, such as a net across a lane's
    # boundary that only one file joins.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers.\n(.*)$} \
            $annotation -> unannotated unannotated_list partial partial_list]} {
        stop "cannot read the parasitic annotation"
    }
    set loaded {}
    set unloaded 0
    foreach name [regexp -all -line -inline {^ \S.*$} $unannotated_list] {
        set name [string trim $name]
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            stop "cannot find the unannotated driver $name"
        }
        if {[load_count $pin]} {
            lappend loaded $name
        } else {
            incr unloaded
        }
    }
    if {[llength $loaded] + $unloaded != $unannotated} {
        stop "read [expr {[llength $loaded] + $unloaded}] of $unannotated unannotated drivers"
    }
    set partial_drivers [lmap line [regexp -all -line -inline {^ \S.*$} $partial_list] {string trim $line}]
    set partial_loads [lmap line [regexp -all -line -inline {^  \S.*$} $partial_list] {string trim $line}]
    if {[llength $partial_drivers] != $partial} {
        stop "read [llength $partial_drivers] of $partial partially unannotated drivers"
    }
    foreach {count names what} [list \
            [llength $strays] $strays "elements of the parasitics not in the netlists" \
            [llength $loaded] $loaded "loaded drivers without parasitics" \
            $partial $partial_drivers "drivers with parasitics to only some loads" \
            [llength $partial_loads] $partial_loads "loads of those drivers without parasitics"] {
        set verdict [expr {$count ? "FAIL" : "PASS"}]
        if {$count} {
            incr misses
        }
        puts [format "%-4s %s %s %-22s %8d     limit 0  %s" $verdict $mode $corner annotation $count \
            "$what[expr {$count ? ", such as [lindex $names 0]" : ""}]"]
    }
    puts "INFO $mode $corner unannotated drivers without loads: $unloaded"

    # slack with a part of the wire missing is no result
    if {$misses} {
        puts "flat_timing $mode $corner: FAIL, parasitics incomplete in $misses counts, no slack reported"
        exit 1
    }
}

proc judge {name slack {detail ""}} {
    set verdict [expr {$slack >= 0.0 ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr ::misses
    }
    puts [format "%-4s %s %s %-22s %8.3f ns  limit 0  %s" $verdict $::mode $::corner $name $slack $detail]
}

# whole design: worst and total negative slack, and the endpoints that violate
foreach {check delay} {setup max hold min} {
    set wns [ns [sta::worst_slack_cmd $delay]]
    set tns [ns [sta::total_negative_slack_cmd $delay]]
    set ends [sta::endpoint_violation_count $delay]
    set verdict [expr {$wns >= 0.0 ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr misses
    }
    puts [format "%-4s %s %s %-5s wns %8.3f ns  tns %9.3f ns  ends %5d  limit 0" $verdict $mode $corner $check $wns $tns $ends]
}

# link slices: paths through each lane's boundary, its clock apart
foreach lane $lanes {
    foreach direction {input output} {
        set pins {}
        foreach pin [get_pins $lane/*] {
            if {[get_property $pin direction] eq $direction && [lindex [split [get_full_name $pin] /] end] ne "core_clk"} {
                lappend pins $pin
            }
        }
        foreach {check delay} {setup max hold min} {
            set worst {}
            foreach end [find_timing_paths -through $pins -path_delay $delay -group_path_count 1] {
                set slack [get_property $end slack]
                if {![llength $worst] || $slack < [lindex $worst 0]} {
                    set worst [list $slack "[get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"]
                }
            }
            if {![llength $worst]} {
                stop "no $check path through the ${direction}s of $lane"
            }
            judge "$check [expr {$direction eq "input" ? "into" : "out of"}] $lane" {*}$worst
        }
    }
}

# core_clk and ctrl_clk, which rise together, each way; ctrl_clk's root is padded with the
# spine's buffer type so that the balance holds at both corners
foreach {from to} {core_clk ctrl_clk ctrl_clk core_clk} {
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay -group_path_count 1]
        if {![llength $paths]} {
            stop "no $check path from $from to $to"
        }
        set path [lindex $paths 0]
        judge "$check $from to $to" [get_property $path slack] \
            "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
    }
}
foreach {clock pattern} {core_clk u_csr/* ctrl_clk *} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {[string match $pattern [get_full_name $pin]]} {
            set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
            incr count
        }
    }
    if {!$count} {
        stop "no $clock register matches $pattern"
    }
    puts [format "INFO %s %s %s mean clock arrival at %d registers (%s): %.3f ns" $mode $corner $clock $count $pattern [expr {$sum / $count}]]
}

if {$trial} {
    puts "flat_timing $mode $corner: TRIAL, no parasitics"
    exit 3
}
if {$misses} {
    puts "flat_timing $mode $corner: FAIL, $misses items with negative slack"
    exit 1
}
puts "flat_timing $mode $corner: PASS"
