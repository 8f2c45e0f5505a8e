source $::env(DSK_PART_DIR)/common.tcl

# Track grids in microns: offset, pitch and minimum width
namespace eval dsk {
    variable tracks {M4 {0.012 0.048 0.024} M5 {0.012 0.048 0.024} M6 {0.016 0.064 0.032}}
    variable pin_length 0.240
}

proc dsk::bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc dsk::port_bits {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    if {![llength $names]} {
        error "no port matches $pattern"
    }
    return [lsort -dictionary $names]
}

# Pins in order along one edge, $step tracks apart, the row centred on $centre (microns along
# the edge). An empty name keeps its place free.
proc dsk::place_edge_pins {names edge layer step centre} {
    variable tracks
    variable pin_length
    lassign [dict get $tracks $layer] offset pitch width
    set die [[ord::get_db_block] getDieArea]
    set die_x1 [microns [$die xMax]]
    set die_y1 [microns [$die yMax]]
    set spacing [expr {$step * $pitch}]
    set start [expr {$centre - ([llength $names] - 1) * $spacing / 2.0}]
    set track [expr {round(($start - $offset) / $pitch)}]
    foreach name $names {
        set along [expr {$offset + $track * $pitch}]
        incr track $step
        if {$name eq ""} {
            continue
        }
        switch $edge {
            west { set location [list [expr {$pin_length / 2}] $along]; set size [list $pin_length $width] }
            east { set location [list [expr {$die_x1 - $pin_length / 2}] $along]; set size [list $pin_length $width] }
            south { set location [list $along [expr {$pin_length / 2}]]; set size [list $width $pin_length] }
            north { set location [list $along [expr {$die_y1 - $pin_length / 2}]]; set size [list $width $pin_length] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    }
}

proc dsk::check_all_placed {} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
            error "port [$bterm getName] has no place in the pin plan"
        }
    }
}

# WEST: each lane's data and clock at the middle of its band, M4, four tracks a pin
foreach lane $dsk::lanes {
    set data [dsk::bus lane_data$lane 64]
    set names [concat [lrange $data 0 31] lane_clk$lane [lrange $data 32 63]]
    lassign [dsk::band_rows $lane] band_y0 band_y1
    dsk::place_edge_pins $names west M4 4 [expr {($band_y0 + $band_y1) / 2}]
}

# EAST: the output column, the top's hold and the two core-side clocks at mid-height over
# lane buffers 1 and 2, M6, two tracks a pin. No power strap crosses this span on M6. Two
# free places each side keep the clocks apart from the data. scan_clk stands beside core_clk:
# the top joins both pins to one net, which then needs no wire round the partition.
set east [concat \
    [dsk::bus dsk_data 128] dsk_valid dsk_sof dsk_last dsk_hold \
    {{} {}} core_clk {{} {}} scan_clk {{} {}} \
    [dsk::port_bits cfg_window*] cfg_clear [dsk::port_bits sts_*]]
lassign [dsk::core_box] core_x0 core_y0 core_x1 core_y1
dsk::place_edge_pins $east east M6 2 [expr {($core_y0 + $core_y1) / 2}]

# SOUTH AND NORTH: reset, test control and the chain ends over the core strip, M5, four
# tracks a pin. Each chain enters at the south and leaves at the north, so the top passes it
# straight up through the stacked partitions.
set south_centre [expr {$core_x0 + 0.65 * ($core_x1 - $core_x0)}]
dsk::place_edge_pins [concat rst_n test_mode scan_en [dsk::bus scan_in 8]] south M5 4 $south_centre
dsk::place_edge_pins [dsk::bus scan_out 8] north M5 4 $south_centre

dsk::check_all_placed
