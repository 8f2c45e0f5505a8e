source $::env(TOP_FLOW_DIR)/clock_common.tcl

# ECO ON THE ROUTED TOP
# Runs before the fill cells, on the routed database: delay cells right in front of named
# pins of u_part0, each an HB4 (84 ps at SS), then the touched nets are routed again.
# The flow's constraints carry shift's port hold at every input but lane_data (dsk_top.sdc,
# flow mode), and the repair after the clock tree covers u_part0's rst_n and scan_in pins
# (post_cts.tcl), so the list is empty. lane_data's hold in shift is not repaired: its delay
# cells do not fit beside the partitions. A pin named here
# must keep its func setup slack at SS above the delay it gets.
namespace eval top {
    variable delay_cells {}
}

# A chain of delay cells in front of one pin of u_part0, each one placed beside the pin
proc top::delay_partition_input {pin count} {
    set block [ord::get_db_block]
    set iterm [[$block findInst u_part0] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: u_part0/$pin has no net"
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        error "eco: u_part0/$pin has no pin shape"
    }
    set dbu [$block getDbUnitsPerMicron]
    set tag [string map {[ _ ] ""} $pin]
    set nets [list [[$iterm getNet] getName]]
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins [get_pins [string map {[ \\[ ] \\]} u_part0/$pin]] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco_delay_${tag}_$index -net_name eco_delay_net_${tag}_$index
        lappend nets eco_delay_net_${tag}_$index
    }
    return $nets
}

proc top::shift_hold_eco {} {
    variable delay_cells
    if {![llength $delay_cells]} {
        utl::info FLW 954 "eco: no delay cells listed; the routed database stays as it is."
        return
    }
    set block [ord::get_db_block]
    global_route -start_incremental
    set touched {}
    foreach {pin count} $delay_cells {
        lappend touched {*}[delay_partition_input $pin $count]
    }
    detailed_placement
    # the nets whose pins changed lose their wires and are routed again
    foreach name [lsort -unique $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
    utl::info FLW 953 "eco: [llength $touched] nets in front of u_part0's inputs routed again."
}

top::shift_hold_eco
