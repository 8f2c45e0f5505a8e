source $::env(TOP_FLOW_DIR)/clock_common.tcl

# ECO ON THE ROUTED TOP
# Runs before the fill cells, on the routed database. Its edits:
# - rst_n's port buffers. After global routing, the stock repair put six BUFx2 between the
#   rst_n port and its input buffer, for a hold miss of 10 ps in shift (margin included) at
#   u_reg_reset_sync's RESETN pins. They delay every reset branch, and the 800 ps bound into
#   u_part3 then missed by 88 ps in func (globally routed database of commit ebec9bb, wires
#   estimated from placement). Without them it had +60 ps there.
# - delay cells right in front of named load pins, placed beside the first load. The reset
#   synchroniser of reg_clk gets one HB4 (84 ps at SS) for that hold in shift; without the
#   port buffers it missed by 2 ps. Its func bound into those pins then has about 150 ps.
# Unchanged cells stay where they are; the touched nets are routed again.
# lane_data's hold in shift is not repaired: its delay cells do not fit beside the partitions.
namespace eval top {
    # {load pin patterns} delay cell count
    variable delay_cells {
        {u_reg_reset_sync.stage1*/RESETN u_reg_reset_sync.stage2*/RESETN} HB4xp67_ASAP7_75t_L 1
    }
    # names of the cells that the ECO adds
    variable new_cells {}
}

# The repair buffers between the rst_n port and its input buffer: cells named hold*, each the
# only load of the net before it
proc top::reset_port_buffers {} {
    set block [ord::get_db_block]
    set net [[$block findBTerm rst_n] getNet]
    set buffers {}
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] != 1} {
            break
        }
        set inst [lindex $loads 0]
        set master [[$inst getMaster] getName]
        if {![string match hold* [$inst getName]] || ![string match BUF* $master]} {
            break
        }
        lappend buffers [$inst getName]
        set net [[$inst getFirstOutput] getNet]
    }
    return $buffers
}

# Removes rst_n's port buffers; returns the nets to route again
proc top::remove_reset_port_buffers {} {
    set names [reset_port_buffers]
    if {![llength $names]} {
        utl::info FLW 956 "eco: no repair buffers at the rst_n port."
        return {}
    }
    # remove_buffers with no argument would strip every buffer: the list is not empty here
    remove_buffers {*}$names
    utl::info FLW 957 "eco: [llength $names] repair buffers removed at the rst_n port: [join $names {, }]."
    return [list rst_n]
}

# One chain of delay cells in front of a group of load pins, beside the first of them;
# returns the nets to route again
proc top::delay_loads {patterns cell count} {
    set block [ord::get_db_block]
    set pins [get_pins $patterns]
    if {![llength $pins]} {
        error "eco: no pin matches $patterns"
    }
    set first [get_full_name [lindex $pins 0]]
    set inst [$block findInst [file dirname $first]]
    if {$inst eq "NULL"} {
        error "eco: no instance for $first"
    }
    lassign [centre $inst] x y
    set dbu [$block getDbUnitsPerMicron]
    set nets [list [[[$inst findITerm [file tail $first]] getNet] getName]]
    set tag [regsub -all {[^A-Za-z0-9]+} [file dirname $first] _]
    for {set index 0} {$index < $count} {incr index} {
        set name eco_delay_${tag}_$index
        insert_buffer -buffer_cell $cell -load_pins $pins \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name $name -net_name eco_delay_net_${tag}_$index
        # insert_buffer numbers the names it is given: the new net is the first load's
        set net [[$inst findITerm [file tail $first]] getNet]
        set driver [driver_of $net]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $cell} {
            error "eco: no $cell drives [file tail $first] of [$inst getName] after insert_buffer"
        }
        lappend nets [$net getName]
        lappend ::top::new_cells [[$driver getInst] getName]
    }
    utl::info FLW 958 "eco: $count $cell in front of [llength $pins] pins ($patterns)."
    return $nets
}

# Legalises the new cells only: every other placed cell is locked meanwhile
proc top::place_new_cells {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $::top::new_cells} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

proc top::routed_eco {} {
    variable delay_cells
    set block [ord::get_db_block]
    global_route -start_incremental
    set touched [remove_reset_port_buffers]
    foreach {patterns cell count} $delay_cells {
        lappend touched {*}[delay_loads $patterns $cell $count]
    }
    if {![llength $touched]} {
        utl::info FLW 954 "eco: nothing to change; the routed database stays as it is."
        global_route -end_incremental
        return
    }
    place_new_cells
    # the nets whose pins changed lose their wires and are routed again
    foreach name [lsort -unique $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco: no net $name after the edits"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
    utl::info FLW 953 "eco: [llength [lsort -unique $touched]] nets routed again."
}

top::routed_eco
