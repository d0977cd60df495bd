# Left-bias ECO on the base revision's routed and filled database
# The base is read from its own results folder, which load_design cannot name.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] reroute.tcl]
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_ODB)
read_sdc $::env(ECO_BASE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# Nets found by function in the base netlist, and the mapped dominance test
set eco_nets [dict create]
set eco_cells {}
source $::env(ECO_NETS_TCL)

# The database keeps brackets of flattened names escaped.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet [db_name $name]]
  if {$net eq "NULL"} {
    error "net $name is not in the database"
  }
  return $net
}

proc find_net_by_db_name {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "net $name is not in the database"
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "instance $name is not in the database"
  }
  return $inst
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "cell $name is not in the libraries"
  }
  return $master
}

# Instance and net names must differ, since the written netlist declares both.
proc new_inst {master name} {
  if {[[ord::get_db_block] findNet [db_name $name]] ne "NULL"} {
    error "instance $name would share its name with a net"
  }
  set inst [odb::dbInst_create [ord::get_db_block] [find_master $master] [db_name $name]]
  if {$inst eq "NULL"} {
    error "instance $name could not be created"
  }
  lappend ::added $inst
  return $inst
}

proc new_net {name} {
  if {[[ord::get_db_block] findInst [db_name $name]] ne "NULL"} {
    error "net $name would share its name with an instance"
  }
  set net [odb::dbNet_create [ord::get_db_block] [db_name $name]]
  if {$net eq "NULL"} {
    error "net $name could not be created"
  }
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Places and pin counts before the change
remove_fillers
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [$net getITermCount]
}
set added {}

source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Control bit and its frame copy
# Each flop is a copy of its neighbour in the register (same cell, reset and scan
# enable), takes the leaf of that neighbour's clock gate with fewer sinks, and goes
# into the scan chain right ahead of it.
set fanout_limit 8
set flop_nets [dict create]
foreach {name flop_name neighbour_name data_name} {
  u_regs.ctrl_left_bias u_regs.ctrl_left_bias$_DFF_PN0_ u_regs.ctrl_bypass$_DFF_PN0_ br_wdata[2]
  frm_left_bias u_regs.frm_left_bias$_DFF_PN0_ u_regs.frm_bypass$_DFF_PN0_ u_regs.ctrl_left_bias
} {
  dict set flop_nets $name [new_net $name]
  set neighbour [find_inst $neighbour_name]
  set flop [new_inst [[$neighbour getMaster] getName] $flop_name]

  set neighbour_leaf [pin_net $neighbour CLK]
  regsub {_\d+_\d+__leaf_} [$neighbour_leaf getName] {_*__leaf_} pattern
  set leaves [list [list [load_count $neighbour_leaf] $neighbour_leaf]]
  foreach net [$block getNets] {
    if {$net ne $neighbour_leaf && [string match $pattern [$net getName]]} {
      lappend leaves [list [load_count $net] $net]
    }
  }
  set leaf [lindex [lsort -integer -index 0 $leaves] 0 1]
  if {[load_count $leaf] >= $fanout_limit - 1} {
    error "leaf [$leaf getName] has [load_count $leaf] sinks, no room for $flop_name"
  }
  puts "$flop_name: clock [$leaf getName] ([load_count $leaf] sinks), scan ahead of $neighbour_name"

  connect $flop CLK $leaf
  connect $flop RESET_B [pin_net $neighbour RESET_B]
  connect $flop SCE [pin_net $neighbour SCE]
  connect $flop D [find_net $data_name]
  connect $flop Q [dict get $flop_nets $name]
  connect $flop SCD [pin_net $neighbour SCD]
  connect $neighbour SCD [dict get $flop_nets $name]
  set leaf_driver [[$leaf getFirstOutput] getInst]
  lassign [$leaf_driver getLocation] x y
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED
}

# Read-back bit
# The base reads 0 at bit 2 of CTRL, so the bit is ORed into the data ahead of the
# register, qualified by the existing decode of the control register's address.
set read_data [find_net [dict get $eco_nets read_data_2]]
set read_flop [find_inst {u_regs.core_rdata[2]$_SDFF_PN0_}]
set address_ctrl [find_net [dict get $eco_nets address_ctrl]]
set read_bit [new_net u_regs.eco_read_data_2]
if {[dict get $eco_nets address_ctrl_inverted]} {
  set select [new_net u_regs.eco_read_select_2]
  set select_gate [new_inst sg13g2_nor2b_1 u_regs.eco_read_select_2_gate]
  connect $select_gate A $address_ctrl
  connect $select_gate B_N [dict get $flop_nets u_regs.ctrl_left_bias]
  connect $select_gate Y $select
  set or_gate [new_inst sg13g2_or2_1 u_regs.eco_read_data_2_gate]
  connect $or_gate A $select
  connect $or_gate B $read_data
  connect $or_gate X $read_bit
} else {
  set or_gate [new_inst sg13g2_a21o_1 u_regs.eco_read_data_2_gate]
  connect $or_gate A1 $address_ctrl
  connect $or_gate A2 [dict get $flop_nets u_regs.ctrl_left_bias]
  connect $or_gate B1 $read_data
  connect $or_gate X $read_bit
}
connect $read_flop D $read_bit

# Dominance test of each side of the decision
set dead_drivers {}
foreach side {kept early} {
  set prefix u_solver.eco_$side
  set port_nets [dict create left_bias [dict get $flop_nets frm_left_bias]]
  # An operand net that the base holds dont_touch would refuse the new pins (ODB-0373).
  foreach {port net_name} [dict get $eco_nets ${side}_ports] {
    set net [find_net $net_name]
    $net setDoNotTouch 0
    dict set port_nets $port $net
  }
  set dominant [new_net ${prefix}_dominant]
  dict set port_nets dominant $dominant
  set local_nets [dict create]
  foreach cell $eco_cells {
    lassign $cell master name connections
    set inst [new_inst $master ${prefix}_cell[string trim $name _]]
    foreach {pin kind net_name} $connections {
      if {$kind eq "port"} {
        if {![dict exists $port_nets $net_name]} {
          error "$side: port $net_name of the mapped test has no net"
        }
        set net [dict get $port_nets $net_name]
      } else {
        if {![dict exists $local_nets $net_name]} {
          dict set local_nets $net_name [new_net ${prefix}_net[string trim $net_name _]]
        }
        set net [dict get $local_nets $net_name]
      }
      connect $inst $pin $net
    }
  }

  # Pins where the old test enters, each given the new test or its inverse
  set pins [dict get $eco_nets ${side}_pins]
  if {1 in [lmap {sink pin old_name inverted} $pins {set inverted}]} {
    set dominant_n [new_net ${prefix}_dominant_n]
    set inverter [new_inst sg13g2_inv_1 ${prefix}_dominant_inverter]
    connect $inverter A $dominant
    connect $inverter Y $dominant_n
  }
  set old_nets {}
  foreach {sink pin old_name inverted} $pins {
    set inst [find_inst $sink]
    set old_net [pin_net $inst $pin]
    if {$old_net ne [find_net $old_name]} {
      error "$sink/$pin is on [$old_net getName], not on $old_name"
    }
    lappend old_nets $old_net
    connect $inst $pin [expr {$inverted ? $dominant_n : $dominant}]
  }
  foreach old_net [lsort -unique $old_nets] {
    if {[load_count $old_net] == 0 && [$old_net getFirstOutput] ne "NULL"} {
      lappend dead_drivers [[$old_net getFirstOutput] getInst]
    }
  }
}

# Old dominance tests
# Cells left without loads are removed back to the registers.
set kept_masters {sg13g2_sdfrbpq_* sg13g2_dfrbpq_* sg13g2_slgcp_* sg13g2_tie* RM_*}
set removed {}
while {[llength $dead_drivers] > 0} {
  set inst [lindex $dead_drivers 0]
  set dead_drivers [lrange $dead_drivers 1 end]
  if {[lsearch -exact $removed [$inst getName]] >= 0} {
    continue
  }
  set master [[$inst getMaster] getName]
  set keep 0
  foreach pattern $kept_masters {
    if {[string match $pattern $master]} {
      set keep 1
    }
  }
  set outputs_loaded 0
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[load_count $net] > 0} {
        set outputs_loaded 1
      }
    } else {
      lappend inputs $net
    }
  }
  if {$keep || $outputs_loaded} {
    continue
  }
  lappend removed [$inst getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      $iterm disconnect
      if {[$net getITermCount] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[load_count $net] == 0 && [$net getFirstOutput] ne "NULL"} {
      lappend dead_drivers [[$net getFirstOutput] getInst]
    }
  }
}
puts "Cells removed: [llength $removed] ([join $removed {, }])"

# Fanout of the nets that the new cells read
# Liberty limits every output to 8 loads. A net over it, and over its load in the
# base, gives the new cells' pins to the input of its buffer where that has room
# (reset and scan enable), or else to a buffer of their own.
set added_names [lmap inst $added {$inst getName}]
set buffered 0
set read_nets [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
      dict lappend read_nets [$net getName] $iterm
    }
  }
}
dict for {name new_pins} $read_nets {
  set net [find_net_by_db_name $name]
  set allowed $fanout_limit
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] - 1 > $allowed} {
    set allowed [expr {[dict get $pins_before $name] - 1}]
  }
  if {[load_count $net] <= $allowed} {
    continue
  }
  set driver [$net getFirstOutput]
  set driver_inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
  if {$driver_inst ne "NULL" && [string match sg13g2_buf_* [[$driver_inst getMaster] getName]]} {
    set upstream [pin_net $driver_inst A]
    if {[load_count $upstream] + [llength $new_pins] <= $fanout_limit} {
      puts "$name: [load_count $net] loads, [llength $new_pins] new pins moved to [$upstream getName]"
      foreach iterm $new_pins {
        $iterm disconnect
        $iterm connect $upstream
      }
      continue
    }
  }
  # A single new pin gains nothing from a buffer of its own, so the buffer also
  # takes over existing loads, scan inputs first, which are off the functional paths,
  # and of those the nearest to the new pins. Taken in the net's order, the ECO on the
  # base of the rules without L gave a scan enable buffer (sg13g2_buf_1) a clock gate's
  # SCE 1.6 mm away, and sign-off's slow corner read 2.79 ns of slew there (2.51 allowed).
  set new_x 0
  set new_y 0
  foreach iterm $new_pins {
    lassign [[$iterm getInst] getLocation] x y
    set new_x [expr {$new_x + $x / [llength $new_pins]}]
    set new_y [expr {$new_y + $y / [llength $new_pins]}]
  }
  set excess [expr {[load_count $net] - [llength $new_pins] + 1 - $allowed}]
  if {$excess > 0} {
    set existing {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [lsearch -exact $new_pins $iterm] < 0} {
        lassign [[$iterm getInst] getLocation] x y
        lappend existing [list [expr {[[$iterm getMTerm] getName] eq "SCD" ? 0 : 1}] \
          [expr {abs($x - $new_x) + abs($y - $new_y)}] $iterm]
      }
    }
    set ordered [lsort -integer -index 0 [lsort -real -index 1 $existing]]
    set taken [lmap entry [lrange $ordered 0 [expr {$excess - 1}]] {lindex $entry 2}]
    if {[llength $taken] < $excess || [llength $new_pins] + $excess > $fanout_limit} {
      error "$name has [load_count $net] loads and no room for a buffer"
    }
    lappend new_pins {*}$taken
  }
  set buffer_net [new_net eco_fanout_net$buffered]
  set buffer [new_inst sg13g2_buf_1 eco_fanout_buffer$buffered]
  incr buffered
  puts "$name: [load_count $net] loads, [llength $new_pins] pins behind [$buffer getName]"
  foreach iterm $new_pins {
    $iterm disconnect
    $iterm connect $buffer_net
  }
  connect $buffer A $net
  connect $buffer X $buffer_net
}

# Start places of the new cells, at the mean of the placed cells they connect to
set added_names [lmap inst $added {$inst getName}]
for {set round 0} {$round < 4} {incr round} {
  foreach inst $added {
    if {[string match *_DFF_* [$inst getName]]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      # A fanout buffer goes among its own loads, not among the other loads of the net
      # that it reads.
      if {[string match eco_fanout_buffer* [$inst getName]] && [[$iterm getMTerm] getName] ne "X"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || ![$other_inst isPlaced]} {
          continue
        }
        if {[[$other_inst getMaster] getType] eq "BLOCK"} {
          continue
        }
        lassign [$other_inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $added {
  if {![$inst isPlaced]} {
    error "[$inst getName] has no placed neighbour to start from"
  }
}
global_connect

# Room for the new cells
# The base is full around the decision's drivers, where its new cells start (67% of the
# core with the macros, decaps in the gaps), and 7 of them found no place (DPL-0036). The
# decap cells within 30 um of each new cell, in its row and the two rows on either side,
# are removed: a decap has no signal pin, and it neither counts as a moved cell nor needs
# a route. Within 10 um and one row, the new control flop still found no place.
set reach [expr {30 * [$block getDbUnitsPerMicron]}]
set row_height [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set decap_rows [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    dict lappend decap_rows [[$inst getBBox] yMin] $inst
  }
}
set decaps_removed [dict create]
foreach inst $added {
  set box [$inst getBBox]
  set x_min [expr {[$box xMin] - $reach}]
  set x_max [expr {[$box xMax] + $reach}]
  set y_min [expr {[$box yMin] - $row_height}]
  set y_max [expr {[$box yMax] + $row_height}]
  dict for {row decaps} $decap_rows {
    if {$row < $y_min || $row >= $y_max} {
      continue
    }
    foreach decap $decaps {
      set decap_box [$decap getBBox]
      if {[$decap_box xMin] < $x_max && [$decap_box xMax] > $x_min} {
        dict set decaps_removed $decap 1
      }
    }
  }
}
foreach decap [dict keys $decaps_removed] {
  odb::dbInst_destroy $decap
}
puts "Decap cells removed near the new cells: [dict size $decaps_removed]"

# Legalise only the new cells
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added_names [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Size of the change
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name]
      && [dict get $placed_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    incr moved
  }
}
puts "Cells added: [llength $added], removed: [llength $removed], moved: $moved"

# Nets to reroute
set touched [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
reroute_changed_nets $touched $pins_before 6_0_eco {}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
