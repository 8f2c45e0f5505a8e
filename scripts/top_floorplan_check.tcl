source [file join [file dirname [info script]] report_util.tcl]

# Top floorplan and scan check, on a top database from global placement on.
# Inputs (environment):
#   DSK_ODB      the top's database
#   DSK_CONFIG   the top's flow settings (flow/dsk_top/config.mk)
#   DSK_REPORT   the report to write
# Each item prints one PASS or FAIL line. The script stops with an error on any FAIL, and on
# anything it cannot read: a missing port, instance, pin or setting is a failure.

namespace eval check {
    variable failures 0
    variable chains 8
    variable partitions {u_part0 u_part1 u_part2 u_part3}
    variable top_layer M7
    variable ram fakeram7_64x256
    # a pin's centre lies within this distance of its edge, um
    variable edge_tolerance 0.5
}

proc check::result {passed item detail} {
    variable failures
    if {!$passed} {
        incr failures
    }
    report::line [format "%-4s %-26s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
}

# SETTINGS
# Only 'export NAME = value' lines are read. MAX_ROUTING_LAYER must be among them.
proc check::setting {path name} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    foreach line [split $text "\n"] {
        if {[regexp "^export\\s+$name\\s*(\\?=|:=|=)\\s*(\\S+)" $line -> operator value]} {
            return $value
        }
    }
    error "$path sets no $name"
}

# OUTLINE
# The die is an L: three distinct x and three distinct y values.
proc check::outline {block} {
    set points [[$block getDieAreaPolygon] getPoints]
    set xs {}
    set ys {}
    for {set index 0} {$index < [$points size]} {incr index} {
        lappend xs [report::microns [[$points get $index] getX]]
        lappend ys [report::microns [[$points get $index] getY]]
    }
    set xs [lsort -unique -real $xs]
    set ys [lsort -unique -real $ys]
    if {[llength $xs] != 3 || [llength $ys] != 3} {
        error "the die outline is not an L: x [join $xs {, }], y [join $ys {, }]"
    }
    return [list {*}$xs {*}$ys]
}

# the centre of a port's first placed pin, um, and its layer
proc check::pin_place {bterm} {
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] eq "NONE"} continue
        set box [lindex [$bpin getBoxes] 0]
        set x [report::microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [report::microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        return [list $x $y [[$box getTechLayer] getName]]
    }
    error "port [$bterm getName] has no placed pin"
}

proc check::ports_matching {block pattern} {
    set found [lmap bterm [$block getBTerms] {
        expr {[string match $pattern [$bterm getName]] ? $bterm : [continue]}
    }]
    if {![llength $found]} {
        error "no port matches $pattern"
    }
    return $found
}

# PORT SIDES
# Every port of a group lies on its edge: x or y within the tolerance of the edge's line,
# and the other coordinate within the edge's span.
proc check::ports_on_edge {block item patterns axis line low high} {
    variable edge_tolerance
    set misses {}
    set ports {}
    foreach pattern $patterns {
        lappend ports {*}[ports_matching $block $pattern]
    }
    foreach bterm $ports {
        lassign [pin_place $bterm] x y
        set across [expr {$axis eq "x" ? $x : $y}]
        set along [expr {$axis eq "x" ? $y : $x}]
        if {abs($across - $line) > $edge_tolerance || $along < $low || $along > $high} {
            lappend misses [format "%s at (%.2f, %.2f)" [$bterm getName] $x $y]
        }
    }
    set detail [format "%d ports %s, %s = %.2f um, %s from %.2f to %.2f um" [llength $ports] [join $patterns {, }] \
        $axis $line [expr {$axis eq "x" ? "y" : "x"}] $low $high]
    if {[llength $misses]} {
        append detail "; off the edge: [join [lrange $misses 0 4] {; }]"
    }
    result [expr {![llength $misses]}] $item $detail
}

# LAYERS
# The flow routes up to M7, and no port lies above it.
proc check::routing_layer {block config} {
    variable top_layer
    set configured [setting $config MAX_ROUTING_LAYER]
    result [expr {$configured eq $top_layer}] top-routing-layer "MAX_ROUTING_LAYER $configured, $top_layer expected"

    set tech [[ord::get_db] getTech]
    set limit [[$tech findLayer $top_layer] getRoutingLevel]
    set above {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        lassign [pin_place $bterm] x y layer
        if {[[$tech findLayer $layer] getRoutingLevel] > $limit} {
            lappend above "[$bterm getName] on $layer"
        }
    }
    result [expr {![llength $above]}] port-layers \
        "[llength $above] signal ports above $top_layer[expr {[llength $above] ? ": [join [lrange $above 0 4] {, }]" : ""}]"
}

# SRAM ORIENTATION
# fakeram7_64x256 has its signal pins on one vertical edge. Each SRAM's pins face west,
# toward its partition, which lies west of it with the same instance number.
proc check::instance_number {inst} {
    if {![regexp {^\D*(\d+)} [lindex [split [$inst getName] "./"] 0] -> number]} {
        error "[$inst getName] has no instance number"
    }
    return $number
}

proc check::sram_orientation {block} {
    variable ram
    set partition_east {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "dsk_part"} {
            dict set partition_east [instance_number $inst] [report::microns [[$inst getBBox] xMax]]
        }
    }
    set count 0
    set wrong {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $ram} continue
        incr count
        set box [$inst getBBox]
        set west [report::microns [$box xMin]]
        set middle [report::microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set sum 0.0
        set pins 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set pin_box [$iterm getBBox]
            set sum [expr {$sum + [report::microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]}]
            incr pins
        }
        if {$pins == 0} {
            error "[$inst getName] has no signal pins"
        }
        set number [instance_number $inst]
        if {![dict exists $partition_east $number]} {
            error "[$inst getName] has no partition u_part$number"
        }
        set pins_x [expr {$sum / $pins}]
        if {$pins_x >= $middle || [dict get $partition_east $number] > $west} {
            lappend wrong [format "%s (%s): pins at x %.2f, centre %.2f, partition east %.2f, SRAM west %.2f um" \
                [$inst getName] [$inst getOrient] $pins_x $middle [dict get $partition_east $number] $west]
        }
    }
    if {$count != 8} {
        error "$count SRAMs $ram, 8 expected"
    }
    set detail "$count SRAMs, pins toward the partition west of each"
    if {[llength $wrong]} {
        set detail "[llength $wrong] of $count face away: [join [lrange $wrong 0 2] {; }]"
    }
    result [expr {![llength $wrong]}] sram-orientation $detail
}

# SCAN CHAINS
# Chain k runs scan_in[k] -> u_part0 .. u_part3 (scan_in[k] to scan_out[k]) -> the top's scan
# flops (SI in, QN out) -> scan_out[k]. Buffers and inverters may stand between. Each net is
# searched through one-input cells for the next scan element.
proc check::is_scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

proc check::signal_iterms {inst io} {
    return [lmap iterm [$inst getITerms] {
        expr {[$iterm getSigType] in {POWER GROUND} || [$iterm getIoType] ne $io ? [continue] : $iterm}
    }]
}

# the scan elements that a net reaches through buffers and inverters: a list of
# {kind inst pin-name}; kind is flop, partition or port
proc check::next_elements {net bit} {
    set found {}
    set seen {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {$current eq "NULL" || [dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port NULL [$bterm getName]]
            }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {[is_scan_flop $inst]} {
                if {$pin eq "SI"} { lappend found [list flop $inst SI] }
            } elseif {$master eq "dsk_part"} {
                if {$pin eq "scan_in\[$bit\]"} { lappend found [list partition $inst $pin] }
            } elseif {[llength [signal_iterms $inst INPUT]] == 1 && [llength [signal_iterms $inst OUTPUT]] == 1} {
                lappend queue [[lindex [signal_iterms $inst OUTPUT] 0] getNet]
            }
        }
    }
    return $found
}

proc check::trace_chain {block bit} {
    variable partitions
    set bterm [$block findBTerm "scan_in\[$bit\]"]
    if {$bterm eq "NULL"} {
        error "no port scan_in\[$bit\]"
    }
    set net [$bterm getNet]
    set visited_partitions {}
    set flops 0
    set visited_flops {}
    while {1} {
        set next [next_elements $net $bit]
        if {[llength $next] != 1} {
            return [list $visited_partitions $flops "net [$net getName] reaches [llength $next] scan elements, 1 expected"]
        }
        lassign [lindex $next 0] kind inst pin
        switch $kind {
            port {
                if {$pin ne "scan_out\[$bit\]"} {
                    return [list $visited_partitions $flops "ends on $pin, scan_out\[$bit\] expected"]
                }
                return [list $visited_partitions $flops ""]
            }
            partition {
                lappend visited_partitions [$inst getName]
                set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
            }
            flop {
                if {[dict exists $visited_flops [$inst getName]]} {
                    return [list $visited_partitions $flops "loops at [$inst getName]"]
                }
                dict set visited_flops [$inst getName] 1
                incr flops
                set net [[$inst findITerm QN] getNet]
            }
        }
    }
}

proc check::scan_chains {block} {
    variable chains
    variable partitions
    set total 0
    for {set bit 0} {$bit < $chains} {incr bit} {
        lassign [trace_chain $block $bit] visited flops problem
        incr total $flops
        set passed [expr {$problem eq "" && $visited eq $partitions}]
        set detail "through [expr {[llength $visited] ? [join $visited { }] : "no partition"}], $flops top flops"
        if {$visited ne $partitions} {
            append detail "; $partitions expected in order"
        }
        if {$problem ne ""} {
            append detail "; $problem"
        }
        result $passed "scan-chain-$bit" $detail
    }
    set all 0
    foreach inst [$block getInsts] {
        if {[is_scan_flop $inst]} { incr all }
    }
    result [expr {$total == $all}] scan-flops-on-chains "$total of $all top scan flops on the $chains chains"
}

# MAIN
set odb [report::required_file DSK_ODB]
set config [report::required_file DSK_CONFIG]
read_db $odb
set block [ord::get_db_block]
lassign [check::outline $block] west notch_x east south floor_y north

report::line "Top floorplan and scan check of $odb"
report::line [format "L outline: x %.2f, %.2f, %.2f um; y %.2f, %.2f, %.2f um" $west $notch_x $east $south $floor_y $north]

# The lanes enter on the west edge. fec2 and fec3 leave on the notch's west wall, fec0 and
# fec1 on its floor. The register port lies on the south edge under the foot.
check::ports_on_edge $block lane-pins-west lane_* x $west $south $north
check::ports_on_edge $block fec0-notch-floor fec0_* y $floor_y $notch_x $east
check::ports_on_edge $block fec1-notch-floor fec1_* y $floor_y $notch_x $east
check::ports_on_edge $block fec2-notch-wall fec2_* x $notch_x $floor_y $north
check::ports_on_edge $block fec3-notch-wall fec3_* x $notch_x $floor_y $north
check::ports_on_edge $block register-port-south {reg_addr* reg_wdata* reg_req reg_wr reg_ack reg_rdata*} \
    y $south $notch_x $east
check::routing_layer $block $config
check::sram_orientation $block
check::scan_chains $block

set verdict [expr {$check::failures ? "FAIL: $check::failures items" : "PASS: every item"}]
report::line $verdict
report::write [report::required_env DSK_REPORT]
if {$check::failures} {
    error "top floorplan check: $check::failures items failed"
}
