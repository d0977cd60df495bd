# Reroute after a change on the routed database: the nets in touched and every net
# whose pin count differs from pins_before lose their wires, then global and detailed
# routing run incrementally with antenna repair, and fill goes back in. name is the
# stage name used in the reports.
proc reroute_changed_nets {touched pins_before name route_extra} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    set net_name [$net getName]
    if {[$net getSigType] ni {POWER GROUND}
        && (![dict exists $pins_before $net_name] || [dict get $pins_before $net_name] != [$net getITermCount])} {
      dict set touched $net_name $net
    }
  }
  set destroyed 0
  dict for {net_name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "Nets to reroute: [dict size $touched], wires removed: $destroyed"

  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_$name.rpt

  # Detailed route and antennas
  set route_args [list -output_drc $::env(REPORTS_DIR)/${name}_drc.rpt -verbose 1 {*}$route_extra]
  append_env_var route_args OR_SEED -or_seed 1
  detailed_route {*}$route_args
  for {set round 1} {$round <= $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {incr round} {
    if {![check_antennas]} {
      break
    }
    repair_antennas
    detailed_route {*}$route_args
  }
  check_antennas -report_file $::env(REPORTS_DIR)/${name}_antennas.log
  if {![design_is_routed]} {
    error "Design has unrouted nets."
  }

  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  report_design_area
}
