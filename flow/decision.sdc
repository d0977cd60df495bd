# Decision cycle
# The dominance rule change adds a 26-bit addition to both dominance tests of the decision,
# and the base must leave it 3 ns of setup slack (specification, Dominance rule change).
# Sign-off times the cycle at the full period. The flow bounds every path out of the
# decision's registers 3 ns tighter, so that repair sizes their drivers for the change.
# Each name ends in its flop's suffix, which differs where synthesis folded a constant into
# a reset, and the flop's tie cell carries the same name followed by a number.
set decision_registers [get_cells {u_solver.kept_first17[*]$*_ u_solver.kept_second17[*]$*_
    u_solver.kept_right17$*_ u_solver.kept_select17$*_ u_solver.early17[*]$*_ u_solver.edge17$*_}]
if {[llength $decision_registers] != 152} {
  error "decision.sdc: [llength $decision_registers] of the decision's 152 registers found"
}
set_max_delay [expr {[get_property [get_clocks clk] period] - 3.0}] -from $decision_registers
