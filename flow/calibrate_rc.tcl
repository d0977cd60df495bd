# Net lists and estimated wire capacitance for flow/calibrate_rc.py
foreach library $::env(CHECK_LIBS) {
    read_liberty $library
}
read_db $::env(CAL_ODB)
set ::clock_tree_built 1
read_sdc $::env(CAL_SDC)
set_propagated_clock [all_clocks]

# Clock nets from a clock pin up to the port
# Buffers and inverters pass on their input A, clock gates their CLK pin.
proc clock_nets_above {iterm} {
    set nets {}
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL" || $net in $nets} {
            break
        }
        lappend nets $net
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            break
        }
    }
    return $nets
}

# The database escapes brackets in names and the timer does not, so every name is
# written without the escapes.
proc plain_name {name} {
    return [string map {\\ ""} $name]
}

switch -- $::env(CAL_STEP) {
    paths {
        # Nets of the worst setup paths under the extraction, and the clock nets above
        # their launch and capture flops
        set spef $::env(CAL_SPEF)
        sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
        read_spef $spef
        report_worst_slack -max -digits 3

        set kinds [dict create]
        set flops [dict create]
        set ends [open $::env(CAL_OUT).paths.tsv w]
        puts $ends "endpoint\tslack"
        # The count applies to each path group, so the ends are cut to the worst overall.
        set path_ends [find_timing_paths -path_delay max -group_path_count $::env(CAL_PATHS) \
                           -endpoint_path_count 1 -sort_by_slack]
        set ranked [lsort -real -index 0 [lmap path_end $path_ends {list [$path_end slack] $path_end}]]
        foreach pair [lrange $ranked 0 $::env(CAL_PATHS)-1] {
            set path_end [lindex $pair 1]
            puts $ends "[get_full_name [$path_end pin]]\t[format %.4f [expr {[$path_end slack] * 1e9}]]"
            set points [get_property $path_end points]
            foreach point $points {
                set net [[get_property $point pin] net]
                if {$net ne "NULL"} {
                    dict set kinds [plain_name [get_full_name $net]] signal
                }
            }
            foreach pin [list [get_property [lindex $points 0] pin] [get_property [lindex $points end] pin]] {
                if {![$pin is_top_level_port]} {
                    set inst [sta::sta_to_db_inst [$pin instance]]
                    dict set flops [$inst getName] $inst
                }
            }
        }
        close $ends

        # The launch point is a clock pin, so its net is a clock net.
        foreach inst [dict values $flops] {
            foreach pin_name {CLK A_CLK} {
                set iterm [$inst findITerm $pin_name]
                if {$iterm ne "NULL"} {
                    foreach net [clock_nets_above $iterm] {
                        dict set kinds [plain_name [$net getName]] clock
                    }
                }
            }
        }
        set out [open $::env(CAL_OUT).nets.tsv w]
        puts $out "net\tkind"
        dict for {name kind} $kinds {
            puts $out "$name\t$kind"
        }
        close $out
    }
    estimate {
        # Wire capacitance of the same nets as estimated from placement
        source $::env(CAL_RC)
        estimate_parasitics -placement
        set scene [sta::cmd_scene]
        set in [open $::env(CAL_NETS)]
        gets $in
        set out [open $::env(CAL_OUT) w]
        puts $out "net\twire_cap_ff\tpin_cap_ff"
        while {[gets $in line] >= 0} {
            set name [lindex [split $line "\t"] 0]
            set net [sta::find_net $name]
            if {$net eq "NULL" || $net eq ""} {
                error "Net $name is not in [file tail $::env(CAL_ODB)]."
            }
            puts $out [format "%s\t%.5f\t%.5f" $name [expr {[$net wire_capacitance $scene max] * 1e15}] \
                           [expr {[$net pin_capacitance $scene max] * 1e15}]]
        }
        close $in
        close $out
    }
    default {
        error "CAL_STEP must be paths or estimate, not $::env(CAL_STEP)."
    }
}
