source $::env(TOP_FLOW_DIR)/clock_common.tcl

# INSTANCE BUFFER CLOCK PINS
# The tree builder would put the eight SRAMs on a macro tree of their own, clocked well
# before the registers. Their clock pins leave the net here and join the register tree
# after it is built. The partitions stay on the tree: the builder takes their insertion
# from the min and max clock_tree_path arcs of their Liberty view.
proc top::detach_ram_clocks {} {
    set ::top::ram_clocks {}
    foreach inst [instances_of fakeram7_64x256] {
        set iterm [$inst findITerm clk]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "[$inst getName]/clk drives no net"
        }
        dict set ::top::ram_clocks [$inst getName] [$net getName]
        $iterm disconnect
    }
    if {[dict size $::top::ram_clocks] != 8} {
        error "detached [dict size $::top::ram_clocks] SRAM clock pins, not 8"
    }
    utl::info FLW 940 "Detached 8 SRAM clock pins."
}

# CLOCK MUXES
# Synthesis maps each clock mux to an AO21x1, which drives the tree's root with a slew of
# 130 ps at SS, and the two muxes share one AND2 for scan_clk. They become the LVT x2 cells.
proc top::upsize_clock_muxes {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set gates {}
    foreach name {core_clock reg_clock} {
        set net [$block findNet $name]
        if {$net eq "NULL" || [driver_of $net] eq "NULL"} {
            error "clock mux net $name has no driver"
        }
        set mux [[driver_of $net] getInst]
        lappend gates $mux
        foreach iterm [$mux getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set feed [driver_of [$iterm getNet]]
            if {$feed ne "NULL" && [string match AND2* [[[$feed getInst] getMaster] getName]]} {
                lappend gates [$feed getInst]
            }
        }
    }
    foreach gate [lsort -unique $gates] {
        set master [[$gate getMaster] getName]
        switch -glob $master {
            AO21* { set bigger AO21x2_ASAP7_75t_L }
            AND2* { set bigger AND2x4_ASAP7_75t_L }
            default { error "clock mux gate [$gate getName] is a $master, not AO21 or AND2" }
        }
        $gate swapMaster [$db findMaster $bigger]
        utl::info FLW 942 "Clock mux gate [$gate getName]: $master to $bigger."
    }
}

# PARTITION SCAN CLOCK PINS
# Each partition's scan_clk pin hangs on the core tree beside its core_clk pin. With the
# pins on the partitions' south edges, a macro tree over them puts its branch points over the
# partitions, where they cannot be legalised. They leave the tree here, and post_cts.tcl
# feeds each from its partition's core_clk net, whose pin stands beside it.
proc top::detach_partition_scan_clocks {} {
    set ::top::partition_scan_clocks {}
    foreach inst [instances_of dsk_part] {
        set iterm [$inst findITerm scan_clk]
        if {[$iterm getNet] eq "NULL"} {
            error "[$inst getName]/scan_clk drives no net"
        }
        lappend ::top::partition_scan_clocks [$inst getName]
        $iterm disconnect
    }
    utl::info FLW 947 "Detached [llength $::top::partition_scan_clocks] partition scan_clk pins."
}

# PARTITION CORE CLOCK PINS
# On the tree, the four partitions form a macro tree of their own, and the builder slows
# the register tree to match that tree with the partitions' insertion from their views: the
# top registers' mean arrival at SS, estimated after the tree, is 628 ps with the partitions
# on it and 562 ps without. The pins leave the net here; post_cts.tcl feeds each from the
# tree's root by a buffered wire of its own and balances it to the register tree.
proc top::detach_partition_core_clocks {} {
    set ::top::partition_core_clocks {}
    foreach inst [instances_of dsk_part] {
        set iterm [$inst findITerm core_clk]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "[$inst getName]/core_clk drives no net"
        }
        dict set ::top::partition_core_clocks [$inst getName] [$net getName]
        $iterm disconnect
    }
    if {[dict size $::top::partition_core_clocks] != 4} {
        error "detached [dict size $::top::partition_core_clocks] partition core_clk pins, not 4"
    }
    utl::info FLW 970 "Detached 4 partition core_clk pins."
}

top::detach_ram_clocks
top::detach_partition_core_clocks
top::detach_partition_scan_clocks
top::upsize_clock_muxes

# FUNCTIONAL CLOCKS ONLY
# scan_clk reaches the core tree through the clock mux. While it does, the tree builder
# balances it and puts 50 to 70 ps of delay buffers into the core tree. Its port leaves the
# mux here, and post_cts.tcl joins them again. Deleting the clock instead crashes write_sdc,
# whose clock sense list keeps the deleted clock.
proc top::detach_scan_clock_mux {} {
    set net [[[ord::get_db_block] findBTerm scan_clk] getNet]
    set ::top::scan_mux_inputs {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lappend ::top::scan_mux_inputs [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        $iterm disconnect
    }
    if {![llength $::top::scan_mux_inputs]} {
        error "scan_clk reaches no clock mux"
    }
    utl::info FLW 950 "Detached scan_clk from [llength $::top::scan_mux_inputs] clock mux input."
}

top::detach_scan_clock_mux

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree's long wires run on M5, at 19.
set_wire_rc -clock -layer M5
