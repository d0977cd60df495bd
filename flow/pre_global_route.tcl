# Global routing capacity
# Metal2 carries the cells' pin access and most short hops, so it gets the largest
# reduction; detailed routing then spends less time in crowded Metal2 regions.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Resolved stack
# The gap between the two resolved macros holds the upper macro's capture flops and
# every net to its pins, which face the gap. With the layer reductions above, trial 6
# overflowed there and routed over the macros, so the gap and its west mouth keep
# most of their tracks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne "" && [[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
        if {[string match "*u_resolved_mem0*" [$inst getName]]} { set upper [$inst getBBox] }
        if {[string match "*u_resolved_mem1*" [$inst getName]]} { set lower [$inst getBBox] }
    }
}
set gap [list [expr {([$lower xMin] / double($dbu)) - 150.0}] [expr {[$lower yMax] / double($dbu)}] \
    [expr {[$upper xMax] / double($dbu)}] [expr {[$upper yMin] / double($dbu)}]]
foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_global_routing_region_adjustment $gap -layer $layer -adjustment 0.1
}
puts "resolved-stack gap $gap: routing adjustment 0.1"
