# Stray clock sinks
# The tree builder splits the sinks of each H-tree level by count, so on the sparse tree
# of ungated flops a few flops end on a leaf far away, behind a long wire and a repair
# buffer (0.3 ns late, with over 300 ps of slew). We move each flop that arrives more
# than 0.1 ns after the median of its own clock gate or port, or outside a window
# round the clock's median, onto a net of the same root that passes within 200 um,
# has a free place and arrives close to that median, directly or behind up to three
# buffers of the flop's own. Buffers left without loads are removed.
proc input_term {inst} {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
            return $term
        }
    }
    return "NULL"
}

proc is_buffer {inst} {
    return [string match "sg13g2_buf_*" [[$inst getMaster] getName]]
}

proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![is_buffer $inst]} {
            return [$inst getName]
        }
        set net [[input_term $inst] getNet]
    }
    return ""
}

proc sink_count {net} {
    set count 0
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            incr count
        }
    }
    return $count
}

# A leaf takes eight sinks, the Liberty fanout limit, but one with a control register
# flop keeps a place free for the flop that the dominance-rule change adds.
proc has_free_place {net} {
    set limit 8
    foreach term [$net getITerms] {
        if {[regexp {^u_regs\.(ctrl_|frm_enable|frm_bypass)} [[$term getInst] getName]]} {
            set limit 7
        }
    }
    return [expr {[sink_count $net] < $limit}]
}

proc drives_only_flops {net} {
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && ([is_buffer [$term getInst]] || [[$term getMTerm] getName] ne "CLK")} {
            return 0
        }
    }
    return 1
}

# Net among points, each {net x y arrival}, that passes within reach of (x, y) with a free
# place, and a number of joining buffers up to most, whose arrival comes closest to
# target. The net skip is taken only behind a buffer. Returns {net error arrival
# buffers}, or {} where no net is in reach.
proc closest_clock_point {points x y reach target most skip} {
    set best {}
    foreach point $points {
        lassign $point net point_x point_y point_arrival
        if {abs($x - $point_x) + abs($y - $point_y) > $reach || ![has_free_place $net]} continue
        for {set buffers [expr {$net eq $skip}]} {$buffers <= $most} {incr buffers} {
            set error [expr {abs($point_arrival + $buffers * $::clock_join_delay - $target)}]
            if {$best eq {} || $error < [lindex $best 1] - 0.01} {
                set best [list $net $error $point_arrival $buffers]
            }
        }
    }
    return $best
}

# Moves a clock pin onto net, behind a chain of joining buffers of its own
proc join_clock_net {term net buffers} {
    if {[$term getNet] ne "NULL"} {
        $term disconnect
    }
    $term connect $net
    if {$buffers == 0} {
        return
    }
    # The estimator has to see the new connection before a buffer goes in (EST-0104).
    estimate_parasitics -placement
    lassign [$term getAvgXY] found x y
    set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
    for {set count 0} {$count < $buffers} {incr count} {
        insert_buffer -buffer_cell $::clock_join_buffer -load_pins $pin \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name clkbuf_join -net_name clknet_join
        [$term getNet] setSigType CLOCK
    }
}

proc move_stray_clock_sinks {late_margin window reach} {
    set block [ord::get_db_block]
    set flops [dict create]
    set points [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[string match "RM_IHPSG13*" [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set term [sta::sta_to_db_pin $pin]
        set driver [[$term getNet] getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} continue
        dict lappend flops [clock_root [$term getNet]] [list $term [get_property $pin arrival_max_rise]]
    }

    # Every pin of a buffered clock net is a place where a moved flop can join that net
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} continue
        set root [clock_root $net]
        foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            if {!$found} continue
            dict lappend points $root [list $net $x $y [get_property $pin arrival_max_rise]]
        }
    }

    # Flops outside the window round the clock's median aim for the nearest point inside it
    set all [lsort -real [concat {*}[lmap {root members} $flops {lmap member $members {lindex $member 1}}]]]
    set clock_median [lindex $all [expr {[llength $all] / 2}]]
    set low [expr {$clock_median - $window + $late_margin / 2}]
    set high [expr {$clock_median + $window - $late_margin / 2}]

    set moved 0
    set emptied {}
    dict for {root members} $flops {
        if {![dict exists $points $root]} continue
        set times [lsort -real [lmap member $members {lindex $member 1}]]
        set median [lindex $times [expr {[llength $times] / 2}]]
        foreach member $members {
            lassign $member term arrival
            if {$arrival > $median + $late_margin} {
                set target [expr {min($median, $high)}]
            } elseif {abs($arrival - $clock_median) > $window} {
                set target [expr {max($low, min($high, $median))}]
            } else {
                continue
            }
            lassign [$term getAvgXY] found x y
            set choice [closest_clock_point [dict get $points $root] $x $y $reach $target 3 [$term getNet]]
            if {$choice eq {} || [lindex $choice 1] > $late_margin / 2} continue
            lassign $choice best error best_arrival buffers
            set old [$term getNet]
            join_clock_net $term $best $buffers
            lappend emptied [$old getName]
            incr moved
            puts [format "moved %s (%.3f ns, aiming at %.3f ns) from %s to %s (%.3f ns nearby%s)" \
                [[$term getInst] getName] $arrival $target [$old getName] [$best getName] $best_arrival \
                [expr {$buffers ? ", own buffer" : ""}]]
        }
    }

    # Buffers left without loads
    set removed 0
    foreach name [lsort -unique $emptied] {
        set net [$block findNet $name]
        while {$net ne "NULL" && [sink_count $net] == 0} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
            set inst [$driver getInst]
            set upper [[input_term $inst] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            set net $upper
        }
    }
    puts "stray clock sinks: $moved moved, $removed buffers removed"
}

source [file join [file dirname [info script]] capture_flops.tcl]

# Macro clock pins
# Each SRAM's A_CLK, detached before the tree, joins the buffered net of the clock port
# whose pin within reach, with up to four buffers of its own, arrives closest to the
# median of the macro's capture flops.
proc capture_arrivals {macro} {
    set times {}
    foreach load [capture_pins [$macro getName]] {
        set clock_pin [get_pins -of_objects [get_cells -of_objects $load] -filter "is_clock"]
        lappend times [get_property $clock_pin arrival_max_rise]
    }
    return [lsort -real $times]
}

# Every pin of a buffered net of the ungated clk tree, as {net x y arrival}
proc clk_points {} {
    set points {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]] || [clock_root $net] ne "clk"} continue
        foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            if {$found} {
                lappend points [list $net $x $y [get_property $pin arrival_max_rise]]
            }
        }
    }
    return $points
}

proc attach_macro_clocks {reach} {
    set block [ord::get_db_block]
    set points [clk_points]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} continue
        set term [$inst findITerm A_CLK]
        if {[$term getNet] ne "NULL"} {
            utl::error FLW 833 "[$inst getName] A_CLK is already connected."
        }
        set times [capture_arrivals $inst]
        if {[llength $times] == 0} {
            utl::error FLW 834 "[$inst getName] has no capture flops."
        }
        set median [lindex $times [expr {[llength $times] / 2}]]
        lassign [$term getAvgXY] found x y
        set choice [closest_clock_point $points $x $y $reach $median 4 "NULL"]
        if {$choice eq {}} {
            utl::error FLW 835 "No clock net passes within reach of [$inst getName] A_CLK."
        }
        lassign $choice best error best_arrival buffers
        join_clock_net $term $best $buffers
        puts [format "%s A_CLK on %s (%.3f ns there, %d buffers, capture flops %.3f to %.3f ns)" \
            [$inst getName] [$best getName] $best_arrival $buffers [lindex $times 0] [lindex $times end]]
    }
}

# Spare flops
# The first spare flop of each cluster, detached before the tree, joins the buffered clk
# net whose pin within reach, behind up to four buffers of its own, arrives closest to the
# median of the clock's flops. The other shares its net where that has room, and is
# joined the same way where it has not.
proc join_spare_flop {points term reach median} {
    lassign [$term getAvgXY] found x y
    set choice [closest_clock_point $points $x $y $reach $median 4 "NULL"]
    if {$choice eq {}} {
        utl::error FLW 837 "No clock net passes within reach of [[$term getInst] getName]."
    }
    lassign $choice best error best_arrival buffers
    join_clock_net $term $best $buffers
    puts [format "%s on %s (%.3f ns there, %d buffers, clock median %.3f ns)" \
        [[$term getInst] getName] [$best getName] $best_arrival $buffers $median]
}

proc attach_spare_flops {reach} {
    set block [ord::get_db_block]
    set points [clk_points]
    set times {}
    foreach pin [all_registers -edge_triggered -clock_pins -clock clk] {
        if {[string match "RM_IHPSG13*" [get_property [get_cells -of_objects $pin] ref_name]]} continue
        lappend times [get_property $pin arrival_max_rise]
    }
    set times [lsort -real $times]
    set median [lindex $times [expr {[llength $times] / 2}]]
    set clusters [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^(spare_\d+)_flop_} [$inst getName] -> cluster]} {
            dict lappend clusters $cluster [$inst findITerm CLK]
        }
    }
    dict for {cluster terms} $clusters {
        set first [lindex $terms 0]
        join_spare_flop $points $first $reach $median
        foreach term [lrange $terms 1 end] {
            if {[has_free_place [$first getNet]]} {
                $term connect [$first getNet]
            } else {
                join_spare_flop $points $term $reach $median
            }
        }
    }
}

# Early gated branches
# The tree builder balances gated branches against each other coarsely: at the third
# pass's tree one gate's 328 flops came 0.3 ns before the clock's median and set the
# skew. A gate whose earliest flop comes more than window before the median gets a
# buffer ahead of its clock pin, one a round, while its latest stays inside the window.
proc delay_early_gates {window rounds} {
    set block [ord::get_db_block]
    for {set round 1} {$round <= $rounds} {incr round} {
        set groups [dict create]
        set all {}
        foreach pin [all_registers -edge_triggered -clock_pins -clock clk] {
            if {[string match "RM_IHPSG13*" [get_property [get_cells -of_objects $pin] ref_name]]} continue
            set arrival [get_property $pin arrival_max_rise]
            lappend all $arrival
            dict lappend groups [clock_root [[sta::sta_to_db_pin $pin] getNet]] $arrival
        }
        set all [lsort -real $all]
        set median [lindex $all [expr {[llength $all] / 2}]]
        set delayed 0
        dict for {root times} $groups {
            set gate [$block findInst $root]
            if {$gate eq "NULL" || ![string match "sg13g2_*lgcp*" [[$gate getMaster] getName]]} continue
            set earliest [tcl::mathfunc::min {*}$times]
            set latest [tcl::mathfunc::max {*}$times]
            if {$earliest >= $median - $window || $latest + $::clock_join_delay > $median + $window} continue
            insert_buffer -buffer_cell $::clock_join_buffer -load_pins [get_pins $root/CLK] \
                -buffer_name clkbuf_gate_delay -net_name clknet_gate_delay
            [[$gate findITerm CLK] getNet] setSigType CLOCK
            puts [format "round %d: %s flops %.3f to %.3f ns, median %.3f ns, buffer added" \
                $round $root $earliest $latest $median]
            incr delayed
        }
        if {$delayed == 0} break
        estimate_parasitics -placement
    }
}

# Timing repair on the built tree
# SDC_FILE is gone by this stage, so the flow passes the path as MPI_SDC. The port
# budgets are read again so that they count from the tree's mean arrival.
set ::clock_tree_built 1
source $::env(MPI_SDC)
# A joining buffer and its short net take about 0.12 ns at the slow corner.
set ::clock_join_buffer sg13g2_buf_4
set ::clock_join_delay 0.12
estimate_parasitics -placement
attach_macro_clocks [expr {300 * [[ord::get_db_block] getDbUnitsPerMicron]}]
estimate_parasitics -placement
attach_spare_flops [expr {400 * [[ord::get_db_block] getDbUnitsPerMicron]}]
estimate_parasitics -placement
delay_early_gates 0.2 4
move_stray_clock_sinks 0.1 0.2 [expr {200 * [[ord::get_db_block] getDbUnitsPerMicron]}]
estimate_parasitics -placement
repair_timing_helper
detailed_placement

# Chained rebuffers
# Setup repair strings rebuffer cells in series on side paths while it works an endpoint
# it cannot mend: on the first base with the partner choice with L, 108 of its 208 sat in
# chains of up to 15 sg13g2_buf_1 within 40 um, 1.55 ns on the branch's completion into
# back end 2, with 2.5 ns of hold slack behind them. They are removed, and setup is
# repaired again by sizing, pin swaps and cloning only, then hold once more. The name
# list is checked first: remove_buffers with no names strips every buffer, the clock
# tree's too.
proc chained_rebuffers {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set driver [[[input_term $inst] getNet] getFirstOutput]
        set chained [expr {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]}]
        foreach term [$inst getITerms] {
            if {![$term isOutputSignal]} continue
            set loads {}
            foreach load [[$term getNet] getITerms] {
                if {[$load isInputSignal]} {
                    lappend loads $load
                }
            }
            if {[llength $loads] == 1 && [string match rebuffer* [[[lindex $loads 0] getInst] getName]]} {
                set chained 1
            }
        }
        if {$chained} {
            lappend names [$inst getName]
        }
    }
    return $names
}
set chained [chained_rebuffers]
puts "chained rebuffers: [llength $chained]"
if {[llength $chained] > 0} {
    remove_buffers {*}$chained
    if {[llength [chained_rebuffers]] != 0} {
        utl::error FLW 838 "Chained rebuffers left after their removal."
    }
    estimate_parasitics -placement
    repair_timing_helper -setup -skip_buffering
    repair_timing_helper -hold
    detailed_placement
}
check_placement -verbose
