source [file join [file dirname [info script]] report_util.tcl]

namespace eval check {
    variable failures 0
    variable utilization_tolerance 3.0
    variable top_layer M6
    variable lane_buffer fakeregfile_128x64
    # hold room by each lane buffer: a strip this wide west of the keep-out, and five BUFx2
    # (0.0729 um2) for each of its 80 clocked inputs
    variable hold_strip 5.4
    variable hold_area [expr {80 * 5 * 0.0729}]
}

proc check::result {passed item detail} {
    variable failures
    if {!$passed} {
        incr failures
    }
    report::line [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
}

# SETTINGS
# The flow's settings file holds comments, blank lines and 'export NAME = value' lines, with
# =, ?= or :=. Any other line is an error, so that no setting goes unread.
proc check::read_settings {path} {
    set channel [open $path r]
    set settings {}
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        if {[regexp {^\s*(#.*)?$} $line]} {
            continue
        }
        if {![regexp {^export\s+([A-Z0-9_]+)\s*(\?=|:=|=)\s*(.*)$} $line -> name operator value]} {
            close $channel
            error "$path:$number: unparsed line: $line"
        }
        dict set settings $name [string trim $value]
    }
    close $channel
    return $settings
}

proc check::setting {settings name} {
    if {![dict exists $settings $name]} {
        error "the flow's settings have no $name"
    }
    return [dict get $settings $name]
}

# GEOMETRY
proc check::box_microns {box} {
    return [list [report::microns [$box xMin]] [report::microns [$box yMin]] \
        [report::microns [$box xMax]] [report::microns [$box yMax]]]
}

proc check::overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc check::lane_buffers {block} {
    variable lane_buffer
    set buffers {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $lane_buffer} {
            lappend buffers $inst
        }
    }
    if {[llength $buffers] != 4} {
        error "found [llength $buffers] lane buffers, not 4"
    }
    # south to north
    return [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} $buffers]
}

# UTILIZATION
proc check::utilization {block settings} {
    variable utilization_tolerance
    set target [setting $settings DSK_UTILIZATION]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
            continue
        }
        set area [expr {$area + [report::microns [$master getWidth]] * [report::microns [$master getHeight]]}]
    }
    lassign [box_microns [$block getCoreArea]] x0 y0 x1 y1
    set percent [expr {100.0 * $area / (($x1 - $x0) * ($y1 - $y0))}]
    result [expr {abs($percent - $target) <= $utilization_tolerance}] utilization \
        [format "%.1f%% of the core (cells, taps and macros), target %s%% +- %.0f" $percent $target $utilization_tolerance]
}

# LANE BUFFERS
proc check::lane_buffer_places {block settings} {
    lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
    set band [expr {($core_y1 - $core_y0) / 4.0}]
    set lane 0
    foreach inst [lane_buffers $block] {
        lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
        set orient [$inst getOrient]
        result [expr {$orient eq "R0" && [$inst isFixed]}] "buffer orientation" \
            "[$inst getName] $orient, [$inst getPlacementStatus] (R0 puts its pins to the west)"
        set centre [expr {($y0 + $y1) / 2}]
        set in_band [expr {$centre > $core_y0 + $lane * $band && $centre < $core_y0 + ($lane + 1) * $band}]
        set east [expr {$core_x1 - $x1 < 0.2 && $x1 <= $core_x1}]
        result [expr {$in_band && $east}] "buffer place" \
            [format "%s (%.2f %.2f) (%.2f %.2f) beside lane %d's band, on the core's east edge" \
                [$inst getName] $x0 $y0 $x1 $y1 $lane]
        incr lane
    }
}

# Cells stand on row boundaries once legalized; global placement leaves them anywhere.
proc check::legalized {block} {
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set origin [[$block getCoreArea] yMin]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
            continue
        }
        lassign [$inst getLocation] x y
        if {($y - $origin) % $row_height} {
            return 0
        }
    }
    return 1
}

# Rows stop MACRO_ROWS_HALO_X and _Y short of each buffer. Once cells are legalized, none
# may lie in that keep-out either.
proc check::keepouts {block settings} {
    set halo_x [setting $settings MACRO_ROWS_HALO_X]
    set halo_y [setting $settings MACRO_ROWS_HALO_Y]
    set legal [legalized $block]
    foreach inst [lane_buffers $block] {
        lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
        set keepout [list [expr {$x0 - $halo_x + 0.01}] [expr {$y0 - $halo_y + 0.01}] \
            [expr {$x1 + $halo_x - 0.01}] [expr {$y1 + $halo_y - 0.01}]]
        set rows 0
        foreach row [$block getRows] {
            if {[overlaps [box_microns [$row getBBox]] $keepout]} {
                incr rows
            }
        }
        set cells 0
        foreach other [$block getInsts] {
            if {$other ne $inst && [$other isPlaced] && [overlaps [box_microns [$other getBBox]] $keepout]} {
                incr cells
            }
        }
        set detail [format "%s: %d rows and %d cells within %.2f x %.2f um" [$inst getName] $rows $cells $halo_x $halo_y]
        if {!$legal} {
            append detail " (cells not legalized yet, so rows judged alone)"
            set cells 0
        }
        result [expr {$rows == 0 && $cells == 0}] "buffer keep-out" $detail
    }
}

# The free row area in a strip west of each buffer's keep-out, where its inputs get their
# hold buffers after the clock tree
proc check::hold_room {block settings} {
    variable hold_strip
    variable hold_area
    set halo_x [setting $settings MACRO_ROWS_HALO_X]
    foreach inst [lane_buffers $block] {
        lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
        set strip [list [expr {$x0 - $halo_x - $hold_strip}] $y0 [expr {$x0 - $halo_x}] $y1]
        set rows 0.0
        foreach row [$block getRows] {
            lassign [box_microns [$row getBBox]] rx0 ry0 rx1 ry1
            if {[overlaps [list $rx0 $ry0 $rx1 $ry1] $strip]} {
                set width [expr {min($rx1, [lindex $strip 2]) - max($rx0, [lindex $strip 0])}]
                set rows [expr {$rows + $width * ($ry1 - $ry0)}]
            }
        }
        set used 0.0
        foreach other [$block getInsts] {
            if {[[$other getMaster] isBlock] || ![$other isPlaced]} {
                continue
            }
            lassign [box_microns [$other getBBox]] cx0 cy0 cx1 cy1
            if {[overlaps [list $cx0 $cy0 $cx1 $cy1] $strip]} {
                set width [expr {min($cx1, [lindex $strip 2]) - max($cx0, [lindex $strip 0])}]
                set used [expr {$used + $width * ($cy1 - $cy0)}]
            }
        }
        set free [expr {$rows - $used}]
        result [expr {$free >= $hold_area}] "hold room" [format "%s: %.1f um2 free within %.1f um of the keep-out, %.1f needed" \
            [$inst getName] $free $hold_strip $hold_area]
    }
}

# PINS
# Each port's edge and layer, and for lane ports the band of its lane
proc check::pin_rule {name} {
    if {[regexp {^lane_(data|clk)([0-3])} $name -> kind lane]} {
        return [list west M4 $lane]
    }
    if {[regexp {^(dsk_|cfg_|sts_|core_clk$|scan_clk$)} $name]} {
        return [list east M6 ""]
    }
    if {[regexp {^(rst_n|test_mode|scan_en|scan_in)} $name]} {
        return [list south M5 ""]
    }
    if {[regexp {^scan_out} $name]} {
        return [list north M5 ""]
    }
    error "port $name has no pin rule"
}

proc check::edge_of {box die} {
    lassign $box x0 y0 x1 y1
    lassign $die dx0 dy0 dx1 dy1
    if {abs($x0 - $dx0) < 0.001} { return west }
    if {abs($x1 - $dx1) < 0.001} { return east }
    if {abs($y0 - $dy0) < 0.001} { return south }
    if {abs($y1 - $dy1) < 0.001} { return north }
    return inside
}

proc check::pins {block} {
    set die [box_microns [$block getDieArea]]
    lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
    set band [expr {($core_y1 - $core_y0) / 4.0}]
    lassign [lane_buffers $block] buffer0 buffer1 buffer2 buffer3
    set middle_low [lindex [box_microns [$buffer1 getBBox]] 1]
    set middle_high [lindex [box_microns [$buffer2 getBBox]] 3]
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        lassign [pin_rule $name] edge layer lane
        set pins [$bterm getBPins]
        if {![llength $pins]} {
            lappend wrong "$name unplaced"
            continue
        }
        foreach pin $pins {
            foreach box [$pin getBoxes] {
                set shape [box_microns $box]
                set y [expr {([lindex $shape 1] + [lindex $shape 3]) / 2}]
                set placed_layer [[$box getTechLayer] getName]
                set placed_edge [edge_of $shape $die]
                if {$placed_layer ne $layer || $placed_edge ne $edge} {
                    lappend wrong "$name $placed_edge $placed_layer"
                } elseif {$lane ne "" && ($y < $core_y0 + $lane * $band || $y > $core_y0 + ($lane + 1) * $band)} {
                    lappend wrong [format "%s outside lane %d's band (y %.2f)" $name $lane $y]
                } elseif {$edge eq "east" && ($y < $middle_low || $y > $middle_high)} {
                    lappend wrong [format "%s not over lane buffers 1 and 2 (y %.2f)" $name $y]
                }
            }
        }
        incr count
    }
    result [expr {![llength $wrong]}] "pin sides and layers" \
        "$count ports; [expr {[llength $wrong] ? [lrange $wrong 0 5] : {lanes west M4 in their bands, core ports east M6 over buffers 1 and 2, test south and north M5}}]"
}

# POWER GRID AND LAYERS
proc check::east_pin_span {block} {
    set low ""
    set high ""
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] eq "M6"} {
                    lassign [box_microns $box] x0 y0 x1 y1
                    set low [expr {$low eq "" ? $y0 : min($low, $y0)}]
                    set high [expr {$high eq "" ? $y1 : max($high, $y1)}]
                }
            }
        }
    }
    if {$low eq ""} {
        error "no pin on M6"
    }
    return [list $low $high]
}

# Supply shapes as {layer x0 y0 x1 y1}
proc check::supply_shapes {block} {
    set shapes {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia]} {
                    continue
                }
                lappend shapes [list [[$box getTechLayer] getName] {*}[box_microns $box] [$net getName]]
            }
        }
    }
    if {![llength $shapes]} {
        error "no power grid"
    }
    return $shapes
}

proc check::power_grid {block} {
    variable top_layer
    set shapes [supply_shapes $block]
    lassign [east_pin_span $block] span_low span_high
    set crossing 0
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        if {$layer eq "M6" && $y0 < $span_high && $y1 > $span_low} {
            incr crossing
        }
    }
    result [expr {$crossing == 0}] "no M6 strap at pins" \
        [format "%d M6 supply shapes across the east pin span %.2f to %.2f um" $crossing $span_low $span_high]

    foreach inst [lane_buffers $block] {
        set box [box_microns [$inst getBBox]]
        set nets {}
        foreach shape $shapes {
            if {[lindex $shape 0] eq "M5" && [overlaps [lrange $shape 1 4] $box]} {
                dict incr nets [lindex $shape 5]
            }
        }
        result [expr {[dict size $nets] == 2}] "straps over buffer" "[$inst getName]: M5 straps of [dict keys $nets]"
    }

    set tech [[ord::get_db] getTech]
    set limit [[$tech findLayer $top_layer] getRoutingLevel]
    set above {}
    foreach shape $shapes {
        if {[[$tech findLayer [lindex $shape 0]] getRoutingLevel] > $limit} {
            lappend above [lindex $shape 0]
        }
    }
    foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $limit} {
                    lappend above [$bterm getName]
                }
            }
        }
    }
    result [expr {![llength $above]}] "layers to $top_layer" "shapes and pins above $top_layer: [llength $above]"
}

proc check::routing_layer {settings} {
    variable top_layer
    set layer [setting $settings MAX_ROUTING_LAYER]
    result [expr {$layer eq $top_layer}] "routing layer limit" "MAX_ROUTING_LAYER = $layer"
}

# SCAN
proc check::is_scan_flop {inst} {
    return [string match SDFHx*_ASAP7_75t_* [[$inst getMaster] getName]]
}

proc check::net_of {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

# Nets reached from a net through buffers and inverters, the net itself first
proc check::buffered_nets {net} {
    set nets [list $net]
    set pending [list $net]
    for {set depth 0} {$depth < 8 && [llength $pending]} {incr depth} {
        set next {}
        foreach current $pending {
            foreach iterm [$current getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                    set output [[$inst getFirstOutput] getNet]
                    if {$output ne "NULL"} {
                        lappend next $output
                        lappend nets $output
                    }
                }
            }
        }
        set pending $next
    }
    return $nets
}

# The scan flop whose SI a net feeds, through buffers and inverters; empty at a port
proc check::next_in_chain {net} {
    foreach current [buffered_nets $net] {
        foreach iterm [$current getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop [$iterm getInst]]} {
                return [$iterm getInst]
            }
        }
    }
    return ""
}

proc check::reaches_port {net port} {
    foreach current [buffered_nets $net] {
        foreach bterm [$current getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
    }
    return 0
}

# The first cell behind a clock pin that is no buffer: the domain's clock mux before the tree
proc check::clock_root {inst} {
    set net [net_of $inst CLK]
    for {set depth 0} {$depth < 20} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
            return [expr {$driver eq "" ? [$net getName] : [$driver getName]}]
        }
        set net [[$driver findITerm A] getNet]
    }
    error "no end to the clock tree behind [$inst getName]"
}

proc check::scan {block} {
    set scan_flops {}
    set plain {}
    set unstitched 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[is_scan_flop $inst]} {
            dict set scan_flops [$inst getName] 0
            if {[net_of $inst SI] eq [net_of $inst QN]} {
                incr unstitched
            }
        } elseif {[regexp {^DFFH} $master]} {
            lappend plain [$inst getName]
        }
    }
    result [expr {[dict size $scan_flops] > 0 && ![llength $plain]}] "scan flops" \
        "[dict size $scan_flops] scan flops, [llength $plain] plain flops without reset left out"
    if {$unstitched == [dict size $scan_flops]} {
        result 1 "scan chains" "not stitched yet: each scan input takes its own flop's output"
        return
    }

    set chains 0
    set problems {}
    for {set chain 0} {$chain < 8} {incr chain} {
        set port [$block findBTerm scan_in\[$chain\]]
        if {$port eq "NULL"} {
            lappend problems "no port scan_in\[$chain\]"
            continue
        }
        set flop [next_in_chain [$port getNet]]
        set length 0
        set roots {}
        set last ""
        while {$flop ne ""} {
            set name [$flop getName]
            if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
                lappend problems "chain $chain meets $name twice"
                break
            }
            dict set scan_flops $name 1
            dict set roots [clock_root $flop] 1
            incr length
            set last $flop
            set flop [next_in_chain [net_of $flop QN]]
        }
        if {$last eq "" || ![reaches_port [net_of $last QN] scan_out\[$chain\]]} {
            lappend problems "chain $chain does not reach scan_out\[$chain\]"
            continue
        }
        if {[regexp {(^|/)stage1([^A-Za-z0-9_/]|$)} [$last getName]]} {
            lappend problems "chain $chain ends on a synchroniser's first stage [$last getName]"
        }
        if {[dict size $roots] != 1} {
            lappend problems "chain $chain runs through [dict size $roots] clock domains"
        }
        report::line [format "     chain %d: %4d flops, domain %s" $chain $length [dict keys $roots]]
        incr chains
    }
    set outside [llength [lmap {name used} $scan_flops { if {$used} continue; set name }]]
    result [expr {$chains == 8 && ![llength $problems] && $outside == 0}] "scan chains" \
        "$chains of 8 chains from scan_in to scan_out, $outside scan flops outside them [lrange $problems 0 3]"
}

# MAIN
set odb [report::required_file DSK_ODB]
set settings [check::read_settings [report::required_file DSK_CONFIG]]
read_db $odb
set block [ord::get_db_block]
report::line "Floorplan and scan check of $odb"
check::routing_layer $settings
check::utilization $block $settings
check::lane_buffer_places $block $settings
check::keepouts $block $settings
check::hold_room $block $settings
check::pins $block
check::power_grid $block
check::scan $block
report::write [report::required_env DSK_REPORT]
if {$check::failures} {
    error "$check::failures floorplan or scan checks failed"
}
