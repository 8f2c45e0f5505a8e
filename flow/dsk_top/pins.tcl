# ORFS sources hooks inside a procedure: the shared names are global.
global block dbu tracks pin_length
set block [ord::get_db_block]
set dbu [[ord::get_db] getDbuPerMicron]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# matching ports in bus order
proc ports_matching {pattern} {
    set found {}
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        if {![string match $pattern $name]} continue
        set bit 0
        regexp {\[(\d+)\]$} $name -> bit
        lappend found [list [regsub {\[\d+\]$} $name ""] $bit $name]
    }
    if {![llength $found]} {
        utl::error FLW 911 "pins: no port matches $pattern"
    }
    return [lmap entry [lsort -index 1 -integer [lsort -index 0 $found]] { lindex $entry 2 }]
}

proc layer_of_iterm {iterm} {
    set box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    return [[$box getTechLayer] getName]
}

# track offset, pitch and minimum width, um
set tracks {M4 {0.012 0.048 0.024} M5 {0.012 0.048 0.024} M6 {0.016 0.064 0.032}}
set pin_length 0.240

# One pin on an edge of the L, on the nearest track to $along, wholly inside the die.
# The edge is west, south, wall (the notch's west wall, die to its west) or floor (the
# notch's floor, die below it). place_pin's -force_to_die_boundary knows only the
# outline's bounding box, so the place is given exactly.
proc put_pin {name layer edge along} {
    global tracks pin_length west notch_x south floor_y
    lassign [dict get $tracks $layer] offset pitch width
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    if {$edge eq "wall"} {
        set along [clear_of_ground_rails $along $pitch]
    }
    switch $edge {
        west { set location [list [expr {$west + $pin_length / 2}] $along] }
        wall { set location [list [expr {$notch_x - $pin_length / 2}] $along] }
        south { set location [list $along [expr {$south + $pin_length / 2}]] }
        floor { set location [list $along [expr {$floor_y - $pin_length / 2}]] }
    }
    set size [expr {$edge in {west wall} ? [list $pin_length $width] : [list $width $pin_length]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
}

# The grid's last M5 straps stand at the notch's wall, with a via stack on every VSS rail.
# Their M4 pads sit on M4 tracks, and detailed routing leaves a wall pin on such a track
# shorted or within spacing of VSS. A wall pin therefore keeps two M4 tracks from each VSS
# rail: the rails lie every 0.54 um from the core's south edge.
proc clear_of_ground_rails {y pitch} {
    set period [expr {2 * 0.270}]
    set first_rail $::env(TOP_CORE_MARGIN)
    set clearance [expr {2 * $pitch}]
    for {set step 0} {$step <= 6} {incr step} {
        foreach sign {1 -1} {
            set candidate [expr {$y + $sign * $step * $pitch}]
            set phase [expr {fmod($candidate - $first_rail, $period)}]
            if {$phase < 0} {
                set phase [expr {$phase + $period}]
            }
            if {min($phase, $period - $phase) >= $clearance - 1e-6} {
                return $candidate
            }
        }
    }
    utl::error FLW 916 "pins: no M4 track near y = $y um clears the VSS rails"
}

# even spread along one edge
proc spread {ports layer edge start end} {
    set count [llength $ports]
    set index 0
    foreach port $ports {
        put_pin $port $layer $edge [expr {$start + ($end - $start) * ($index + 0.5) / $count}]
        incr index
    }
}

# OUTLINE CORNERS
set points [[$block getDieAreaPolygon] getPoints]
set xs {}
set ys {}
for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend xs [microns [$point getX]]
    lappend ys [microns [$point getY]]
}
set xs [lsort -unique -real $xs]
set ys [lsort -unique -real $ys]
if {[llength $xs] != 3 || [llength $ys] != 3} {
    utl::error FLW 912 "pins: the die is not the L of outline.tcl"
}
global west notch_x east south floor_y north
lassign $xs west notch_x east
lassign $ys south floor_y north

# LANE PINS
# in line with the partition's own lane pins, on their layer
foreach port [ports_matching lane_*] {
    set net [[$block findBTerm $port] getNet]
    set target ""
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "dsk_part"} { set target $iterm }
    }
    if {$target eq ""} {
        utl::error FLW 913 "pins: $port reaches no partition pin"
    }
    set box [$target getBBox]
    put_pin $port [layer_of_iterm $target] west [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# FEC OUTPUTS
# fec2 and fec3 on the notch's west wall beside their SRAMs, fec0 and fec1 on its floor
proc ram_span {index} {
    set low 1e9
    set high -1e9
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
        if {![regexp {^\D*(\d+)} [lindex [split [$inst getName] "/."] 0] -> number] || $number != $index} continue
        set box [$inst getBBox]
        set low [expr {min($low, [microns [$box yMin]])}]
        set high [expr {max($high, [microns [$box yMax]])}]
    }
    return [list $low $high]
}

foreach index {2 3} {
    lassign [ram_span $index] low high
    set ports [concat [ports_matching fec${index}_data*] [ports_matching fec${index}_valid] \
        [ports_matching fec${index}_sof] [ports_matching fec${index}_som]]
    spread $ports M4 wall $low $high
}

set floor_middle [expr {($notch_x + $east) / 2.0}]
foreach {index x0 x1} [list 0 $notch_x $floor_middle 1 $floor_middle $east] {
    set ports [concat [ports_matching fec${index}_data*] [ports_matching fec${index}_valid] \
        [ports_matching fec${index}_sof] [ports_matching fec${index}_som]]
    spread $ports M5 floor [expr {$x0 + 1.0}] [expr {$x1 - 1.0}]
}

# SOUTH EDGE
# each scan_in under u_part0's own
foreach port [ports_matching scan_in*] {
    set net [[$block findBTerm $port] getNet]
    set x ""
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "dsk_part"} {
            set box [$iterm getBBox]
            set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
    }
    if {$x eq ""} {
        utl::error FLW 914 "pins: $port reaches no partition pin"
    }
    put_pin $port M5 south $x
}

# clocks, reset, test controls, scan outputs
set controls [concat [ports_matching scan_out*] [ports_matching core_clk] [ports_matching scan_clk] \
    [ports_matching reg_clk] [ports_matching rst_n] [ports_matching test_mode] [ports_matching scan_en]]
spread $controls M5 south [expr {$notch_x - 40.0}] [expr {$notch_x - 10.0}]

# register port under the foot
set register_port [concat [ports_matching reg_addr*] [ports_matching reg_wdata*] [ports_matching reg_req] \
    [ports_matching reg_wr] [ports_matching reg_ack] [ports_matching reg_rdata*]]
spread $register_port M5 south [expr {$notch_x + 2.0}] [expr {$east - 2.0}]

# every port placed
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set placed 0
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ne "NONE"} { set placed 1 }
    }
    if {!$placed} {
        utl::error FLW 915 "pins: [$bterm getName] has no place"
    }
}
