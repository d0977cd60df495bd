# Setup timing of one stage under one parasitics model, with the endpoints listed in
# CORR_ENDPOINTS
foreach library $::env(CHECK_LIBS) {
    read_liberty $library
}
read_db $::env(CORR_ODB)
if {$::env(CORR_CLOCK) eq "propagated"} {
    set ::clock_tree_built 1
}
read_sdc $::env(CORR_SDC)
source $::env(CORR_RC)
if {$::env(CORR_CLOCK) eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# Parasitics
switch -- $::env(CORR_PARASITICS) {
    placement {
        estimate_parasitics -placement
    }
    global_route {
        # The guides are not kept in the database, and read_guides gives no
        # parasitics (GRT-0008), so the stage's global route is run again.
        source $::env(PRE_GLOBAL_ROUTE_TCL)
        global_route -allow_congestion
        estimate_parasitics -global_routing
    }
    default {
        set spef $::env(CORR_PARASITICS)
        sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
        read_spef $spef
    }
}

report_worst_slack -max -digits 3
report_tns -digits 3

# Slack and its parts, in ns, one line a path
# clock: capture clock at the check, less the launch clock latency
# data: launch clock pin to endpoint
# The path's first point is the register's output, and source_clk_latency leaves out
# the propagated network, so the launch latency is read at the register's clock pin.
# That query releases the path ends, so their figures are copied out first.
proc path_figures {path_end} {
    set first [lindex [get_property $path_end points] 0]
    set pin [get_property $first pin]
    set clock_pin ""
    set clock [get_property $path_end startpoint_clock]
    if {$clock ne "NULL" && ![$pin is_top_level_port]} {
        set instance [get_full_name [$pin instance]]
        foreach name {CLK A_CLK} {
            if {[sta::find_pin $instance/$name] ne "NULL"} {
                set clock_pin $instance/$name
                break
            }
        }
    }
    return [list [get_full_name [$path_end pin]] [$path_end slack] [$path_end data_arrival_time] \
                [$path_end data_required_time] [$path_end margin] $clock_pin [expr {[get_property $first arrival] * 1e-9}] \
                [expr {$clock eq "NULL" ? "" : [get_name $clock]}]]
}

# Latest rising arrival of one propagated clock at a clock pin
# The pin's own arrival property takes the latest over every clock. Ideal clocks reach
# every register at the edge (the SDC sets no latency), while the graph still carries
# the network's delays, so they count as 0.
proc clock_arrival {pin_name clock_name} {
    if {$::env(CORR_CLOCK) eq "ideal"} {
        return 0.0
    }
    set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
    set latest ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> clock] && $clock eq $clock_name} {
            if {$latest eq "" || [$path arrival] > $latest} {
                set latest [$path arrival]
            }
        }
    }
    $paths finish
    return $latest
}

proc path_line {figures} {
    lassign $figures endpoint slack arrival required setup clock_pin first_arrival clock_name
    set launch $first_arrival
    if {$clock_pin ne ""} {
        set launch [clock_arrival $clock_pin $clock_name]
    }
    return [format "%s\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f" $endpoint [expr {$slack * 1e9}] [expr {$launch * 1e9}] \
        [expr {($required + $setup - $launch) * 1e9}] [expr {($arrival - $launch) * 1e9}] [expr {$setup * 1e9}]]
}

set header "endpoint\tslack\tlaunch_latency\tclock\tdata\tsetup"
set worst [lmap path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -sort_by_slack] {
    path_figures $path_end
}]
set out [open $::env(CORR_OUT).worst.tsv w]
puts $out $header
foreach figures $worst {
    puts $out [path_line $figures]
}
close $out

set out [open $::env(CORR_OUT).summary w]
puts $out "wns\t[format %.4f [expr {[sta::worst_slack_cmd max] * 1e9}]]"
puts $out "tns\t[format %.4f [expr {[sta::total_negative_slack_cmd max] * 1e9}]]"
close $out

if {[info exists ::env(CORR_ENDPOINTS)] && $::env(CORR_ENDPOINTS) ne ""} {
    set in [open $::env(CORR_ENDPOINTS)]
    set names [split [string trim [read $in]] "\n"]
    close $in
    set out [open $::env(CORR_OUT).endpoints.tsv w]
    puts $out $header
    foreach name $names {
        # Exact names: brackets in a pattern would be read as bus indices.
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            set pin [get_ports -quiet $name]
        }
        if {$pin eq "NULL" || $pin eq ""} {
            puts $out "$name\tmissing"
            continue
        }
        set path_end [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1] 0]
        if {$path_end eq ""} {
            puts $out "$name\tunconstrained"
        } else {
            puts $out [path_line [path_figures $path_end]]
        }
    }
    close $out
}
