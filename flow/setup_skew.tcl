# Useful skew at the routed setup misses, an ECO stage on the finished database
# The routed repair has no setup repair: buffering strung rebuffer chains, and sizing
# made back end 1's numerator path worse in every round (flow/route_eco.tcl). What that
# repair leaves under zero on sign-off's parasitics is mended here on the clock side.
# A register whose data pin misses setup, and whose own paths out keep far more slack
# than the miss, gets its clock pin behind a chain of clock buffers of its own, so that
# it captures later. Hold into the pin must keep the margin after the added delay at
# every corner that is loaded, and the flops of one leaf net share one chain. Only the
# new buffers are placed, and only the clock nets that changed are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] reroute.tcl]
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

read_signoff_parasitics

# A sg13g2_buf_4 with its short net takes about 0.12 ns at the slow corner and less at
# the fast one, where hold is tightest; the chain aims at target ns over zero. The paths
# out are read on sign-off's extraction, so their margin only has to cover the chain's
# estimated delay: 0.5 ns after it. At 1.0 ns the base of the rules without L stopped on
# front_dot_a[18] (setup -0.056 ns, paths out 0.960 ns, two buffers).
set clock_buffer sg13g2_buf_4
set buffer_delay 0.12
set target 0.10
set hold_margin 0.10
set out_margin 0.5
set most 5
# After the change, the paths out are timed with the chain in place, and only the new
# nets' placement estimate stands in for their routing, so 0.2 ns is kept there.
set out_after_margin 0.2

# Misses at register data pins, read out before any change
# Setup and the paths out are judged with the test controls held low, as sign-off's
# functional mode has them; the flow's SDC leaves them free, and its scan-mode paths
# through the macros' bypass would read as misses that sign-off does not time.
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set misses {}
foreach path [sta::find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  # Ports keep the flow's own budgets (scan_out[8] against 5 ns of pclk, which sign-off
  # bounds at 8 ns), and a clock buffer cannot serve them: they are listed and left.
  if {[$pin is_top_level_port]} {
    puts [format "Setup at port %s: %.3f ns on the flow's budget, left" [get_full_name $pin] [get_property $path slack]]
    continue
  }
  lappend misses [list $pin [get_property $path slack]]
}
puts "Setup misses at register pins on sign-off's parasitics: [llength $misses]"
if {[llength $misses] == 0} {
  puts "Nothing to mend: no database written."
  exit
}
set flops [dict create]
foreach miss $misses {
  lassign $miss pin slack
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  set out_slack 1e9
  foreach out [get_pins -of_objects $cell -filter "direction == output"] {
    set value [get_property $out slack_max]
    if {$value ne ""} {
      set out_slack [expr {min($out_slack, $value)}]
    }
  }
  dict set flops $name [list $cell $slack $out_slack]
}

# Hold at the data pin is judged with the test controls free, as below for the scan
# path into SCD, which sign-off's shift mode times.
unset_case_analysis [get_ports {scan_en scan_mode}]
set groups [dict create]
set chain_buffers [dict create]
dict for {name fields} $flops {
  lassign $fields cell slack out_slack
  set clock_pin [get_pins -of_objects $cell -filter "is_clock"]
  if {[llength $clock_pin] != 1} {
    error "$name: [llength $clock_pin] clock pins."
  }
  set hold_slack [get_property [get_pins -of_objects $cell -filter "lib_pin_name == D"] slack_min]
  set buffers [expr {int(ceil((-$slack + $target) / $buffer_delay))}]
  set net [get_full_name [get_nets -of_objects $clock_pin]]
  if {![dict exists $chain_buffers $net] || [dict get $chain_buffers $net] < $buffers} {
    dict set chain_buffers $net $buffers
  }
  dict lappend groups $net [list $name $clock_pin $slack $out_slack $hold_slack]
}

# Every flop of a leaf's chain takes the chain's delay
dict for {net members} $groups {
  set buffers [dict get $chain_buffers $net]
  set delay [expr {$buffers * $buffer_delay}]
  foreach member $members {
    lassign $member name clock_pin slack out_slack hold_slack
    puts [format "%s on %s: setup %.3f ns, %d buffers, paths out %.3f ns, hold %.3f ns" \
      $name $net $slack $buffers $out_slack $hold_slack]
    if {$buffers > $most || $out_slack < $delay + $out_margin || $hold_slack < $delay + $hold_margin} {
      error [format "%s: %d buffers (%.2f ns) leave too little for its paths out or its hold: not mended by skew" \
        $name $buffers $delay]
    }
  }
}

# Cells and pin counts before the change
remove_fillers
set placed_before [placed_cells]
set pins_before [net_pin_counts]
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
est::set_parasitics_src placement

# One chain a leaf net, at the flops' mean location
dict for {net members} $groups {
  set pins [lmap member $members {lindex $member 1}]
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set location [list [ord::dbu_to_microns [expr {$sum_x / [llength $pins]}]] [ord::dbu_to_microns [expr {$sum_y / [llength $pins]}]]]
  for {set count 0} {$count < [dict get $chain_buffers $net]} {incr count} {
    insert_buffer -buffer_cell $clock_buffer -load_pins $pins -location $location \
      -buffer_name clkbuf_skew -net_name clknet_skew
    [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
  }
  puts "Clock net $net: [llength $pins] flops behind [dict get $chain_buffers $net] $clock_buffer at $location"
}

# Hold after the chains, at every loaded corner
# The scan path into a delayed flop's SCD comes from its chain neighbour and is short:
# where it falls under the margin, a delay cell goes ahead of the pin, as the routed
# repair does for hold. Then every pin of the delayed flops is checked again.
set delay_cell sg13g2_dlygate4sd3_1
proc data_pins {name} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      lappend pins $pin
    }
  }
  return $pins
}
set delayed [concat {*}[lmap {net members} $groups {lmap member $members {lindex $member 0}}]]
foreach name $delayed {
  foreach pin [data_pins $name] {
    set value [get_property $pin slack_min]
    if {$value eq "" || $value >= $hold_margin} continue
    if {[get_property $pin lib_pin_name] ne "SCD"} {
      error [format "%s: hold %.3f ns after the chain, not at SCD" [get_full_name $pin] $value]
    }
    puts [format "Hold at %s after the chain: %.3f ns, %s added" [get_full_name $pin] $value $delay_cell]
    insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name hold_skew -net_name hold_skew_net
  }
}
foreach name $delayed {
  set cell [get_cells $name]
  set setup [get_property [get_pins -of_objects $cell -filter "lib_pin_name == D"] slack_max]
  set hold 1e9
  foreach pin [data_pins $name] {
    set value [get_property $pin slack_min]
    if {$value ne ""} {
      set hold [expr {min($hold, $value)}]
    }
  }
  set out 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set value [get_property $pin slack_max]
    if {$value ne ""} {
      set out [expr {min($out, $value)}]
    }
  }
  puts [format "%s after the change: setup %.3f ns, hold %.3f ns, paths out %.3f ns (placement estimate on the new nets)" \
    $name $setup $hold $out]
  if {$hold < $hold_margin || $out < $out_after_margin} {
    error "$name: the change leaves hold or its paths out under the margin"
  }
}

# Legalize only the new cells, and route again every net of a new or moved cell
legalize_changed_cells $placed_before
set touched [changed_cell_nets $placed_before]
set route_extra {}
append_env_var route_extra DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
reroute_changed_nets $touched $pins_before 5_5_setup_skew $route_extra
orfs_write_db $::env(RESULTS_DIR)/5_5_setup_skew.odb
