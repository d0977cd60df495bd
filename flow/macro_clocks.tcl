# SRAM clock branches against their capture flops, on the parasitics loaded (sourced by
# flow/route_eco.tcl)

proc macro_is_buffer {inst} {
    return [string match "sg13g2_buf_*" [[$inst getMaster] getName]]
}

proc macro_input_term {inst} {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
            return $term
        }
    }
    return "NULL"
}

proc macro_clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![macro_is_buffer $inst]} {
            return [$inst getName]
        }
        set net [[macro_input_term $inst] getNet]
    }
    return ""
}

# A leaf takes eight sinks, the Liberty fanout limit, but one with a control register
# flop keeps a place free for the flop of the dominance-rule change.
proc macro_net_has_room {net} {
    set limit 8
    set sinks 0
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            incr sinks
        }
        if {[regexp {^u_regs\.(ctrl_|frm_enable|frm_bypass)} [[$term getInst] getName]]} {
            set limit 7
        }
    }
    return [expr {$sinks < $limit}]
}

# Capture flops
# A_DOUT reaches each flop's D directly, through buffers or delay cells, or through a
# test-mode mux with "bypass" in its name.
proc macro_passes_through {cell} {
    set master [get_property $cell ref_name]
    return [expr {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_dlygate*" $master]
                  || ([string match "sg13g2_mux2_*" $master] && [string match "*bypass*" [get_full_name $cell]])}]
}

proc macro_capture_data_pins {pin} {
    set found {}
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return $found
    }
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[macro_passes_through $cell]} {
            lappend found {*}[macro_capture_data_pins [get_pins -of_objects $cell -filter "direction == output"]]
        } elseif {[get_property $load lib_pin_name] eq "D" && [llength [get_pins -of_objects $cell -filter "is_clock"]] == 1} {
            lappend found $load
        }
    }
    return $found
}

# {A_CLK arrival, capture flops' earliest, median and latest arrival}, latest rising
# arrival over the corners loaded
proc macro_clock_times {macro_name} {
    set times {}
    foreach output [get_pins $macro_name/A_DOUT*] {
        foreach pin [macro_capture_data_pins $output] {
            lappend times [get_property [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock"] arrival_max_rise]
        }
    }
    if {[llength $times] == 0} {
        utl::error FLW 836 "$macro_name has no capture flops."
    }
    set times [lsort -real $times]
    return [list [get_property [get_pins $macro_name/A_CLK] arrival_max_rise] \
        [lindex $times 0] [lindex $times [expr {[llength $times] / 2}]] [lindex $times end]]
}

proc macro_worst_offset {times} {
    lassign $times clock earliest median latest
    return [expr {max(abs($earliest - $clock), abs($latest - $clock))}]
}

proc sram_macros {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            lappend macros $inst
        }
    }
    return $macros
}

# Whether the box between two points crosses a macro. The router has to go round it,
# while the placement estimate runs straight across.
proc macro_between {x1 y1 x2 y2} {
    set inset [ord::microns_to_dbu 2.0]
    foreach macro [sram_macros] {
        set box [$macro getBBox]
        if {max($x1, $x2) > [$box xMin] + $inset && min($x1, $x2) < [$box xMax] - $inset
            && max($y1, $y2) > [$box yMin] + $inset && min($y1, $y2) < [$box yMax] - $inset} {
            return 1
        }
    }
    return 0
}

# Rejoins a macro's A_CLK: the buffers that serve A_CLK alone are removed, and A_CLK joins
# a free-running clk net through buffers of its own. The tap is the pin within reach, with
# no macro in between, from which whole buffers of about join_delay each come closest to
# target; each buffer past the first counts buffer_penalty, and each micron from the
# macro's pin distance_penalty (ns), against a candidate. The buffers all sit at the tap,
# so that the tap net gains only a stub and the last buffer drives the wire to the macro.
# They go in one at a time, each measured on the estimate, until one more would leave
# A_CLK further from target than it is (at least one, at most most).
# Release 1.1's fourth build first joined u_line_mem3 through five sg13g2_buf_4 placed at
# the macro's pin, which the estimate put at 0.65 ns and the routed chain at 0.87 ns, once
# legalisation had spread them along the macro's edge with wires of up to 0.08 pF between
# them. Returns a line for the log, or "" where no net is in reach.
proc rejoin_macro_clock {macro_name target reach most join_buffer join_delay buffer_penalty distance_penalty} {
    set block [ord::get_db_block]
    set term [[$block findInst $macro_name] findITerm A_CLK]
    lassign [$term getAvgXY] found x y

    set chain {}
    set chain_nets [list [[$term getNet] getName]]
    set net [$term getNet]
    while {[$net getITermCount] == 2 && [$net getFirstOutput] ne "NULL" && [macro_is_buffer [[$net getFirstOutput] getInst]]} {
        set inst [[$net getFirstOutput] getInst]
        lappend chain $inst
        set net [[macro_input_term $inst] getNet]
        lappend chain_nets [$net getName]
    }

    set best {}
    foreach candidate [$block getNets] {
        if {[$candidate getSigType] ne "CLOCK" || [lsearch -exact [lrange $chain_nets 0 end-1] [$candidate getName]] >= 0} continue
        set driver [$candidate getFirstOutput]
        if {$driver eq "NULL" || ![macro_is_buffer [$driver getInst]] || [macro_clock_root $candidate] ne "clk"} continue
        if {![macro_net_has_room $candidate] && [$candidate getName] ne [lindex $chain_nets end]} continue
        foreach pin [get_pins -of_objects [get_nets [$candidate getName]]] {
            set pin_term [sta::sta_to_db_pin $pin]
            set pin_master [[$pin_term getInst] getMaster]
            if {[lsearch -exact $chain [$pin_term getInst]] >= 0 || [string match "*antenna*" [$pin_master getName]]
                || [$pin_master getType] eq "BLOCK"} continue
            lassign [$pin_term getAvgXY] found pin_x pin_y
            set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
            if {!$found || $distance > $reach || [macro_between $pin_x $pin_y $x $y]} continue
            set arrival [get_property $pin arrival_max_rise]
            for {set buffers 1} {$buffers <= $most} {incr buffers} {
                set error [expr {abs($arrival + $buffers * $join_delay - $target) + ($buffers - 1) * $buffer_penalty
                                 + [ord::dbu_to_microns $distance] * $distance_penalty}]
                if {$best eq {} || $error < [lindex $best 1] - 0.005} {
                    set best [list $candidate $error $arrival $buffers [get_full_name $pin] $pin_x $pin_y]
                }
            }
        }
    }
    if {$best eq {}} {
        return ""
    }
    lassign $best tap error arrival planned tap_pin tap_x tap_y

    # Old branch out, new one in
    set clock_pin [get_pins $macro_name/A_CLK]
    disconnect_pin [get_nets -of_objects $clock_pin] $clock_pin
    foreach inst $chain {
        set output [[$inst findITerm X] getNet]
        delete_instance [get_cells [$inst getName]]
        delete_net [get_nets [$output getName]]
    }
    connect_pin [get_nets [$tap getName]] $clock_pin
    # Each insertion goes between the pin and the buffer before it.
    set location [list [ord::dbu_to_microns $tap_x] [ord::dbu_to_microns $tap_y]]
    set step $join_delay
    set now [get_property $clock_pin arrival_max_rise]
    set steps {}
    for {set buffers 0} {$buffers < $most} {incr buffers} {
        if {$buffers > 0 && $now + $step / 2.0 > $target} break
        insert_buffer -buffer_cell $join_buffer -load_pins $clock_pin -location $location \
            -buffer_name clkbuf_macro -net_name clknet_macro
        [$term getNet] setSigType CLOCK
        set next [get_property $clock_pin arrival_max_rise]
        if {$buffers > 0} {
            set step [expr {$next - $now}]
        }
        lappend steps [format %.3f $next]
        set now $next
    }
    return [format "%s A_CLK from %s onto %s at %s (%.3f ns there, %d buffers planned, %d placed, arrivals %s on the estimate, aiming at %.3f ns)" \
        $macro_name [lindex $chain_nets end] [$tap getName] $tap_pin $arrival $planned $buffers [join $steps " "] $target]
}

# Moves a register clock pin whose slew is over the limit onto another clock net of the
# same root, where a sink within radius (um) arrives within tolerance (ns) of the pin's
# own arrival and the net has room for one more. A macro's clock pin counts as a sink,
# so that a flop beside a macro can join the last net of the macro's own buffers. A net
# whose slowest sink is over slew_ceiling (ns) already, or that took a pin already in
# this round (::clock_pins_taken), is left out: without that, the release 1.1 base's
# frame_clk flops moved back and forth between sibling leaves in every round, each move
# read as fine on the estimate and the routed wires put the leaf over the limit. The new wire is short and adds no
# stage: the routed repair's earlier answer, a buffer near the far sinks, added one,
# and in release 1.1's fourth build it left u_line_mem2's read_strobe alone behind an
# sg13g2_buf_8 at 2.974 ns, the latest flop on clk, with the earliest at 2.393 ns, so
# that the own check read 0.580 ns of skew against 0.5. With a target (ns), the sink
# must arrive within tolerance of it instead of the pin's own arrival: the clock skew
# repair moves a late flop so towards the clock's median. Returns a line for the log,
# or "" where no net is near.
proc move_clock_pin {pin radius tolerance {slew_ceiling 1.0} {target ""} {apply 1}} {
    set block [ord::get_db_block]
    set pin_name [get_full_name $pin]
    set term [sta::sta_to_db_pin $pin]
    lassign [$term getAvgXY] found x y
    set old_net [$term getNet]
    set root [macro_clock_root $old_net]
    set arrival [get_property $pin arrival_max_rise]
    set reach [ord::microns_to_dbu $radius]
    set best {}
    foreach candidate [$block getNets] {
        if {[$candidate getSigType] ne "CLOCK" || [$candidate getName] eq [$old_net getName]} continue
        set near {}
        foreach sink [$candidate getITerms] {
            if {![$sink isInputSignal]} continue
            set sink_master [[$sink getInst] getMaster]
            if {[string match "*antenna*" [$sink_master getName]]} continue
            lassign [$sink getAvgXY] sink_found sink_x sink_y
            set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            if {$sink_found && $distance <= $reach && ($near eq {} || $distance < [lindex $near 1])} {
                set near [list $sink $distance]
            }
        }
        if {$near eq {}} continue
        set driver [$candidate getFirstOutput]
        if {$driver eq "NULL" || ![macro_is_buffer [$driver getInst]] || ![macro_net_has_room $candidate]
            || [macro_clock_root $candidate] ne $root} continue
        lassign $near sink distance
        # A net that took a pin already in this round, or whose slowest sink is near the
        # limit already, takes no more load.
        if {[info exists ::clock_pins_taken] && [dict exists $::clock_pins_taken [$candidate getName]]} continue
        set sink_pin ""
        set worst_slew 0.0
        foreach net_pin [get_pins -of_objects [get_nets [$candidate getName]]] {
            if {[get_property $net_pin direction] ne "input"} continue
            set worst_slew [expr {max($worst_slew, [get_property $net_pin slew_max])}]
            if {[sta::sta_to_db_pin $net_pin] eq $sink} {
                set sink_pin $net_pin
            }
        }
        if {$sink_pin eq "" || $worst_slew > $slew_ceiling} continue
        set sink_arrival [get_property $sink_pin arrival_max_rise]
        set error [expr {abs($sink_arrival - ($target eq "" ? $arrival : $target))}]
        if {$error <= $tolerance && ($best eq {} || $error < [lindex $best 1])} {
            set best [list $candidate $error $sink_arrival [$sink getInst]]
        }
    }
    if {$best eq {}} {
        return ""
    }
    lassign $best net error sink_arrival sink_inst
    # With apply 0 the move is only looked for: the net is named and nothing changes.
    if {!$apply} {
        return [format "%s (%.3f ns) could move onto %s, whose sink %s arrives at %.3f ns" \
            $pin_name $arrival [$net getName] [$sink_inst getName] $sink_arrival]
    }
    disconnect_pin [get_nets -of_objects $pin] $pin
    connect_pin [get_nets [$net getName]] $pin
    dict set ::clock_pins_taken [$net getName] 1
    return [format "%s (%.3f ns) moved from %s onto %s, whose sink %s arrives at %.3f ns; %.3f ns on the estimate" \
        $pin_name $arrival [$old_net getName] [$net getName] [$sink_inst getName] $sink_arrival \
        [get_property $pin arrival_max_rise]]
}
