source $::env(TOP_FLOW_DIR)/clock_common.tcl

# SCAN REORDER ON THE TREE
# Placement stitches each top chain by location. After the tree, two neighbours in a chain
# often hang on different leaf buffers, and the skew between the leaves exceeds the scan
# link's short delay: hold repair then needs a buffer on most of the 5,600 links. Each
# chain keeps its flops and its ends, and is walked again leaf by leaf, so that most links
# join two flops on one leaf net.

# The flop whose scan input the net reaches, directly or through the buffers that placement's
# repair put on a long or loaded net
proc top::flop_of_scan_input {net {depth 0}} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            return [$iterm getInst]
        }
    }
    if {$depth >= 40} {
        return "NULL"
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set found [flop_of_scan_input [[$inst getFirstOutput] getNet] [expr {$depth + 1}]]
        if {$found ne "NULL"} {
            return $found
        }
    }
    return "NULL"
}

# The flops of one chain in order, from the net that the partition's scan output drives
proc top::chain_flops {head_net} {
    set flops {}
    set net $head_net
    while {1} {
        set flop [flop_of_scan_input $net]
        if {$flop eq "NULL" || ![string match SDFH* [[$flop getMaster] getName]]} {
            break
        }
        if {[llength $flops] > 100000} {
            error "scan chain from [$head_net getName] loops"
        }
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
    return $flops
}

# The buffers from a net to a scan_out port, in order: {1 {buffers}} when the net reaches
# such a port through buffers, {0 {}} when it does not
proc top::path_to_scan_out {net depth} {
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return [list 1 {}]
        }
    }
    if {$depth >= 40} {
        return [list 0 {}]
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [path_to_scan_out [[$inst getFirstOutput] getNet] [expr {$depth + 1}]] found path
        if {$found} {
            return [list 1 [concat [list $inst] $path]]
        }
    }
    return [list 0 {}]
}

# Input pins and ports on a net
proc top::sink_count {net} {
    set count [$net getBTermCount]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# What moves to the chain's new last flop: the first buffer of the path to scan_out from
# which on every buffer drives only the path, or else the port itself. Placement's repair
# can share a buffer between the scan_out path and the flop's functional loads. Moving
# such a buffer would move those loads to another flop: a functional input would then take
# another register's output, and sign-off's equivalence check and gate-level simulation
# would fail.
proc top::chain_end_loads {last} {
    set net [[$last findITerm QN] getNet]
    lassign [path_to_scan_out $net 0] found buffers
    if {!$found} {
        error "scan reorder: the chain's end [$last getName] reaches no scan_out port"
    }
    set first [llength $buffers]
    for {set index [expr {[llength $buffers] - 1}]} {$index >= 0} {incr index -1} {
        if {[sink_count [[[lindex $buffers $index] getFirstOutput] getNet]] != 1} {
            break
        }
        set first $index
    }
    if {$first < [llength $buffers]} {
        return [list [list [[lindex $buffers $first] findITerm A]] {}]
    }
    # no buffer drives the path alone: the port moves, and the buffers stay with the logic
    set port_net $net
    if {[llength $buffers]} {
        set port_net [[[lindex $buffers end] getFirstOutput] getNet]
    }
    set ports {}
    foreach bterm [$port_net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend ports $bterm
        }
    }
    return [list {} $ports]
}

# FUNCTIONAL CONNECTIONS
# The reorder may change only scan inputs and the paths to scan_out. Every other input pin
# of a cell that is not a buffer keeps the source that it has through buffers.
proc top::source_through_buffers {net} {
    for {set depth 0} {$depth < 60} {incr depth} {
        if {$net eq "NULL"} {
            return "none"
        }
        if {[$net getBTermCount] > 0 && [driver_of $net] eq "NULL"} {
            return "port [[lindex [$net getBTerms] 0] getName]"
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return "none"
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return "[$inst getName]/[[$driver getMTerm] getName]"
        }
        set net [[$inst findITerm A] getNet]
    }
    error "scan reorder: a buffer chain of 60 cells"
}

proc top::functional_sources {} {
    set sources {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
                continue
            }
            dict set sources "[$inst getName]/[[$iterm getMTerm] getName]" \
                [source_through_buffers [$iterm getNet]]
        }
    }
    return $sources
}

proc top::check_functional_sources {before} {
    set after [functional_sources]
    set changed 0
    dict for {pin source} $before {
        if {![dict exists $after $pin] || [dict get $after $pin] ne $source} {
            if {$changed < 10} {
                utl::warn FLW 967 "scan reorder: $pin took [expr {[dict exists $after $pin] ? [dict get $after $pin] : {no source}}] in place of $source"
            }
            incr changed
        }
    }
    if {$changed} {
        error "scan reorder: $changed functional inputs changed their source"
    }
    utl::info FLW 968 "Scan reorder: [dict size $before] functional inputs keep their sources."
}

proc top::register_name {inst} {
    return [regsub {\$.*$} [$inst getName] ""]
}

proc top::is_first_stage {inst} {
    return [regexp {_sync\.stage1(\[\d+\])?$} [register_name $inst]]
}

# Order: the chain's core flops, then its reg_clk flops (the tail), each group leaf by leaf.
# Leaves run north to south by their buffer; inside a leaf, flops run north to south.
# A synchroniser's first stage keeps its second stage right behind it.
proc top::leaf_order {flops} {
    set partner {}
    set units {}
    for {set index 0} {$index < [llength $flops]} {incr index} {
        set flop [lindex $flops $index]
        if {[is_first_stage $flop]} {
            set second [lindex $flops [expr {$index + 1}]]
            if {$second eq "" || [regsub {stage1} [register_name $flop] stage2] ne [register_name $second]} {
                error "scan chain: [$flop getName] is not followed by its second stage"
            }
            dict set partner $flop $second
            incr index
        }
        lappend units $flop
    }

    set keyed {}
    foreach flop $units {
        set leaf [[$flop findITerm CLK] getNet]
        set driver [driver_of $leaf]
        set leaf_y [expr {$driver eq "NULL" ? 0 : [lindex [centre [$driver getInst]] 1]}]
        set tail [expr {[string match "*reg_clock*" [[tree_root $leaf] getName]] ? 1 : 0}]
        lassign [centre $flop] x y
        lappend keyed [list $flop $tail $leaf_y [$leaf getName] $y]
    }
    # lsort is a merge sort, so each pass keeps the order of the one before
    set sorted [lsort -integer -decreasing -index 4 $keyed]
    set sorted [lsort -index 3 $sorted]
    set sorted [lsort -integer -decreasing -index 2 $sorted]
    set sorted [lsort -integer -index 1 $sorted]

    set order {}
    foreach entry $sorted {
        set flop [lindex $entry 0]
        lappend order $flop
        if {[dict exists $partner $flop]} {
            lappend order [dict get $partner $flop]
        }
    }
    return $order
}

proc top::connect_scan_input {flop net} {
    set iterm [$flop findITerm SI]
    $iterm disconnect
    $iterm connect $net
}

# Links of a chain that join flops on one leaf net
proc top::shared_leaf_links {flops} {
    set shared 0
    for {set index 1} {$index < [llength $flops]} {incr index} {
        set before [[[lindex $flops [expr {$index - 1}]] findITerm CLK] getNet]
        set after [[[lindex $flops $index] findITerm CLK] getNet]
        if {$before eq $after} {
            incr shared
        }
    }
    return $shared
}

# A buffer that fed only a scan input before the reorder now drives nothing
proc top::remove_unloaded_buffers {} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst getFirstOutput] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0 && [$net getBTermCount] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
        }
    }
    return $removed
}

proc top::reorder_chains {} {
    set block [ord::get_db_block]
    set partition [$block findInst u_part3]
    if {$partition eq "NULL"} {
        error "scan reorder: no u_part3"
    }
    set total 0
    set sources [functional_sources]
    for {set chain 0} {$chain < 8} {incr chain} {
        set head [[$partition findITerm "scan_out\[$chain\]"] getNet]
        set flops [chain_flops $head]
        if {![llength $flops]} {
            error "scan reorder: chain $chain has no top flop"
        }
        lassign [chain_end_loads [lindex $flops end]] end_loads end_ports
        if {[llength $end_loads] + [llength $end_ports] == 0} {
            error "scan reorder: chain $chain reaches no scan_out"
        }
        set before [shared_leaf_links $flops]
        set order [leaf_order $flops]
        if {[llength $order] != [llength $flops]} {
            error "scan reorder: chain $chain lost flops"
        }
        if {[is_first_stage [lindex $order end]]} {
            error "scan reorder: chain $chain would end on a synchroniser's first stage"
        }

        set previous $head
        foreach flop $order {
            connect_scan_input $flop $previous
            set previous [[$flop findITerm QN] getNet]
        }
        foreach iterm $end_loads {
            $iterm disconnect
            $iterm connect $previous
        }
        foreach bterm $end_ports {
            $bterm disconnect
            $bterm connect $previous
        }
        utl::info FLW 945 "Scan chain $chain: [llength $order] flops, links on one leaf $before before, [shared_leaf_links $order] after."
        incr total [llength $order]
    }
    utl::info FLW 946 "Scan reorder: $total top flops in 8 chains; [remove_unloaded_buffers] buffers left without a load removed."
    check_functional_sources $sources
}
