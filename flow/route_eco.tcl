# Repair on the finished database, with sign-off's parasitics
# The third pass repaired hold on the flow's own extraction (+0.030 ns) and sign-off
# then measured -0.064 ns at the fast corner, and no stage repaired slew or capacitance
# on routed wires. This stage reads the SPEF that sign-off extracted from 6_final.odb
# for each corner that it times, repairs electrical misses and hold on them, and
# reroutes what changed.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] reroute.tcl]
source [file join [file dirname [info script]] macro_clocks.tcl]
source [file join [file dirname [info script]] long_wires.tcl]
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Sign-off's parasitics
read_signoff_parasitics

proc report_repair_state {} {
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_repair_state

# Hold endpoints on sign-off's parasitics
# The first repair switches every net to the placement estimate, after which the
# fifth pass's worst hold paths (u_line_mem0 A_DIN, -0.183 ns) looked met and were
# left as they were. They are listed here, before any change.
# A round that runs repairs hold to 0.01 ns over the margin. Repaired only to the margin,
# release 1.0's base had 20 other endpoints slip from just over 0.05 ns to 0.046 ns in
# the next round's extraction, each of which would cost a round of its own.
set hold_margin $::env(ROUTE_ECO_HOLD_MARGIN)
set hold_target [expr {$hold_margin + 0.01}]
# A pin's own timing query invalidates the path ends, so they are read out first.
set signoff_hold_ends {}
set found {}
foreach end [sta::find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 1000 -endpoint_path_count 1] {
  lappend found [list [get_property $end endpoint] [get_property $end slack]]
}
foreach end $found {
  lassign $end pin hold_slack
  lappend signoff_hold_ends [list $pin $hold_slack [get_property $pin slack_max] [$pin is_top_level_port]]
}
puts "Hold endpoints under the repair target on sign-off's parasitics: [llength $signoff_hold_ends]"

# Macro clocks against their capture flops on sign-off's parasitics
# The tree stage joins each A_CLK on placement estimates, which run straight across the
# macros where the router has to go round them. Release 1.0's u_resolved_mem0 joined a
# tree net on the far side of u_resolved_mem1, whose wire came out 1,164 um long instead
# of about 420 um, and ended 0.326 ns after its capture flops. A macro more than
# macro_tolerance off is joined again below.
set macro_tolerance 0.15
# A clock pin over this slew at the slow corner is repaired (see below); a macro's A_CLK
# among them is joined again, through a buffer of its own, rather than behind a buffer
# shared with nearby sinks. Release 1.1's fourth build had such a shared sg13g2_buf_8
# put ahead of u_line_mem2's A_CLK, which then came 0.23 ns after its capture flops.
# Sign-off judges clock slew at the typical corner against 150 ps. On that build's
# second round of the present rules, over every register clock pin above 0.08 ns at the
# slow corner, the typical slew was 0.55 to 0.79 of the slow one, so 0.17 ns at the slow
# corner stays under 0.135 ns at the typical, a tenth under the limit. At 0.15 ns the
# frame_clk flops at 0.150 to 0.162 ns (0.117 to 0.122 ns typical) moved between the
# register file's sibling leaves in every round and no round came out clean.
set clock_slew_limit 0.17
set unbalanced_macros {}
set macro_names {}
foreach macro [sram_macros] {
  lappend macro_names [$macro getName]
  set times [macro_clock_times [$macro getName]]
  lassign $times clock_time earliest median latest
  set clock_slew [get_property [get_pins [$macro getName]/A_CLK] slew_max]
  puts [format "%s A_CLK %.3f ns (slew %.3f ns), capture flops %.3f to %.3f ns" [$macro getName] $clock_time $clock_slew $earliest $latest]
  if {[macro_worst_offset $times] > $macro_tolerance || $clock_slew > $clock_slew_limit} {
    lappend unbalanced_macros [list [$macro getName] $median]
  }
}

# Setup on sign-off's parasitics
# Ends under the target get their weak drivers of long wires mended below; a round that
# finds a register or macro endpoint under zero is not clean.
set setup_target 0.05
set round_setup 0
foreach end [long_wire_setup_ends $setup_target] {
  if {[get_property $end slack] < 0.0} {
    incr round_setup
  }
}
puts "Setup endpoints under zero on sign-off's parasitics, from and to registers: $round_setup"

# Whether this round has anything to repair
# The route target runs the stage up to ROUTE_ECO_ROUNDS times, each on sign-off's new
# extraction of the last round's database, and stops after a round that finds no hold
# slack under the margin at a register or macro pin, no register-to-register setup
# slack under zero, no net over a slew or capacitance limit, no clock pin over the clock
# slew limit, no flop more than the skew target after its clock's earliest and no macro
# clock off its capture flops. Ports are left out of this test:
# the flow's SDC gives them budgets that only the flow reads.
utl::redirectStringBegin
report_check_types -max_slew -max_capacitance -violators
set round_violators [utl::redirectStringEnd]
set round_electrical [llength [lsearch -all [split $round_violators "\n"] "*VIOLATED*"]]
set round_hold 0
foreach end $signoff_hold_ends {
  lassign $end pin hold_slack setup_slack is_port
  if {!$is_port && $hold_slack < $hold_margin} {
    incr round_hold
  }
}
set round_clock 0
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $clock_slew_limit} {
    incr round_clock
  }
}
# Read capture flops of the macros
# The own clock-tree check holds each macro's capture flops within 0.15 ns of its A_CLK,
# and the macro is joined again above against their median, so the late-flop moves
# below leave them out. On the base of the rules without L three rounds moved
# u_resolved_mem0's capture flops as late flops (3, 10 and 6 moves), rdata[27] last onto
# a tree net whose sink arrives at 2.847 ns, and its capture flops then spread from
# 0.320 to 0.007 ns before its A_CLK. A capture flop more than capture_spread from its macro's median capture
# flop is listed. Moving such a flop onto a net near the median was tried on a copy of
# that base: none of the 9 listed flops had a net of its root within 150 um that arrives
# within 0.05 ns of the median, so they are only listed, and the own check judges them.
set capture_spread 0.1
set capture_clock_pins [dict create]
set off_capture_pins {}
foreach macro_name $macro_names {
  lassign [macro_clock_times $macro_name] clock_time earliest median latest
  foreach output [get_pins $macro_name/A_DOUT*] {
    foreach data_pin [macro_capture_data_pins $output] {
      set pin [get_pins -of_objects [get_cells -of_objects $data_pin] -filter "is_clock"]
      dict set capture_clock_pins [get_full_name $pin] $macro_name
      set arrival [get_property $pin arrival_max_rise]
      if {abs($arrival - $median) > $capture_spread} {
        lappend off_capture_pins [list $pin $arrival $median]
      }
    }
  }
}
puts "Capture flops off their macro's median: [llength $off_capture_pins]"
foreach item $off_capture_pins {
  lassign $item pin arrival median
  puts [format "Capture flop: %s at %.3f ns, its macro's median %.3f ns" [get_full_name $pin] $arrival $median]
}

# Clock skew
# The own clock-tree check bounds the spread of each clock's flop arrivals at the slow
# corner by 0.5 ns. On the release 1.1 base it read 0.507 ns on clk from one flop,
# u_solver.valid[5], behind a max_length buffer that the tree stage put 336 um away:
# 2.900 ns against 2.831 ns for the next latest, so the tree stage's estimate had not
# shown it. A flop more than skew_target after its clock's earliest is moved below onto
# a nearby net whose sink arrives near the clock's median.
set skew_target 0.45
set late_clock_pins {}
foreach clock {clk pclk} {
  set times {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
    if {[string match "RM_IHPSG13*" [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend times [list $pin [get_property $pin arrival_max_rise]]
  }
  if {[llength $times] == 0} {
    error "No flop found on $clock for the clock skew test."
  }
  set sorted [lsort -real -index 1 $times]
  set low [lindex $sorted 0 1]
  set median [lindex $sorted [expr {[llength $sorted] / 2}] 1]
  puts [format "%s flops: earliest %.3f ns, median %.3f ns, latest %.3f ns, skew %.3f ns" \
    $clock $low $median [lindex $sorted end 1] [expr {[lindex $sorted end 1] - $low}]]
  foreach item $sorted {
    lassign $item pin arrival
    if {[dict exists $capture_clock_pins [get_full_name $pin]]} continue
    if {$arrival > $low + $skew_target} {
      lappend late_clock_pins [list $pin $arrival $median [expr {$low + $skew_target - 0.05}]]
    }
  }
}
# A late flop counts against a clean round only where a net within reach could take it
# (the move below, only looked for here). On the base with the partner choice with L,
# 36 of the first round's 59 late flops had none: the whole gated branches of
# u_depth.g_side and u_line_mem1's capture flops, and four spare flops. Moving flops
# cannot change those, so five rounds would have run for nothing; the own clock-tree
# check judges the skew that is left.
set round_skew 0
foreach item $late_clock_pins {
  lassign $item pin arrival median ceiling
  if {[move_clock_pin $pin 150.0 [expr {max(0.05, $ceiling - $median)}] [expr {0.8 * $clock_slew_limit}] $median 0] ne ""} {
    incr round_skew
  }
}
puts "Late flops: [llength $late_clock_pins], with a net within reach: $round_skew"

set state [open $::env(RESULTS_DIR)/5_4_route_eco.state w]
if {$round_electrical == 0 && $round_hold == 0 && $round_setup == 0 && $round_clock == 0 && $round_skew == 0 && [llength $unbalanced_macros] == 0} {
  puts $state "clean"
  close $state
  puts "Nothing to repair on sign-off's parasitics: no database written."
  exit
}
puts $state "repair hold=$round_hold setup=$round_setup electrical=$round_electrical clock_slew=$round_clock clock_skew=$round_skew macro_clock=[llength $unbalanced_macros]"
close $state

# Cells and pin counts before the change
remove_fillers
set placed_before [placed_cells]
set pins_before [net_pin_counts]

source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Changed nets are estimated from placement. In this session the global router holds
# routes for only some nets, and taking parasitics from it stops the repairs (RSZ-0074).
est::set_parasitics_src placement

# Weak drivers of long wires on setup paths, judged before any change on sign-off's
# parasitics (flow/long_wires.tcl)
drive_long_wires $setup_target 0.35 0.03

# Macro clock branches
# Each macro off its capture flops, or over the clock slew limit at A_CLK, loses the
# buffers that served its A_CLK alone and joins again, on sign-off's arrival at the new
# join point, through buffers of its own. Joining through at least one buffer keeps the
# clock pin's slew in hand. An sg13g2_buf_4 took 0.14 to 0.22 ns routed in the fourth
# build's chain, about 0.15 ns where its wires were short (flow/macro_clocks.tcl).
set rejoined_macros {}
foreach macro $unbalanced_macros {
  lassign $macro name median
  set change [rejoin_macro_clock $name $median [ord::microns_to_dbu 300] 5 sg13g2_buf_4 0.15 0.02 0.0003]
  if {$change eq ""} {
    puts "$name: no free-running clock net within reach, left as it is"
    continue
  }
  lappend rejoined_macros $name
  lassign [macro_clock_times $name] clock_time earliest median latest
  puts [format "%s; on the estimate A_CLK %.3f ns, capture flops %.3f to %.3f ns" $change $clock_time $earliest $latest]
}

# Late flops (see Clock skew above) move onto a net of their clock within 150 um whose
# sink there arrives closest to the clock's median and at least 0.05 ns inside the skew
# target, with its slowest sink under 0.8 of the slew limit. Moving costs no stage; a
# buffer would add one. The median alone was too narrow a target: the build from an empty
# folder left u_solver.valid[5] at 2.935 ns (median 2.660 ns), with same-root nets 28 and
# 35 um away whose sinks arrive at 2.819 and 2.802 ns.
foreach item $late_clock_pins {
  lassign $item pin arrival median ceiling
  set change [move_clock_pin $pin 150.0 [expr {max(0.05, $ceiling - $median)}] [expr {0.8 * $clock_slew_limit}] $median]
  if {$change ne ""} {
    puts "Clock skew: $change"
  } else {
    puts [format "Clock skew: %s (%.3f ns) has no net near the median %.3f ns within reach" [get_full_name $pin] $arrival $median]
  }
}

# Clock pins over the slew limit
# The limit is judged at the typical corner, where slews run at most about a fifth under
# the slow ones, so the slow corner's limit of 0.17 ns leaves some margin. A slow pin moves
# to a nearby net of its clock where one arrives with it; a far group of sinks left
# gets a buffer of its own where it sits. Macro clock pins were taken up above.
set group_radius 60.0
set clock_buffer sg13g2_buf_8
set slow_clock_nets [dict create]
set slow_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  if {[lsearch -exact $macro_names [get_full_name [get_cells -of_objects $pin]]] >= 0} continue
  if {[get_property $pin slew_max] > $clock_slew_limit} {
    set net [get_nets -of_objects $pin]
    dict set slow_clock_nets [get_full_name $net] $net
    dict lappend slow_clock_pins [get_full_name $net] [get_full_name $pin]
  }
}
# First each slow pin tries another net of its clock within 60 um that arrives within
# 0.08 ns of it and whose sink there is under 0.8 of the limit (flow/macro_clocks.tcl);
# a pin moved so leaves its group.
set moved_clock_pins {}
dict for {net_name pin_names} $slow_clock_pins {
  foreach pin [get_pins -of_objects [dict get $slow_clock_nets $net_name] -filter "direction==input"] {
    if {[lsearch -exact $pin_names [get_full_name $pin]] < 0} continue
    set change [move_clock_pin $pin 60.0 0.08 [expr {0.8 * $clock_slew_limit}]]
    if {$change ne ""} {
      puts "Clock slew: $change"
      lappend moved_clock_pins [get_full_name $pin]
    }
  }
}
foreach name $moved_clock_pins {
  dict for {net_name pin_names} $slow_clock_pins {
    set index [lsearch -exact $pin_names $name]
    if {$index >= 0} {
      dict set slow_clock_pins $net_name [lreplace $pin_names $index $index]
    }
  }
}
dict for {net_name pin_names} $slow_clock_pins {
  if {[llength $pin_names] == 0} {
    dict unset slow_clock_pins $net_name
    dict unset slow_clock_nets $net_name
  }
}
dict for {net_name net} $slow_clock_nets {
  set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
  set driver_xy [lrange [[sta::sta_to_db_pin $driver] getAvgXY] 1 2]
  set loads [dict create]
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    dict set loads [get_full_name $pin] [list $pin {*}[lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2]]
  }
  set far_first [lsort -real -decreasing -index 1 [lmap name [dict get $slow_clock_pins $net_name] {
    lassign [dict get $loads $name] pin x y
    list $name [expr {hypot($x - [lindex $driver_xy 0], $y - [lindex $driver_xy 1])}]
  }]]
  foreach seed $far_first {
    set seed_name [lindex $seed 0]
    if {![dict exists $loads $seed_name]} {
      continue
    }
    # A group of one or two sinks would sit alone behind the new stage, later than every
    # other flop of the clock: the fourth build's u_line_mem2 read_strobe came to
    # 2.974 ns so, 0.14 ns after the next latest. Its sinks first try a wider move,
    # within 150 um and 0.15 ns.
    lassign [dict get $loads $seed_name] seed_pin seed_x seed_y
    set near_names {}
    dict for {name load} $loads {
      lassign $load pin x y
      if {hypot($x - $seed_x, $y - $seed_y) <= [ord::microns_to_dbu $group_radius]} {
        lappend near_names $name
      }
    }
    if {[llength $near_names] <= 2} {
      foreach name $near_names {
        set pin [lindex [dict get $loads $name] 0]
        if {![get_property $pin is_clock]} continue
        set change [move_clock_pin $pin 150.0 0.15 [expr {0.8 * $clock_slew_limit}]]
        if {$change ne ""} {
          puts "Clock slew: $change"
          dict unset loads $name
        }
      }
      if {![dict exists $loads $seed_name]} {
        continue
      }
    }
    lassign [dict get $loads $seed_name] seed_pin seed_x seed_y
    set group {}
    set group_names {}
    set sum_x 0
    set sum_y 0
    dict for {name load} $loads {
      lassign $load pin x y
      if {hypot($x - $seed_x, $y - $seed_y) <= [ord::microns_to_dbu $group_radius]} {
        lappend group $pin
        lappend group_names $name
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    foreach name $group_names {
      dict unset loads $name
    }
    set location [list [ord::dbu_to_microns [expr {$sum_x / [llength $group]}]] [ord::dbu_to_microns [expr {$sum_y / [llength $group]}]]]
    puts "Clock net $net_name: [llength $group] loads near $seed_name get a $clock_buffer at $location"
    insert_buffer -buffer_cell $clock_buffer -load_pins $group -location $location \
      -buffer_name clkbuf_eco -net_name clknet_eco
  }
}

# Repairs
# repair_design and repair_timing switch a routed design to the global router's
# parasitics, so they are told for these calls that the design is not routed. Nets
# that they change are then estimated from placement, and the rest keep sign-off's.
rename design_is_routed routed_design_check
proc design_is_routed {args} {
  return 0
}

# Slew and capacitance, with a margin for the reroute
# Only nets over a slew or capacitance limit at some corner are repaired. Left free, the
# fourth pass's repair also split nine nets over the flow's fanout limit with weak
# buffers that the routed wires then made 0.94 ns slow on a setup path.
set margin $::env(ROUTE_ECO_ELECTRICAL_MARGIN)
utl::redirectStringBegin
report_check_types -max_slew -max_capacitance -violators
set violators [utl::redirectStringEnd]
set electrical_nets [dict create]
set slow_inputs [dict create]
set weak_outputs [dict create]
set weak_nets [dict create]
foreach line [split $violators "\n"] {
  if {![string match "*VIOLATED*" $line]} continue
  set pin [get_pins -quiet [lindex $line 0]]
  if {$pin eq ""} {
    set pin [get_ports -quiet [lindex $line 0]]
  }
  if {$pin eq ""} {
    error "No pin or port [lindex $line 0] for the electrical repair: $line"
  }
  set net [get_nets -of_objects $pin]
  # Clock nets are left to the clock slew repair above: repair_design put a
  # max_length buffer 336 um from u_solver.valid[5]'s clock pin in the fourth build,
  # which then arrived 0.27 ns after the clock's mean.
  if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
    puts "Over a limit on clock net [get_full_name $net]: $line"
    continue
  }
  if {[get_property $pin direction] eq "input"} {
    dict set slow_inputs [get_full_name $pin] [list $pin [get_full_name $net]]
    dict set electrical_nets [get_full_name $net] $net
  } elseif {[get_property $pin direction] eq "output" && ![$pin is_top_level_port]} {
    dict set weak_outputs [get_full_name $pin] $pin
    dict set weak_nets [get_full_name $net] 1
  } else {
    dict set electrical_nets [get_full_name $net] $net
  }
}

# A cell output over a limit gets a buffer right at its output that takes the whole net.
# repair_design judges the changed nets on the placement estimate, which read the fourth
# build's u_resolved write_word[46] to [51] (0.30 to 0.32 pF on sign-off's extraction,
# against 0.30 pF) as within the limit, so three rounds left them as they were.
dict for {name pin} $weak_outputs {
  set net [get_nets -of_objects $pin]
  set cap [long_wire_capacitance $net]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set buffer [expr {$cap > 0.15 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
  puts [format "Over a limit at %s (%.3f pF, %d loads): %s at the output" $name $cap [llength $loads] $buffer]
  insert_buffer -buffer_cell $buffer -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name slew_eco -net_name slew_eco_net
}

# An input pin over the slew limit gets a buffer of its own at the pin. repair_design
# left the fifth pass's u_resolved_mem1 A_DIN[0] (0.775 ns) as it was.
# A load of a net whose driver got a buffer above is left to that buffer.
dict for {name fields} $slow_inputs {
  lassign $fields pin net_name
  if {[dict exists $weak_nets $net_name]} {
    dict unset electrical_nets $net_name
    continue
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  puts "Slew at $name: sg13g2_buf_4 added at the pin"
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name slew_eco -net_name slew_eco_net
}
puts "Other nets over a slew or capacitance limit: [dict size $electrical_nets]"
if {[dict size $electrical_nets] > 0} {
  set_dont_touch [get_nets *]
  foreach net [dict values $electrical_nets] {
    unset_dont_touch $net
  }
  repair_design -slew_margin $margin -cap_margin $margin -verbose
  unset_dont_touch [get_nets *]
}

# No setup repair here. With buffering, it strung 26 rebuffer cells along lane 1's worst
# path on the third pass, which its placement estimate read at -0.158 ns and sign-off,
# once they were placed and routed, at -0.659 ns (the base was at -0.542 ns). Sizing and
# pin swaps alone did no better on the base with the partner choice with L: back end 1's
# numerator path from b_l1[2] read -0.001 ns before the first round, then -0.030, -0.248
# and -1.086 ns after rounds of 6, 16 and 23 resized cells, as the legalized and rerouted
# cells' nets grew from about 0.01 to 0.03 pF (run record "Partner choice with L:
# layout").

# Hold at every corner
# The endpoints that sign-off's parasitics put under the margin get a delay cell first,
# then repair_timing takes what is left.
set delay_cell sg13g2_dlygate4sd3_1
foreach end $signoff_hold_ends {
  lassign $end pin hold_slack setup_slack is_port
  if {$is_port || $setup_slack < 0.5} continue
  # A rejoined macro's clock has moved, so its pins are left to repair_timing.
  if {[lsearch -exact $rejoined_macros [get_full_name [get_cells -of_objects $pin]]] >= 0} continue
  puts "Hold at [get_full_name $pin] on sign-off's parasitics: [format %.3f $hold_slack] ns, $delay_cell added"
  insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name hold_eco -net_name hold_eco_net
}
repair_timing -hold -hold_margin $hold_target -setup_margin $::env(ROUTE_ECO_SETUP_MARGIN) -verbose
rename design_is_routed {}
rename routed_design_check design_is_routed

# Hold endpoints that repair_timing leaves (RSZ-0064)
# Each gets a delay cell right ahead of it, for at most three rounds. Endpoints with
# little setup slack get a small buffer instead or are left alone, except ports: their
# budgets in the flow's SDC are there for hold repair, and sign-off bounds them at 8 ns
# or more. The path ends are read out before the first insertion, which invalidates them.
for {set round 1} {$round <= 3} {incr round} {
  set found {}
  foreach end [sta::find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 1000 -endpoint_path_count 1] {
    lappend found [list [get_property $end endpoint] [get_property $end slack]]
  }
  set ends {}
  foreach end $found {
    lassign $end pin hold_slack
    lappend ends [list [get_full_name $pin] $hold_slack [get_property $pin slack_max] [$pin is_top_level_port]]
  }
  if {[llength $ends] == 0} {
    break
  }
  foreach end $ends {
    lassign $end name hold_slack setup_slack is_port
    # An endpoint with too little setup slack for a delay cell gets the kit's smallest
    # buffer (about 0.1 ns at the slow corner) while it keeps 0.25 ns of setup. The
    # fourth build's u_bridge.br_addr[6] SCD stayed at 0.048 to 0.049 ns of hold, with
    # 0.399 ns of setup, through two rounds that each left it alone.
    if {!$is_port && $setup_slack < 0.5} {
      if {$setup_slack >= 0.25} {
        puts "Hold at $name: [format %.3f $hold_slack] ns, setup slack [format %.3f $setup_slack] ns, sg13g2_buf_1 added"
        insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_pins $name] -buffer_name hold_eco -net_name hold_eco_net
      } else {
        puts "Hold at $name: [format %.3f $hold_slack] ns left, setup slack [format %.3f $setup_slack] ns"
      }
      continue
    }
    # An output port's delay cell goes ahead of the port buffer.
    if {$is_port} {
      set port_buffer [[[[$block findBTerm $name] getNet] getFirstOutput] getInst]
      set load [get_pins -of_objects [get_cells [$port_buffer getName]] -filter "direction == input"]
    } else {
      set load [get_pins $name]
    }
    puts "Hold at $name: [format %.3f $hold_slack] ns, $delay_cell added"
    insert_buffer -buffer_cell $delay_cell -load_pins $load -buffer_name hold_eco -net_name hold_eco_net
  }
}

report_repair_state

# Legalize only new and resized cells
legalize_changed_cells $placed_before

# Nets to reroute
# Every net on a new, resized or moved cell, and every net whose pins changed, loses
# its wire so that the detailed router takes it up again.
set touched [changed_cell_nets $placed_before]
set route_extra {}
append_env_var route_extra DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
reroute_changed_nets $touched $pins_before 5_4_route_eco $route_extra

orfs_write_db $::env(RESULTS_DIR)/5_4_route_eco.odb
