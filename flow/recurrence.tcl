# Setup slack of the solver's recurrence, one line a loop stage
foreach library $::env(RECURRENCE_LIBS) {
    read_liberty $library
}
read_db $::env(RECURRENCE_ODB)

# Parasitics
# The extraction is read ahead of the SDC, so that the SDC's port budgets pick their
# reference register on the extracted clock tree.
if {$::env(RECURRENCE_SPEF) ne ""} {
    read_spef $::env(RECURRENCE_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(RECURRENCE_SDC)
    set_propagated_clock [all_clocks]
    set parasitics "$::env(RECURRENCE_SPEF), propagated clocks"
} else {
    read_sdc $::env(RECURRENCE_SDC)
    source $::env(RECURRENCE_RC)
    estimate_parasitics -placement
    set parasitics "placement estimate ([file tail $::env(RECURRENCE_RC)]), ideal clocks"
}

# Registers
# Brackets are left bare: STA matches them as characters, and escaped ones match only
# in a name without wildcards. Each name ends in its flop suffix, because the flop's tie
# cell carries the same name followed by a number.
proc registers {prefix names} {
    lmap name $names { string cat $prefix . $name }
}
set units {u_solver.g_unit[1] u_solver.g_unit[2]}
set choice [registers u_solver {choice_left$_DFF_P_ choice_above$_DFF_P_ choice_right$_DFF_P_ choice_raw$_DFF_P_}]
set sides [registers u_solver {kept_first17[*]$*_ kept_second17[*]$_DFF_P_ early17[*]$_DFF_P_
    kept_right17$_DFF_P_ kept_select17$_DFF_P_}]
set early_sources [registers u_solver {raw16[*]$_DFF_P_ above_first15[*]$_DFF_P_ above_second16[*]$_DFF_P_
    raw_alone16$*_ above_source_alone16$*_ alone_above16$*_ alone_right16$*_
    right_first15$_DFF_P_}]
set early_side [registers u_solver {early17[*]$_DFF_P_}]
set resolved [registers u_solver {sol_data[*]$_DFF_P_}]
set resolved_self [registers u_solver {res_self[*]$_DFF_P_}]
set kept_pair [registers u_solver {kept_dot_pair[*]$_DFF_P_}]
set kept_a [registers u_solver {kept_la14[*]$_DFF_P_}]
set stage1_names {g_lp1[*]$_DFF_P_ b_l1[*]$_DFF_P_ g_ll1[*]$_DFF_P_ g_pp1[*]$_DFF_P_ b_p1[*]$_DFF_P_
    pp_less_lp1[*]$_DFF_P_ ll_less_lp1[*]$_DFF_P_ pp_plus_lp1[*]$_DFF_P_ ll_lp_negated1[*]$_DFF_P_ lp_negated1[*]$_DFF_P_}
set stage2_names {gll_gpp2[*]$_DFF_P_ glp_glp2[*]$_DFF_P_ n_p2[*]$_DFF_P_ n_sum2[*]$_DFF_P_ n_difference2[*]$_DFF_P_}
set stage1 [concat {*}[lmap unit $units {registers $unit $stage1_names}]]
set stage2 [concat {*}[lmap unit $units {registers $unit $stage2_names}]]
set early_sources [concat $early_sources [registers {u_solver.g_unit[3]} $stage2_names]]
set kept_side [registers u_solver {kept_first17[*]$*_ kept_second17[*]$_DFF_P_}]

# Loop stages: name, start registers (empty for any) and end registers
# The resolved register is named after the output it drives (sol_data). Choice L stops
# its clock through u_resolved_gate, so the gate's enable closes the decision cycle too.
set stages [list \
    [list "Decision to sol_data" [concat $choice $sides] $resolved] \
    [list "Decision to res_self" [concat $choice $sides] $resolved_self] \
    [list "Decision to choice, resolved gate" [concat $choice $sides] \
        [registers u_solver {choice_left$_DFF_P_ choice_above$_DFF_P_ choice_right$_DFF_P_ after_left$_DFF_P_ u_resolved_gate.u_cell}]] \
    [list "Branch dot products" $resolved $kept_pair] \
    [list "Branch A sum" $kept_pair $kept_a] \
    [list "Branch stage 1" {} $stage1] \
    [list "Branch stage 2" {} $stage2] \
    [list "Branch pair outcomes" $stage2 $kept_side] \
    [list "Early select" [concat $choice $early_sources] $early_side] \
]

# Every pattern must match, and every stage must have a timed path.
proc cells_of {patterns stage} {
    set cells {}
    foreach pattern $patterns {
        set found [get_cells -quiet $pattern]
        if {[llength $found] == 0} {
            utl::error FLW 840 "$stage: $pattern matches no instance."
        }
        lappend cells {*}$found
    }
    return $cells
}

set lines {}
foreach stage $stages {
    lassign $stage name from to
    set options [list -to [cells_of $to $name]]
    if {[llength $from]} {
        lappend options -from [cells_of $from $name]
    }
    set path_end [lindex [find_timing_paths -path_delay max {*}$options -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
    if {$path_end eq ""} {
        utl::error FLW 841 "$name: no timed path."
    }
    lappend lines [format "%-34s %9.3f  %-52s %s" $name [expr {[$path_end slack] * 1e9}] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [$path_end pin]]]
}

set out [open $::env(RECURRENCE_OUT) w]
puts $out "[file tail $::env(RECURRENCE_ODB)], $parasitics, slow corner, [file tail $::env(RECURRENCE_SDC)]"
puts $out [format "Worst setup slack of the design %.3f ns" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $out [format "%-34s %9s  %-52s %s" "Loop stage" "Slack ns" "Start point" "End point"]
puts $out [join $lines "\n"]
close $out
