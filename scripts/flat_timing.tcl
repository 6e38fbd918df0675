# sta -no_splash -exit scripts/flat_timing.tcl
# Each mode and corner is timed in a session of its own; MODE and CORNER set run just that one.
# optional: TOP_NETLIST, LANE_NETLIST; PARASITICS=none for a trial without parasitics, which never passes
set top_results build/profiler/results/ihp-sg13g2/profiler/base
set lane_results build/lane/results/ihp-sg13g2/lane/base
set top_netlist [expr {[info exists ::env(TOP_NETLIST)] ? $::env(TOP_NETLIST) : "$top_results/6_final.v"}]
set lane_netlist [expr {[info exists ::env(LANE_NETLIST)] ? $::env(LANE_NETLIST) : "$lane_results/6_final.v"}]
set trial [expr {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "none"}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set banks {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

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

# parasitics of a level at a corner: sign-off's extraction, else the flow's own
proc parasitics {level stem} {
    foreach file [list build/signoff/$level/parasitics/$stem.spef \
            build/$level/results/ihp-sg13g2/$level/base/6_final.spef] {
        if {[file exists $file]} {
            return $file
        }
    }
    return ""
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
            set status [catch {exec sta -no_splash -threads 4 -exit [file normalize [info script]] 2>@1} report]
            foreach line [split $report "\n"] {
                if {[regexp {^(PASS|FAIL|INFO|flat_timing) } $line]} {
                    puts $line
                }
            }
            if {![regexp -line {^flat_timing (\S+) (\S+): (PASS|FAIL|TRIAL)} $report -> - - verdict]} {
                puts $report
                stop "the $mode $corner session gave no verdict"
            }
            lassign {- - - -} setup_wns setup_tns hold_wns hold_tns
            regexp -line {^\S+ +\S+ \S+ setup +wns +(\S+) ns +tns +(\S+) ns} $report -> setup_wns setup_tns
            regexp -line {^\S+ +\S+ \S+ hold +wns +(\S+) ns +tns +(\S+) ns} $report -> hold_wns hold_tns
            lappend rows [list $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $verdict]
            if {$verdict ne "PASS" || $status} {
                incr misses
            }
        }
    }
    puts "mode   corner  setup WNS  setup TNS   hold WNS   hold TNS  verdict"
    foreach row $rows {
        puts [format "%-6s %-6s %10s %10s %10s %10s  %s" {*}$row]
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

# one corner's views, the two netlists linked flat
read_liberty $platform/lib/sg13g2_stdcell_[dict get $views cells].lib
foreach bank $banks {
    read_liberty $sram/${bank}_[dict get $views banks].lib
}
read_verilog $top_netlist
read_verilog $lane_netlist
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

# parasitics after the constraints, so that the boundary loads do not go stale
set misses 0
if {$trial} {
    puts "INFO $mode $corner parasitics: none, a trial of the script"
} else {
    set top_spef [parasitics profiler [dict get $views parasitics]]
    set lane_spef [parasitics lane [dict get $views parasitics]]
    if {$top_spef eq "" || $lane_spef eq ""} {
        stop "no parasitics of both levels for $corner"
    }
    read_spef $top_spef
    foreach lane $lanes {
        read_spef -path $lane $lane_spef
    }
    puts "INFO $mode $corner parasitics: $top_spef, $lane_spef under each lane"

    # A driver without parasitics counts only if its net has loads, because nets
    # such as the banks' unused outputs carry no wire. A partly annotated driver is
    # a net that the two files do not join across a lane's boundary.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers.\n(.*)$} \
            $annotation -> unannotated unannotated_list partial partial_list]} {
        stop "cannot read the parasitic annotation"
    }
    if {$unannotated > 2000} {
        stop "$unannotated drivers have no parasitics, so the files do not match the netlists"
    }
    set loaded {}
    foreach name [split [string trim $unannotated_list] "\n"] {
        set pin [sta::find_pin [string trim $name]]
        if {$pin eq "NULL" || $pin eq ""} {
            stop "cannot find the unannotated driver $name"
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend loaded [string trim $name]
        }
    }
    set partial_drivers [regexp -all -line -inline {^ \S.*$} $partial_list]
    foreach {count names what} [list [llength $loaded] $loaded "loaded drivers without parasitics" \
            $partial $partial_drivers "drivers with parasitics to only some loads"] {
        set verdict [expr {$count ? "FAIL" : "PASS"}]
        if {$count} {
            incr misses
        }
        puts [format "%-4s %s %s %-22s %8d     limit 0  %s" $verdict $mode $corner annotation $count \
            "$what[expr {$count ? ", such as [string trim [lindex $names 0]]" : ""}]"]
    }
}

proc judge {name slack {detail ""}} {
    set verdict [expr {$slack >= 0.0 ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr ::misses
    }
    puts [format "%-4s %s %s %-22s %8.3f ns  limit 0  %s" $verdict $::mode $::corner $name $slack $detail]
}

# whole design
set setup_wns [ns [sta::worst_slack_cmd max]]
set setup_tns [ns [sta::total_negative_slack_cmd max]]
set hold_wns [ns [sta::worst_slack_cmd min]]
set hold_tns [ns [sta::total_negative_slack_cmd min]]
foreach {check wns tns} [list setup $setup_wns $setup_tns hold $hold_wns $hold_tns] {
    set verdict [expr {$wns >= 0.0 ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr misses
    }
    puts [format "%-4s %s %s %-5s wns %8.3f ns  tns %9.3f ns  limit 0" $verdict $mode $corner $check $wns $tns]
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

if {$trial} {
    puts "flat_timing $mode $corner: TRIAL, no parasitics"
    exit 3
}
if {$misses} {
    puts "flat_timing $mode $corner: FAIL, $misses items with negative slack"
    exit 1
}
puts "flat_timing $mode $corner: PASS"
