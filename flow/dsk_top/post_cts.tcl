source $::env(TOP_FLOW_DIR)/clock_common.tcl

# INSTANCE BUFFER CLOCK PINS
# Each SRAM's clock pin gets a buffer of its own beside it. The buffer is fed two levels
# above the leaf buffer nearest to the pin, so that the SRAM is clocked a little before the
# registers around it. The SRAM needs 50 ps of hold on every input and has a slow
# clock-to-output, so an early clock costs little setup and saves hold buffers.
proc top::feed_for {pin_place leaves} {
    set nearest ""
    set best ""
    foreach net $leaves {
        set place [centre [[driver_of $net] getInst]]
        set gap [distance $place $pin_place]
        if {$best eq "" || $gap < $best} {
            set best $gap
            set nearest $net
        }
    }
    if {$nearest eq ""} {
        error "no leaf net to feed an SRAM from"
    }
    set feed $nearest
    foreach level {1 2} {
        set parent [parent_net $feed]
        # stop below the root: the mux's own net would skip the whole tree
        if {$parent eq "NULL" || [parent_net $parent] eq "NULL"} {
            break
        }
        set feed $parent
    }
    return $feed
}

proc top::attach_ram_clocks {} {
    set block [ord::get_db_block]
    set leaves_by_root {}
    dict for {name root_name} $::top::ram_clocks {
        set inst [$block findInst $name]
        set root [$block findNet $root_name]
        if {$root eq "NULL"} {
            error "$name: its clock net $root_name is gone"
        }
        if {![dict exists $leaves_by_root $root_name]} {
            dict set leaves_by_root $root_name [leaf_nets $root_name]
        }
        set iterm [$inst findITerm clk]
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            error "$name/clk has no pin shape"
        }
        set feed [feed_for [list $x $y] [dict get $leaves_by_root $root_name]]
        set master [[[driver_of $feed] getInst] getMaster]
        set buffer [clock_buffer $master clkbuf_[string map {/ _ . _} $name] $feed $x $y]
        $iterm connect [[$buffer getFirstOutput] getNet]
        utl::info FLW 941 "$name/clk on its own buffer, fed from [$feed getName]."
    }
}

top::attach_ram_clocks

# SCAN CLOCK AT THE MUX
proc top::attach_scan_clock_mux {} {
    set block [ord::get_db_block]
    set net [[$block findBTerm scan_clk] getNet]
    foreach entry $::top::scan_mux_inputs {
        lassign $entry name pin
        [[$block findInst $name] findITerm $pin] connect $net
    }
    utl::info FLW 951 "Joined scan_clk to [llength $::top::scan_mux_inputs] clock mux input again."
}

top::attach_scan_clock_mux

# PARTITION SCAN CLOCK PINS
# Each scan_clk pin joins the net of its partition's core_clk pin, so that in shift the
# partition's registers see the clock when they do in func, at every corner. The two pins
# stand two tracks apart on the partition's east edge. With the scan_clk pin on the south
# edge, the net's wire ran 100 um round the partition, and u_part0's lane_data missed hold
# in shift by up to 97 ps (globally routed top of commit 7d5aaf1). Earlier forms:
# - a buffer at the partition's south-east corner, fed from that net: repair buffered the
#   80 um feed, and at FF the scan_clk pins came 60 to 95 ps after the core_clk pins;
#   lane_data's hold in shift then asked for 2,600 repair buffers;
# - a buffer fed from the core tree's net whose arrival at SS came closest: the nets near the
#   root won, with long wires, and hold at FF asked for 5,000 delay cells.
proc top::attach_partition_scan_clocks {} {
    set block [ord::get_db_block]
    foreach name $::top::partition_scan_clocks {
        set partition [$block findInst $name]
        set feed [[$partition findITerm core_clk] getNet]
        if {$feed eq "NULL"} {
            error "$name/core_clk drives no net"
        }
        [$partition findITerm scan_clk] connect $feed
        utl::info FLW 948 "$name/scan_clk joins its core_clk pin's net [$feed getName]."
    }
}

top::attach_partition_scan_clocks


source $::env(TOP_FLOW_DIR)/scan_reorder.tcl
top::reorder_chains

# CONSTRAINTS WITH THE TREE
# The port budgets count from the mean clock arrival once the tree is built. Later stages
# take the copy that this stage writes.
set ::clock_tree_built 1
source $::env(TOP_CONSTRAINTS)
estimate_parasitics -placement

# The reorder joined some scan inputs straight to a scan output that placement had buffered.
repair_design_helper

# REGISTER TREE IN SHIFT
# In shift, scan_clk reaches the register port's flops through the small reg_clk tree and
# every other flop through the core tree. The reg_clk flops were then 300 ps early: the
# register port's outputs missed hold by 200 ps against scan_clk's mean arrival, and the
# crossings into the core by 330 ps. Delay cells at the root of the reg_clk tree bring its
# mean arrival to the core tree's. In func, reg_clk's ports count from its own mean arrival,
# and its crossings ignore clock latency, so the delay costs nothing there.
proc top::mean_arrival {pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set late [get_property $pin arrival_max_rise]
        if {[string is double -strict $late]} {
            set sum [expr {$sum + $late}]
            incr count
        }
    }
    if {!$count} {
        error "no clock arrival at [llength $pins] pins"
    }
    return [expr {$sum / $count}]
}

proc top::tree_pins {root_name} {
    set pins {}
    foreach net [leaf_nets $root_name] {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_register $inst]} {
                # the database's name keeps a bus bit's brackets escaped, as get_pins wants them
                lappend pins [get_pins [$inst getName]/CLK]
            }
        }
    }
    return $pins
}

proc top::balance_register_tree {} {
    set block [ord::get_db_block]
    set root [$block findNet reg_clock]
    set mux [[driver_of $root] getInst]
    set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
    set core_pins [tree_pins core_clock]
    set reg_pins [tree_pins reg_clock]
    lassign [centre $mux] x y
    set dbu [$block getDbUnitsPerMicron]
    set added 0
    for {set step 0} {$step < 12} {incr step} {
        estimate_parasitics -placement
        set gap [expr {[mean_arrival $core_pins] - [mean_arrival $reg_pins]}]
        if {$gap < 40.0} {
            break
        }
        # each cell goes right after the mux, ahead of the ones before it
        set net [[$mux getFirstOutput] getNet]
        insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -net [$net getName] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name reg_tree_delay_$step -net_name reg_tree_delay_net_$step
        incr added
    }
    utl::info FLW 952 "reg_clk tree: $added delay cells at its root; core tree mean arrival [format %.0f $gap] ps later."
}

# TIMING REPAIR
# Both corners are loaded, so setup is repaired at SS and hold at FF. The platform bars every
# *xp* cell to ease routing; its HB delay cells come back for this repair, since they give the
# most hold delay for their area.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
top::balance_register_tree
repair_timing_helper -setup

# rst_n's buffered wire runs the whole column. Delayed near its root for u_part0's hold in
# shift, it broke its 800 ps bound into u_part3 by 90 ps. The stock repair leaves it alone;
# top::mend_hold then puts u_part0's delay right at the pin.
proc top::reset_wire_nets {} {
    set block [ord::get_db_block]
    set nets {}
    set front [list [[$block findBTerm rst_n] getNet]]
    while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            # the wire's buffers pass it on; any other cell ends it
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                lappend front [[$inst getFirstOutput] getNet]
            }
        }
    }
    return $nets
}


# Endpoints that miss hold at the fast corner, with the flow's margin
proc top::hold_misses {margin} {
    set misses {}
    foreach path [find_timing_paths -path_delay min -corner fast -slack_max $margin \
            -group_path_count 10000 -endpoint_path_count 1] {
        lappend misses [get_property $path endpoint]
    }
    return $misses
}

# Worst setup slack at a pin at the slow corner, ps
proc top::setup_slack {pin} {
    set paths [find_timing_paths -path_delay max -corner slow -to $pin]
    if {![llength $paths]} {
        return 1e6
    }
    return [get_property [lindex $paths 0] slack]
}

# The delay cell that setup leaves room for: HB4 (84 ps at SS in a clock-tree run), the smaller HB1,
# or none
proc top::delay_cell_for {pin} {
    set slack [setup_slack $pin]
    if {$slack > 150} {
        return HB4xp67_ASAP7_75t_L
    }
    if {$slack > 60} {
        return HB1xp67_ASAP7_75t_L
    }
    return ""
}

# Where a delay cell for a missing pin goes, in dbu: beside a register, or beside a
# partition's input pin on the partition's edge. "" for any other pin.
proc top::mend_location {block name} {
    if {![regexp {^(.*)/([^/]+)$} $name -> owner pin_name]} {
        return ""
    }
    # The database keeps a bus bit's brackets escaped in the flattened name; STA does not
    set inst [$block findInst $owner]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {"\[" "\\\[" "\]" "\\\]"} $owner]]
    }
    if {$inst eq "NULL"} {
        error "hold: no instance $owner in the database"
    }
    if {[[$inst getMaster] getName] eq "dsk_part"} {
        lassign [[$inst findITerm $pin_name] getAvgXY] found x y
        if {!$found} {
            error "hold: $name has no pin shape"
        }
        return [list $x $y]
    }
    if {$pin_name in {D SI}} {
        return [centre $inst]
    }
    return ""
}

# A delay cell in front of each missing register input or partition input, where setup
# leaves room for it. A pin that still misses after a round gets one more, up to the round
# limit. Once, repair put four HB4 on one D pin for a hold miss in shift and broke setup in
# func by 220 ps. The stock repair's capped passes leave partition inputs too: in shift,
# u_part0's scan_in pins count from scan_clk's mean arrival.
proc top::mend_hold {margin rounds {pattern *}} {
    set block [ord::get_db_block]
    set added 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set misses {}
        foreach pin [hold_misses $margin] {
            if {[string match $pattern [get_full_name $pin]]} {
                lappend misses $pin
            }
        }
        if {![llength $misses]} {
            break
        }
        foreach pin $misses {
            set name [get_full_name $pin]
            set location [mend_location $block $name]
            if {$location eq ""} {
                utl::warn FLW 943 "hold: $name is neither a register nor a partition input; left to the next stage"
                continue
            }
            set cell [delay_cell_for $pin]
            if {$cell eq ""} {
                utl::warn FLW 949 "hold: $name has no setup slack for a delay cell; left to the next stage"
                continue
            }
            set dbu [$block getDbUnitsPerMicron]
            lassign $location x y
            insert_buffer -buffer_cell $cell -load_pins [list $pin] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name hold_mend_${round}_$added -net_name hold_mend_net_${round}_$added
            incr added
        }
        estimate_parasitics -placement
    }
    utl::info FLW 944 "hold: $added delay cells put in front of register and partition inputs ($pattern)."
}

set hold_margin [expr {$::env(HOLD_SLACK_MARGIN) / 2.0}]

# The partitions' rst_n pins first, so that the stock repair spends no pass on them.
top::mend_hold $hold_margin 4 u_part*/rst_n

# On one scan link, the stock hold repair once added 3,000 buffers in 3,400 passes without
# moving its slack. Its passes are capped; the endpoints it leaves get delay cells of their
# own, right at the pin, from top::mend_hold.
set reset_wire [top::reset_wire_nets]
foreach net $reset_wire {
    $net setDoNotTouch 1
}
repair_timing_helper -hold -max_passes 300
foreach net $reset_wire {
    $net setDoNotTouch 0
}
utl::info FLW 955 "hold: rst_n's wire of [llength $reset_wire] nets kept from the stock repair."

top::mend_hold $hold_margin 4
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
