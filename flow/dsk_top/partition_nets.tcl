# NETS TO AND FROM THE PARTITIONS
# Runs after global placement, ahead of the resizer's repair. No cell sits over a partition
# or an SRAM, and repair puts its buffers on a net's Steiner tree, so a net that crosses a
# partition gets one long hop there (155 um across u_part0 for the reset). Two kinds of net
# are buffered here, along the channels:
# - the reset from the rst_n port to the partitions' rst_n pins, on the south edge of each
#   partition, 480 um from the port for u_part3;
# - the status outputs sts_*, which run from each partition's east edge to the register
#   file in the foot of the L.
# The new cells and the nets between them are dont_touch, so that no later repair moves the
# trunk back over the partitions. The legaliser still places them on free sites.
namespace eval top {
    # The reset trunk's buffer and the spacing of its buffers, um. Closer buffers cost more
    # delay than the wire between them saves.
    variable trunk_master BUFx12f_ASAP7_75t_SL
    variable trunk_step 80.0
    # The buffer beside each status output pin
    variable status_master BUFx4f_ASAP7_75t_L
}

proc top::dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc top::microns_of {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# The partitions by name, south to north
proc top::partitions {} {
    set block [ord::get_db_block]
    set found {}
    foreach index {0 1 2 3} {
        set inst [$block findInst u_part$index]
        if {$inst eq "NULL"} {
            error "partition_nets: no instance u_part$index"
        }
        lappend found $inst
    }
    return $found
}

# x of the channel between the partitions' east edges and the SRAMs' west edges, um
proc top::east_channel_x {} {
    set east ""
    foreach part [partitions] {
        set edge [[$part getBBox] xMax]
        if {$east eq "" || $edge > $east} { set east $edge }
    }
    set west ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match fakeram* [[$inst getMaster] getName]]} continue
        set edge [[$inst getBBox] xMin]
        if {$west eq "" || $edge < $west} { set west $edge }
    }
    if {$west eq "" || $west <= $east} {
        error "partition_nets: no channel between the partitions and the SRAMs"
    }
    return [microns_of [expr {($east + $west) / 2}]]
}

# A new cell at a point, placed for the legaliser
proc top::new_cell {master_name name x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "partition_nets: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

# A net's name differs from every cell's: in SPEF, an internal node of a net named like a
# cell ("status_buffer_4:21") reads as a pin of that cell, and the SPEF reader drops it.
proc top::new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
    return $net
}

proc top::move_iterm {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# The net that buffer_ports made behind the rst_n port: the output of the port's buffer
proc top::reset_source {} {
    set port [[ord::get_db_block] findBTerm rst_n]
    if {$port eq "NULL"} {
        error "partition_nets: no port rst_n"
    }
    set sinks [[$port getNet] getITerms]
    if {[llength $sinks] != 1} {
        error "partition_nets: rst_n drives [llength $sinks] pins, not one port buffer"
    }
    set buffer [[lindex $sinks 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
        error "partition_nets: rst_n drives [$buffer getName], not a buffer"
    }
    return [[$buffer findITerm Y] getNet]
}

proc top::sink_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

# Buffers that timing-driven placement put on a net, once the net drives nothing, go: each
# one left without a load is deleted, and then the buffer before it is looked at.
proc top::prune_unloaded_buffers {net} {
    set removed 0
    while {$net ne "NULL" && [sink_count $net] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        set net $input
    }
    return $removed
}

# RESET TRUNK
# A chain of buffers up the east channel from the south edge to the channel below u_part3.
# The buffer in the channel below u_part1, u_part2 and u_part3 also drives that partition's
# rst_n pin, 25 um west along the channel. u_part0's pin is driven by the port's buffer,
# 60 um away. Timing-driven placement's buffers on the old tree go.
proc top::build_reset_trunk {} {
    variable trunk_master
    variable trunk_step
    set parts [partitions]
    set source [reset_source]
    set old_nets {}
    foreach part $parts {
        set iterm [$part findITerm rst_n]
        set net [$iterm getNet]
        if {$net ne $source} {
            lappend old_nets [$net getName]
            move_iterm $iterm $source
        }
    }
    set pruned 0
    # by name: pruning one net can delete another of the list
    foreach name [lsort -unique $old_nets] {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL"} {
            incr pruned [prune_unloaded_buffers $net]
        }
    }
    set x [east_channel_x]

    # stops of the trunk: the south edge's gap, then the middle of each channel between
    # two partitions
    set south_edge [[[lindex $parts 0] getBBox] yMin]
    set stops [list [list [microns_of [expr {$south_edge / 2}]] ""]]
    foreach index {1 2 3} {
        set below [[[lindex $parts [expr {$index - 1}]] getBBox] yMax]
        set above [[[lindex $parts $index] getBBox] yMin]
        lappend stops [list [microns_of [expr {($below + $above) / 2}]] [lindex $parts $index]]
    }

    # buffer points: each stop, with points between two stops at most trunk_step apart
    set points {}
    set previous_y ""
    foreach stop $stops {
        lassign $stop y part
        if {$previous_y ne ""} {
            set gaps [expr {int(ceil(($y - $previous_y) / $trunk_step))}]
            for {set step 1} {$step < $gaps} {incr step} {
                lappend points [list [expr {$previous_y + ($y - $previous_y) * $step / $gaps}] ""]
            }
        }
        lappend points [list $y $part]
        set previous_y $y
    }

    set input $source
    set count 0
    set cells {}
    set nets {}
    foreach point $points {
        lassign $point y part
        set inst [new_cell $trunk_master reset_trunk_$count $x $y]
        set output [new_net reset_trunk_${count}_net]
        [$inst findITerm A] connect $input
        [$inst findITerm Y] connect $output
        if {$part ne ""} {
            move_iterm [$part findITerm rst_n] $output
        }
        lappend cells reset_trunk_$count
        lappend nets reset_trunk_${count}_net
        set input $output
        incr count
    }
    set_dont_touch [get_cells $cells]
    set_dont_touch [get_nets $nets]
    utl::info FLW 983 [format "partition_nets: reset trunk of %d %s at x = %.2f um, %d placement buffers removed" \
        $count $trunk_master $x $pruned]
}

# STATUS OUTPUTS
# Each partition output sts_* drives a buffer beside its pin; the buffer drives the net that
# the pin drove.
proc top::buffer_status_outputs {} {
    variable status_master
    set count 0
    set cells {}
    set nets {}
    foreach part [partitions] {
        set part_name [$part getName]
        foreach iterm [$part getITerms] {
            set pin_name [[$iterm getMTerm] getName]
            if {![string match sts_* $pin_name] || ![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                error "partition_nets: $part_name/$pin_name has no pin shape"
            }
            set name status_buffer_$count
            # just east of the partition's edge, on the pin's row
            set inst [new_cell $status_master $name [expr {[microns_of $x] + 0.5}] [microns_of $y]]
            set stub [new_net ${name}_net]
            move_iterm $iterm $stub
            [$inst findITerm A] connect $stub
            [$inst findITerm Y] connect $net
            lappend cells $name
            lappend nets ${name}_net
            incr count
        }
    }
    if {$count == 0} {
        error "partition_nets: no sts_* output on the partitions"
    }
    set_dont_touch [get_cells $cells]
    set_dont_touch [get_nets $nets]
    utl::info FLW 984 "partition_nets: $count status outputs buffered at their pins by $status_master"
}

top::build_reset_trunk
top::buffer_status_outputs
