source $::env(TOP_FLOW_DIR)/clock_common.tcl
source $::env(TOP_FLOW_DIR)/hold_mend.tcl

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

# LONG LEAVES
# The builder's clusters follow the narrow channels. A leaf net of 25 registers can then run
# 70 to 150 um along a channel and give its clock pins up to 123 ps of slew at TT, against
# sign-off's 60 ps. Such a register moves in two steps.
# - First to the nearest other leaf buffer of the same tree within the reach. The builder
#   balances its leaves, so the register keeps the tree's latency. A leaf takes at most 6
#   such registers and stays within 28 sinks, so that its own delay and slew move little.
# - A register with no such leaf moves to a copy of a leaf buffer, placed at the centre of
#   the registers that it takes: one copy for those north of their old buffer and one for
#   those south. The copy repeats the leaf buffer nearest to that centre, its master and its
#   parent net, so that its feed is as short as that leaf's and its latency the same. A copy
#   whose registers still spread is split again.
# A copy fed from its own leaf's parent stood up to 147 um from it, across the SRAM column,
# and that unbuffered wire took 108.6 ps at SS. Hence the other leaves come first, and a
# copy takes a near leaf's feed.
proc top::sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc top::nearest_leaf {place own_net leaf_places reach added cap max_sinks} {
    set best ""
    set chosen ""
    dict for {name entry} $leaf_places {
        lassign $entry net origin
        if {$net eq $own_net} {
            continue
        }
        if {[dict get $added $name] >= $cap || [sink_count $net] >= $max_sinks} {
            continue
        }
        set gap [distance $place $origin]
        if {$gap <= $reach && ($best eq "" || $gap < $best)} {
            set best $gap
            set chosen $name
        }
    }
    return $chosen
}

proc top::rehome_far_registers {root_name reach_um cap max_sinks} {
    set block [ord::get_db_block]
    set reach [expr {int($reach_um * [$block getDbUnitsPerMicron])}]
    set leaf_places {}
    set added {}
    foreach net [leaf_nets $root_name] {
        dict set leaf_places [$net getName] [list $net [centre [[driver_of $net] getInst]]]
        dict set added [$net getName] 0
    }
    set moved 0
    dict for {name entry} $leaf_places {
        lassign $entry net origin
        set far {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_register [$iterm getInst]]
                && [distance [centre [$iterm getInst]] $origin] > $reach} {
                lappend far $iterm
            }
        }
        foreach iterm $far {
            set place [centre [$iterm getInst]]
            set target [nearest_leaf $place $net $leaf_places $reach $added $cap $max_sinks]
            if {$target eq ""} {
                continue
            }
            $iterm disconnect
            $iterm connect [lindex [dict get $leaf_places $target] 0]
            dict incr added $target
            incr moved
        }
    }
    utl::info FLW 987 "Long leaves of $root_name: $moved registers over $reach_um um from their leaf buffer moved to another leaf within reach."
    return $moved
}

# The leaf buffer nearest to a point, among {net origin} pairs
proc top::nearest_buffer {place leaf_places} {
    set best ""
    set chosen ""
    foreach entry $leaf_places {
        lassign $entry net origin
        set gap [distance $place $origin]
        if {$best eq "" || $gap < $best} {
            set best $gap
            set chosen [[driver_of $net] getInst]
        }
    }
    if {$chosen eq ""} {
        error "no leaf buffer to copy"
    }
    return $chosen
}

proc top::split_leaf {net reach leaf_places} {
    set buffer [[driver_of $net] getInst]
    set origin [centre $buffer]
    set groups {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set place [centre [$iterm getInst]]
        if {[distance $place $origin] <= $reach} {
            continue
        }
        set side [expr {[lindex $place 1] > [lindex $origin 1] ? "north" : "south"}]
        dict lappend groups $side $iterm
    }
    set copies 0
    dict for {side iterms} $groups {
        set x_sum 0
        set y_sum 0
        foreach iterm $iterms {
            lassign [centre [$iterm getInst]] x y
            incr x_sum $x
            incr y_sum $y
        }
        set count [llength $iterms]
        set centre [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
        set model [nearest_buffer $centre $leaf_places]
        set feed [[input_of $model] getNet]
        set name clkbuf_split_${side}_[$buffer getName]
        set copy [clock_buffer [$model getMaster] $name $feed {*}$centre]
        set copy_net [[$copy getFirstOutput] getNet]
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $copy_net
        }
        utl::info FLW 971 "[$net getName]: $count registers $side of [$buffer getName] to $name, fed like [$model getName]."
        incr copies
    }
    return $copies
}

proc top::split_long_leaves {root_name reach_um} {
    set block [ord::get_db_block]
    set reach [expr {int($reach_um * [$block getDbUnitsPerMicron])}]
    set added 0
    for {set round 1} {$round <= 3} {incr round} {
        set copies 0
        set leaves [leaf_nets $root_name]
        set leaf_places {}
        foreach net $leaves {
            lappend leaf_places [list $net [centre [[driver_of $net] getInst]]]
        }
        foreach net $leaves {
            incr copies [split_leaf $net $reach $leaf_places]
        }
        incr added $copies
        if {!$copies} {
            break
        }
    }
    utl::info FLW 972 "Long leaves of $root_name: $added buffer copies for registers over $reach_um um from their leaf buffer."
}

# FAR-FED LEAVES
# The builder places a parent at the centre of its leaves. Across the SRAM columns and along
# the notch, a leaf buffer can stand 60 to 126 um from its parent. Such an unbuffered feed
# makes its registers 60 to 70 ps later at SS than leaves fed over short wires, and fec port
# registers on it break the port skew bound of 50 ps.
# A leaf buffer fed over more than the bound takes the nearest feed net of the same depth,
# where that feed's driver stands at least the saving nearer. The leaf keeps its depth, so
# that its latency stays that of the tree; the shorter wire takes the delay away. A feed
# net takes at most two such leaves, so that its own load moves little.
proc top::buffer_depth {net} {
    set depth 0
    while {[set net [parent_net $net]] ne "NULL"} {
        incr depth
    }
    return $depth
}

proc top::refeed_far_leaves {root_name bound_um saving_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set bound [expr {int($bound_um * $dbu)}]
    set saving [expr {int($saving_um * $dbu)}]
    # {leaf buffer, feed net, depth} of each leaf; {feed net, driver's centre} by depth
    set leaves {}
    set feeds {}
    foreach net [leaf_nets $root_name] {
        set buffer [[driver_of $net] getInst]
        set feed [[input_of $buffer] getNet]
        set feeder [driver_of $feed]
        if {$feeder eq "NULL"} {
            continue
        }
        set depth [buffer_depth $net]
        lappend leaves [list $buffer $feed $depth]
        if {![dict exists $feeds $depth [$feed getName]]} {
            dict set feeds $depth [$feed getName] [list $feed [centre [$feeder getInst]]]
        }
    }
    set added {}
    set moved 0
    foreach leaf $leaves {
        lassign $leaf buffer feed depth
        set place [centre $buffer]
        set length [distance $place [lindex [dict get $feeds $depth [$feed getName]] 1]]
        if {$length <= $bound} {
            continue
        }
        set best ""
        set chosen ""
        dict for {name entry} [dict get $feeds $depth] {
            lassign $entry other_feed origin
            if {$other_feed eq $feed || ([dict exists $added $name] && [dict get $added $name] >= 2)} {
                continue
            }
            set gap [distance $place $origin]
            if {$best eq "" || $gap < $best} {
                set best $gap
                set chosen $other_feed
            }
        }
        if {$chosen eq "" || $best > $length - $saving} {
            utl::info FLW 989 [format "%s: fed over %.1f um; no feed of depth %d %.1f um nearer." \
                [$buffer getName] [expr {$length / 1000.0}] $depth $saving_um]
            continue
        }
        set iterm [input_of $buffer]
        $iterm disconnect
        $iterm connect $chosen
        dict incr added [$chosen getName]
        utl::info FLW 988 [format "%s: feed of %.1f um from %s replaced by %.1f um from %s." \
            [$buffer getName] [expr {$length / 1000.0}] [$feed getName] \
            [expr {$best / 1000.0}] [$chosen getName]]
        incr moved
    }
    utl::info FLW 990 "Far-fed leaves of $root_name: $moved leaf buffers take a nearer feed of their depth."
    return $moved
}

top::rehome_far_registers core_clock 35.0 6 28
top::split_long_leaves core_clock 35.0
top::refeed_far_leaves core_clock 60.0 20.0
top::attach_ram_clocks

# FAR FEEDS
# The far north and south ends of the logic column lie furthest from the root. There the
# builder's bottom nets run 90 to 130 um with up to 16 leaf buffers on them, and a leaf can
# stand 60 to 100 um from its feed with no other feed of its depth nearer. Such leaves take
# the clock 60 to 75 ps after the leaves near the root (SS, extracted), and set both the
# skew across levels and the insertion. The far leaves of one feed move to a copy of the
# feed's driver on the same parent net, so that they keep the tree's depth and lose the long
# unbuffered wire. The copy stands either at the centre of those leaves or halfway between
# the driver and that centre, whichever gives the earlier latest leaf by the estimate. The
# latest leaf counts over every leaf below the feed's parent net, since the copy loads that
# net too: a copy for one leaf across the SRAM column hung 50 um of wire on its parent net,
# and global routing then read that net's other leaves and an SRAM 90 ps later. A feed with
# one far leaf keeps it, and a copy that makes the latest leaf later is taken out again.
proc top::register_pins_of {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_register $inst]} {
            lappend pins [get_pins [$inst getName]/CLK]
        }
    }
    return $pins
}

# Mean late clock arrival (ps, slow corner) at the registers of each leaf net, by net name
proc top::leaf_arrivals {nets} {
    set arrivals {}
    foreach net $nets {
        set pins [register_pins_of $net]
        if {[llength $pins]} {
            dict set arrivals [$net getName] [mean_arrival $pins]
        }
    }
    return $arrivals
}

# The latest of the leaves' mean arrivals, after a new estimate of the wires
proc top::latest_leaf {leaf_nets} {
    estimate_parasitics -placement
    set latest ""
    foreach arrival [dict values [leaf_arrivals $leaf_nets]] {
        if {$latest eq "" || $arrival > $latest} {
            set latest $arrival
        }
    }
    return $latest
}

proc top::move_inputs {buffers net} {
    foreach buffer $buffers {
        set iterm [input_of $buffer]
        $iterm disconnect
        $iterm connect $net
    }
}

# Far leaf buffers by the name of their feed net
proc top::far_leaf_groups {root_name bound} {
    set groups {}
    foreach net [leaf_nets $root_name] {
        set buffer [[driver_of $net] getInst]
        set feed [[input_of $buffer] getNet]
        set feeder [driver_of $feed]
        if {$feeder eq "NULL" || ![is_clock_buffer [$feeder getInst]]} {
            continue
        }
        if {[distance [centre $buffer] [centre [$feeder getInst]]] > $bound} {
            dict lappend groups [$feed getName] $buffer
        }
    }
    return $groups
}

# Leaf nets whose chain of parent nets reaches the net "above"
proc top::leaves_below {root_name above} {
    set found {}
    foreach net [leaf_nets $root_name] {
        set parent [parent_net $net]
        while {$parent ne "NULL"} {
            if {$parent eq $above} {
                lappend found $net
                break
            }
            set parent [parent_net $parent]
        }
    }
    return $found
}

proc top::copy_far_feed {root_name feed buffers} {
    set feeder [[driver_of $feed] getInst]
    set leaf_nets [leaves_below $root_name [[input_of $feeder] getNet]]
    set x_sum 0
    set y_sum 0
    foreach buffer $buffers {
        lassign [centre $buffer] x y
        incr x_sum $x
        incr y_sum $y
    }
    set count [llength $buffers]
    set centre [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
    lassign [centre $feeder] feeder_x feeder_y
    set halfway [list [expr {($feeder_x + [lindex $centre 0]) / 2}] [expr {($feeder_y + [lindex $centre 1]) / 2}]]

    set before [latest_leaf $leaf_nets]
    set copy [clock_buffer [$feeder getMaster] clkbuf_far_[$feeder getName] \
        [[input_of $feeder] getNet] {*}$centre]
    set copy_net [[$copy getFirstOutput] getNet]
    move_inputs $buffers $copy_net
    set width [[$copy getMaster] getWidth]
    set best ""
    set best_place ""
    foreach place [list $centre $halfway] {
        $copy setLocation [expr {[lindex $place 0] - $width / 2}] [lindex $place 1]
        set latest [latest_leaf $leaf_nets]
        if {$best eq "" || $latest < $best} {
            set best $latest
            set best_place $place
        }
    }
    set name [$copy getName]
    if {$best >= $before} {
        utl::info FLW 956 [format "%s taken out: %d far leaves; latest leaf below its parent net %.1f ps before, %.1f ps at best with it." \
            $name $count $before $best]
        move_inputs $buffers $feed
        odb::dbInst_destroy $copy
        odb::dbNet_destroy $copy_net
        return 0
    }
    $copy setLocation [expr {[lindex $best_place 0] - $width / 2}] [lindex $best_place 1]
    set where [expr {$best_place eq $centre ? "at their centre" : "halfway to their centre"}]
    utl::info FLW 954 [format "%s %s: %d far leaves; latest leaf below its parent net %.1f ps before, %.1f ps after." \
        $name $where $count $before $best]
    return 1
}

proc top::copy_far_feeds {root_name bound_um} {
    set block [ord::get_db_block]
    set bound [expr {int($bound_um * [$block getDbUnitsPerMicron])}]
    set groups [far_leaf_groups $root_name $bound]
    set kept 0
    set tried 0
    dict for {feed_name buffers} $groups {
        if {[llength $buffers] < 2} {
            continue
        }
        incr tried
        incr kept [copy_far_feed $root_name [$block findNet $feed_name] $buffers]
    }
    utl::info FLW 957 "Far feeds of $root_name: $kept of $tried feed copies kept; [expr {[dict size $groups] - $tried}] feeds with one far leaf left as they are."
    return $kept
}

# LEAF BALANCE
# The builder balances the tree's levels, not its wires, so the leaves' arrivals still spread
# with their distance from the root. Each leaf whose registers take the clock more than the
# window before the latest leaf gets a clock buffer in front of its leaf buffer, beside it,
# one a pass, until it is within the window. The window is judged at SS with wires estimated
# from placement. One leaf's estimate differs from sign-off's extraction by about 10 ps (one
# standard deviation), and the window leaves room for that within the 100 ps limit. The
# latest leaf sets the insertion and is not moved. The padding raises the top registers'
# mean, and the delay buffers at the root that bring the top to the partitions follow that
# mean, so the latest leaf comes earlier from the top pin.
proc top::pad_leaf {buffer master_name pass} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [centre $buffer] x y
    set input [input_of $buffer]
    set name [$buffer getName]
    insert_buffer -buffer_cell $master_name -load_pins [get_pins $name/[[$input getMTerm] getName]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clkpad${pass}_$name -net_name clkpad${pass}_${name}_net
    # the pad's output net drives the leaf buffer: a clock net
    [[input_of $buffer] getNet] setSigType CLOCK
}

proc top::balance_leaves {root_name window_ps master_name passes} {
    set block [ord::get_db_block]
    set padded 0
    set first_spread ""
    for {set pass 1} {$pass <= $passes} {incr pass} {
        estimate_parasitics -placement
        set nets [leaf_nets $root_name]
        set arrivals [leaf_arrivals $nets]
        set values [dict values $arrivals]
        set latest [tcl::mathfunc::max {*}$values]
        set earliest [tcl::mathfunc::min {*}$values]
        if {$first_spread eq ""} {
            set first_spread [expr {$latest - $earliest}]
        }
        set floor [expr {$latest - $window_ps}]
        set early {}
        dict for {name arrival} $arrivals {
            if {$arrival < $floor} {
                lappend early $name
            }
        }
        utl::info FLW 958 [format "Leaf balance pass %d: %d leaves from %.1f to %.1f ps, %d before %.1f ps." \
            $pass [llength $values] $earliest $latest [llength $early] $floor]
        if {![llength $early]} {
            break
        }
        foreach name $early {
            pad_leaf [[driver_of [$block findNet $name]] getInst] $master_name $pass
            incr padded
        }
    }
    estimate_parasitics -placement
    set values [dict values [leaf_arrivals [leaf_nets $root_name]]]
    utl::info FLW 959 [format "Leaf balance of %s: %d clock buffers; leaf spread %.1f ps before, %.1f ps after (SS, estimated)." \
        $root_name $padded $first_spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    if {$pass > $passes} {
        utl::warn FLW 960 "Leaf balance of $root_name stopped after $passes passes with leaves before the window."
    }
}

# The tree's own arrivals from here on: the clocks propagate through the built tree.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
top::copy_far_feeds core_clock 60.0
top::balance_leaves core_clock 45.0 BUFx4f_ASAP7_75t_L 8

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

# SCAN CLOCK WIRE
# The scan_clk gate (an AND2 of scan_clk and test_mode) stands by the ports on the south
# edge. The core clock mux stands at the tree's root, 290 um north. Unbuffered, that wire
# gives the mux input 358 ps of slew at SS, over the 320 ps limit. Timing repair leaves
# clock nets alone, so buffers go in here, one every step along the wire from the mux back
# to the gate.
proc top::place_of_iterm {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        return [centre [$iterm getInst]]
    }
    return [list $x $y]
}

proc top::scan_gate_input {mux} {
    foreach iterm [$mux getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set feed [driver_of [$iterm getNet]]
        if {$feed ne "NULL" && [string match AND2* [[[$feed getInst] getMaster] getName]]} {
            return $iterm
        }
    }
    error "clock mux [$mux getName] has no input from an AND2 scan clock gate"
}

proc top::buffer_clock_wire {load master step_um prefix} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set step [expr {$step_um * $dbu}]
    set added 0
    while {$added < 8} {
        set driver [driver_of [$load getNet]]
        set from [place_of_iterm $load]
        set to [place_of_iterm $driver]
        set gap [distance $from $to]
        if {$gap <= $step} {
            break
        }
        set share [expr {double($step) / $gap}]
        set x [expr {([lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * $share) / $dbu}]
        set y [expr {([lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * $share) / $dbu}]
        set name ${prefix}_$added
        # insert_buffer wants the parasitics of the netlist as it stands
        estimate_parasitics -placement
        insert_buffer -buffer_cell $master -load_pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] \
            -location [list $x $y] -buffer_name $name -net_name ${name}_net
        # insert_buffer appends a number to the name, so the new buffer is found as the
        # load's driver
        [$load getNet] setSigType CLOCK
        set load [input_of [[driver_of [$load getNet]] getInst]]
        incr added
    }
    return $added
}

set scan_wire_buffers [top::buffer_clock_wire \
    [top::scan_gate_input [[top::driver_of [[ord::get_db_block] findNet core_clock]] getInst]] \
    BUFx12f_ASAP7_75t_L 80.0 scan_clock_wire]
utl::info FLW 973 "Scan clock wire to the core clock mux: $scan_wire_buffers buffers."

# PARTITION SCAN CLOCK PINS
# Each scan_clk pin joins the net of its partition's core_clk pin, so that in shift the
# partition's registers see the clock when they do in func, at every corner. The two pins
# stand two tracks apart on the partition's east edge, so that the net needs no wire round
# the partition: a 100 um wire round it makes lane_data into u_part0 miss hold in shift by
# up to 97 ps. A scan_clk pin fed apart from the core_clk pin misses as well:
# - fed by a buffer at the partition's south-east corner from that net, it gets its 80 um
#   feed buffered by repair and takes the clock 60 to 95 ps after the core_clk pin at FF;
#   lane_data's hold in shift then asks for 2,600 repair buffers;
# - fed by a buffer on the core tree's net whose arrival at SS comes closest, it takes a net
#   near the root, with long wires, and hold at FF asks for 5,000 delay cells.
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


source $::env(TOP_FLOW_DIR)/scan_reorder.tcl
top::reorder_chains

# CONSTRAINTS WITH THE TREE
# The port budgets count from the mean clock arrival once the tree is built. Later stages
# take the copy that this stage writes.
set ::clock_tree_built 1
source $::env(TOP_CONSTRAINTS)
estimate_parasitics -placement

# PARTITION CORE CLOCK PINS
# On the builder's macro tree, the core_clk pins take the clock 290 to 390 ps after the top
# pin at SS. The partitions' registers then stand from 45 ps before to 64 ps after the top's
# mean in flat timing. Here each partition's registers take its view's max_clock_tree_path
# after its pin, some 170 ps at SS. A pin earlier than the top registers' mean arrival less
# that insertion gets clock buffers in front of it, beside the pin, one at a time, until it
# is within 20 ps of that target. A BUFx12 with its wire adds about 40 ps at SS, so the pin
# ends within half a buffer of the target.
# A late pin is left as it is.
# The log names each late pin.
proc top::partition_insertion {} {
    set path [file join $::env(TOP_PART_VIEWS) dsk_part_ss.lib]
    set channel [open $path r]
    set text [read $channel]
    close $channel
    set start [string first {pin("core_clk")} $text]
    if {$start < 0} {
        error "$path: no pin core_clk"
    }
    set end [string first {pin("} $text [expr {$start + 1}]]
    set block [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
    set pattern {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}
    if {![regexp $pattern $block -> insertion]} {
        error "$path: core_clk has no max_clock_tree_path rise value"
    }
    return $insertion
}

proc top::late_arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late] || abs($late) > 1e6} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return $late
}

proc top::balance_partition_clocks {master_name most} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $master_name]
    set insertion [partition_insertion]
    set top_mean [mean_arrival [tree_pins core_clock]]
    set target [expr {$top_mean - $insertion}]
    utl::info FLW 974 [format "Partition core_clk pins: top registers' mean arrival %.1f ps, partition insertion %.1f ps, target %.1f ps." \
        $top_mean $insertion $target]
    foreach partition [instances_of dsk_part] {
        set name [$partition getName]
        set pin_iterm [$partition findITerm core_clk]
        lassign [place_of_iterm $pin_iterm] pin_x pin_y
        # beside the pin, outside the partition's east edge
        set x [expr {double([[$partition getBBox] xMax] + [$master getWidth] / 2 + $dbu) / $dbu}]
        set y [expr {double($pin_y) / $dbu}]
        set before [late_arrival [get_pins $name/core_clk]]
        set arrival $before
        set added 0
        while {$arrival < $target - 20.0 && $added < $most} {
            estimate_parasitics -placement
            insert_buffer -buffer_cell $master_name -load_pins [get_pins $name/core_clk] \
                -location [list $x $y] -buffer_name ${name}_clock_delay_$added -net_name ${name}_clock_delay_net_$added
            set driver [driver_of [$pin_iterm getNet]]
            [$driver getNet] setSigType CLOCK
            estimate_parasitics -placement
            set arrival [late_arrival [get_pins $name/core_clk]]
            incr added
        }
        if {$arrival > $target + 20.0} {
            utl::warn FLW 976 [format "%s/core_clk arrives at %.1f ps, %.1f ps after its target." $name $arrival [expr {$arrival - $target}]]
        }
        utl::info FLW 975 [format "%s/core_clk: %d buffers, arrival %.1f ps before, %.1f ps after, target %.1f ps." \
            $name $added $before $arrival $target]
    }
}

# The partitions' pins hang on a buffer of their own beside the clock mux, so that the mux's
# net takes one more input and no long wires: with the four feed wires on the mux's net, the
# top registers' mean arrival at SS rises from 562 to 632 ps (estimated after the tree). Each
# pin's wire from that buffer gets a clock buffer every 80 um back from the pin.
proc top::feed_partition_clocks {master step_um} {
    set block [ord::get_db_block]
    set root [$block findNet core_clock]
    if {$root eq "NULL" || [driver_of $root] eq "NULL"} {
        error "the core clock mux's net core_clock has no driver"
    }
    lassign [centre [[driver_of $root] getInst]] x y
    set feed [clock_buffer [[ord::get_db] findMaster $master] partition_clock_root $root $x $y]
    set feed_net [[$feed getFirstOutput] getNet]
    dict for {name old_net} $::top::partition_core_clocks {
        set pin_iterm [[$block findInst $name] findITerm core_clk]
        $pin_iterm connect $feed_net
        set added [buffer_clock_wire $pin_iterm $master $step_um clock_feed_$name]
        utl::info FLW 977 "$name/core_clk fed from partition_clock_root by $added buffers."
    }
}

# CORE TREE DELAY
# The feed to the far partitions cannot reach their target.
# At SS, extracted, the pins of u_part0 and u_part3 take the clock 198 and 212 ps after the
# mux's output, through buffered M5 wire over 190 to 240 um. They stand 52 and 66 ps after
# their target. Skew across levels then exceeds its 100 ps limit from the top's earliest
# register to u_part3's latest. Shift hold at lane_data into u_part3 and u_part0 misses by
# up to 49 ps.
# Clock buffers between the mux and the register tree's root delay every top register and
# SRAM alike, until the latest partition pin stands within 30 ps of the target. Each BUFx12
# adds about 23 ps to the top's mean at SS (wires estimated).
# The top's registers spread over 74 ps about their mean (routed, flat timing), a
# partition's over 11 ps. Skew across levels is least once the top's latest register meets
# the partitions' latest, with a partition's mean some 30 ps after the top's. Each further
# buffer only adds insertion (limit 600 ps).
# Port budgets count from a top register, so they move with it.
proc top::core_tree_loads {root feed_inst} {
    set loads {}
    foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal] || [$iterm getInst] eq $feed_inst} {
            continue
        }
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    if {![llength $loads]} {
        error "the core clock mux's net drives nothing but the partition feed"
    }
    return $loads
}

proc top::partition_lateness {insertion} {
    set top_mean [mean_arrival [tree_pins core_clock]]
    set target [expr {$top_mean - $insertion}]
    set latest ""
    foreach partition [instances_of dsk_part] {
        set arrival [late_arrival [get_pins [$partition getName]/core_clk]]
        if {$latest eq "" || $arrival > $latest} {
            set latest $arrival
        }
    }
    return [list [expr {$latest - $target}] $top_mean $latest]
}

proc top::delay_core_tree {master_name most} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set root [$block findNet core_clock]
    set feed_inst [$block findInst partition_clock_root]
    if {$feed_inst eq "NULL"} {
        error "no partition_clock_root buffer on the core clock mux's net"
    }
    lassign [centre [[driver_of $root] getInst]] x y
    set insertion [partition_insertion]
    set added 0
    while {1} {
        estimate_parasitics -placement
        lassign [partition_lateness $insertion] lateness top_mean latest
        utl::info FLW 978 [format "Core tree: %d delay buffers, top registers' mean %.1f ps, latest partition pin %.1f ps, %.1f ps after its target." \
            $added $top_mean $latest $lateness]
        if {$lateness <= 30.0 || $added >= $most} {
            break
        }
        insert_buffer -buffer_cell $master_name -load_pins [core_tree_loads $root $feed_inst] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name core_tree_delay_$added -net_name core_tree_delay_net_$added
        # the new buffer drives the old loads; its net is a clock net
        foreach iterm [$root getITerms] {
            if {[$iterm isInputSignal] && [$iterm getInst] ne $feed_inst} {
                [[[$iterm getInst] getFirstOutput] getNet] setSigType CLOCK
            }
        }
        incr added
    }
    if {$lateness > 30.0} {
        utl::warn FLW 979 [format "The latest partition pin stays %.1f ps after its target after %d delay buffers." $lateness $added]
    }
}

top::feed_partition_clocks BUFx16f_ASAP7_75t_L 80.0
top::delay_core_tree BUFx12_ASAP7_75t_L 4
top::balance_partition_clocks BUFx12_ASAP7_75t_L 8
top::attach_partition_scan_clocks

# The constraints are not read again: OpenSTA cannot replace an input delay with a reference
# pin. The port budgets count from a top register near the mean arrival, which the
# partitions' pins do not move.
estimate_parasitics -placement

# The reorder joined some scan inputs straight to a scan output that placement had buffered.
repair_design_helper

# REGISTER TREE IN SHIFT
# In shift, scan_clk reaches the register port's flops through the small reg_clk tree and
# every other flop through the core tree. The reg_clk flops are then 300 ps early: the
# register port's outputs miss hold by 200 ps against scan_clk's mean arrival, and the
# crossings into the core by 330 ps. Delay cells at the root of the reg_clk tree bring its
# mean arrival to the core tree's. In func, reg_clk's ports count from its own mean arrival,
# and its crossings ignore clock latency, so the delay costs nothing there.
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
# shift, it breaks its 800 ps bound into u_part3 by 90 ps. The stock repair leaves it alone;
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


set hold_margin [expr {$::env(HOLD_SLACK_MARGIN) / 2.0}]

# The partitions' rst_n pins first, so that the stock repair spends no pass on them.
top::mend_hold $hold_margin 4 u_part*/rst_n

# Removal of rst_n into the register port's reset synchroniser misses at the slow corner
# only; the fast corner's repair does not see it.
top::mend_hold $hold_margin 4 *reset_sync*/RESETN slow

# lane_data's shift hold next, with delay cells at the partition pins. Some 900 cells close
# all 512 missing pins of u_part0 and u_part3; they legalise within 10 um and leave setup
# as it is.
top::mend_hold $hold_margin 4 u_part*/lane_data*

# On a scan link whose hold it cannot fix, the stock hold repair can add 3,000 buffers in
# 3,400 passes without moving its slack. Its passes are capped; the endpoints it leaves get
# delay cells of their own, right at the pin, from top::mend_hold.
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
