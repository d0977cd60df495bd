# Macro clock pins off the tree
# The tree builder puts the six SRAMs on a tree of their own, which in the third pass
# clocked them 0.4 to 0.8 ns after their capture flops. They are taken off the clock
# net here, and flow/post_cts.tcl hangs each on a leaf near its pins that arrives with
# its capture flops.
set block [ord::get_db_block]
set detached 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set term [$inst findITerm A_CLK]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        utl::error FLW 830 "[$inst getName] has no clock net on A_CLK."
    }
    $term disconnect
    incr detached
}
if {$detached != 6} {
    utl::error FLW 831 "$detached macro clock pins detached, 6 expected."
}
utl::info FLW 832 "$detached macro clock pins detached ahead of the tree."
