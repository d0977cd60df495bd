# Setup on sign-off's parasitics: weak drivers on long routed wires (sourced by
# flow/route_eco.tcl)
#
# Release 1.1's fourth build came out of detailed routing at -0.061 ns on two solver
# endpoints, at sign-off's slow extraction. Both paths lose most of their time at a
# weak cell that drives a long wire: an sg13g2_o21ai_1 at 0.072 pF took 0.94 ns with a
# 1.1 ns slew, an sg13g2_buf_1 at 0.077 pF 0.54 ns. repair_timing would judge such a path
# on the placement estimate, which on the third pass of release 1.0 read -0.158 ns for
# what sign-off then read at -0.659 ns. Here the driver of each such wire on a path under
# the target gets help where it stands: a small buffer becomes an sg13g2_buf_4, and any
# other cell gets a buffer right at its output that takes over the whole net. The wire
# itself keeps its route, so sign-off's next extraction sees the same load behind a
# stronger driver.

# Path ends under target that start at a register or a macro and end at one: ports are
# left out at both ends, since the flow's SDC leaves scan_en and scan_mode free and gives
# ports budgets that only the flow reads (a chain's scan_out among them).
proc long_wire_setup_ends {target} {
  set starts [all_registers -clock_pins]
  set ends {}
  foreach end [sta::find_timing_paths -from $starts -path_delay max -slack_max $target -group_path_count 1000 -endpoint_path_count 1] {
    if {![[get_property $end endpoint] is_top_level_port]} {
      lappend ends $end
    }
  }
  return $ends
}

# Output pins along a path end's data path, in order
proc long_wire_path_drivers {path_end} {
  set drivers {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      lappend drivers $pin
    }
  }
  return $drivers
}

# A net's largest capacitance over the corners loaded, in pF
proc long_wire_capacitance {net} {
  set largest 0.0
  foreach scene [sta::scenes] {
    set largest [expr {max($largest, [$net capacitance $scene max])}]
  }
  return [expr {$largest / 1e-12}]
}

# Counts the endpoints under target and mends their weak drivers. Returns the number of
# cells changed.
proc drive_long_wires {target slew_limit cap_limit} {
  set ends [long_wire_setup_ends $target]
  puts "Setup ends under [format %.3f $target] ns from registers on sign-off's parasitics: [llength $ends]"
  # Read everything out before the first change, which invalidates the path ends.
  set weak [dict create]
  foreach end $ends {
    puts [format "Setup at %s: %.3f ns from %s" [get_full_name [get_property $end endpoint]] \
      [get_property $end slack] [get_full_name [get_property $end startpoint]]]
    foreach pin [long_wire_path_drivers $end] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      # Registers and macros are left as they are.
      if {[llength [get_pins -of_objects $cell -filter "is_clock"]] > 0} continue
      if {[string match "*_8" $master] || [string match "*_16" $master]} continue
      set net [get_nets -of_objects $pin]
      set slew [get_property $pin slew_max]
      if {$slew < $slew_limit} continue
      set cap [long_wire_capacitance $net]
      if {$cap < $cap_limit} continue
      dict set weak [get_full_name $pin] [list $master $slew $cap]
    }
  }
  set changed 0
  dict for {name fields} $weak {
    lassign $fields master slew cap
    set pin [get_pins $name]
    set cell [get_cells -of_objects $pin]
    if {[regexp {^sg13g2_buf_[12]$} $master]} {
      puts [format "Long wire at %s (%s, %.3f ns slew, %.3f pF): sg13g2_buf_4 in its place" $name $master $slew $cap]
      replace_cell $cell sg13g2_buf_4
    } else {
      set net [get_nets -of_objects $pin]
      set loads [get_pins -of_objects $net -filter "direction == input"]
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set buffer [expr {$cap > 0.15 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
      puts [format "Long wire at %s (%s, %.3f ns slew, %.3f pF): %s at its output for %d loads" \
        $name $master $slew $cap $buffer [llength $loads]]
      insert_buffer -buffer_cell $buffer -load_pins $loads \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name setup_eco -net_name setup_eco_net
    }
    incr changed
  }
  return $changed
}
