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

# Legalizes only new and resized cells: every cell placed before with the same master
# (placed_before maps a name to {master x y}) is locked around detailed placement.
proc legalize_changed_cells {placed_before} {
  set block [ord::get_db_block]

  # Decap cells, locked since their insertion, give way to the round's cells: those
  # under a new or resized cell are removed, and the others are free to move aside. With
  # the solver's rules without L the rows had no room left for 28 of a round's new cells
  # (DPL-0036), and when the decaps could only move, 12 of them found no place. A decap
  # has no signal pin to reroute.
  set decap_rows [dict create]
  foreach inst [$block getInsts] {
    if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
      dict lappend decap_rows [[$inst getBBox] yMin] $inst
    }
  }
  set removed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed_before $name]
        && [lindex [dict get $placed_before $name] 0] eq [[$inst getMaster] getName]} {
      continue
    }
    set box [$inst getBBox]
    foreach row [dict keys $decap_rows] {
      if {$row < [$box yMin] - 3780 || $row >= [$box yMax]} {
        continue
      }
      foreach decap [dict get $decap_rows $row] {
        if {[dict exists $removed $decap]} {
          continue
        }
        set decap_box [$decap getBBox]
        if {[$decap_box xMin] < [$box xMax] && [$decap_box xMax] > [$box xMin]
            && [$decap_box yMin] < [$box yMax] && [$decap_box yMax] > [$box yMin]} {
          dict set removed $decap 1
        }
      }
    }
  }
  foreach decap [dict keys $removed] {
    odb::dbInst_destroy $decap
  }
  puts "Legalization: [dict size $removed] decap cells under new or resized cells removed"

  set locked {}
  set freed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
      if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
        lappend freed $inst
      }
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed_before $name]
        && [lindex [dict get $placed_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # A decap that finds no place (DPL-0035) is removed and the legalization runs again:
  # on the base of the rules without L, the round with the decaps free to move left 4 of
  # them unplaced. A failure on any other cell stops the stage.
  for {set attempt 1} {1} {incr attempt} {
    utl::redirectStringBegin
    set failed [catch {detailed_placement} message]
    set placement_log [utl::redirectStringEnd]
    puts $placement_log
    if {!$failed} {
      break
    }
    set unplaced {}
    foreach line [split $placement_log "\n"] {
      if {[regexp {DPL-0035\]\s+(\S+)} $line -> name]} {
        lappend unplaced $name
      }
    }
    if {$attempt > 3 || [llength $unplaced] == 0} {
      error "Legalization failed: $message"
    }
    foreach name $unplaced {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![string match sg13g2_decap_* [[$inst getMaster] getName]]} {
        error "Legalization failed on $name, which is not a decap cell: $message"
      }
    }
    foreach name $unplaced {
      set inst [$block findInst $name]
      set freed [lsearch -all -inline -not -exact $freed $inst]
      odb::dbInst_destroy $inst
    }
    puts "Legalization: [llength $unplaced] decap cells without a place removed (attempt $attempt)"
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $freed {
    $inst setPlacementStatus LOCKED
  }
  check_placement -verbose
}

# Every signal net on a new, resized or moved cell, as name -> net
proc changed_cell_nets {placed_before} {
  set touched [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $placed_before $name]
        && [dict get $placed_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  return $touched
}

# Sign-off's parasitics of each corner in CORNERS, from SIGNOFF_SPEF_DIR. Sign-off names
# each file by its corner's Liberty (slow_1p08V_125C.spef).
proc read_signoff_parasitics {} {
  foreach corner $::env(CORNERS) {
    set spef [glob -nocomplain $::env(SIGNOFF_SPEF_DIR)/${corner}_*.spef]
    if {[llength $spef] != 1} {
      error "[llength $spef] SPEF files for $corner in $::env(SIGNOFF_SPEF_DIR): sign-off extracts each corner before this stage."
    }
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef -corner $corner $spef
  }
}

# Each cell's master and place, as name -> {master x y}, and each net's pin count
proc placed_cells {} {
  set placed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $placed
}

proc net_pin_counts {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set pins [$net getName] [$net getITermCount]
  }
  return $pins
}
