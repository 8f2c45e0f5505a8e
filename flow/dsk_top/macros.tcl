# ORFS sources hooks inside a procedure: the shared names are global.
global block dbu
set block [ord::get_db_block]
set dbu [[ord::get_db] getDbuPerMicron]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    return $found
}

# first number of the first name component: u_part2, u_buffer2/u_ram_odd.u_ram
proc instance_index {inst} {
    if {![regexp {^\D*(\d+)} [lindex [split [$inst getName] "/."] 0] -> index]} {
        utl::error FLW 902 "macros: no instance number in [$inst getName]"
    }
    return $index
}

set partitions [lsort -command {apply {{a b} {expr {[instance_index $a] - [instance_index $b]}}}} \
    [instances_of dsk_part]]
if {[llength $partitions] != 4} {
    utl::error FLW 903 "macros: [llength $partitions] dsk_part instances, 4 expected"
}
set rams [instances_of fakeram7_64x256]
if {[llength $rams] != 8} {
    utl::error FLW 904 "macros: [llength $rams] fakeram7_64x256 instances, 8 expected"
}

set part_master [[lindex $partitions 0] getMaster]
set part_width [microns [$part_master getWidth]]
set part_height [microns [$part_master getHeight]]
set ram_height [microns [[[lindex $rams 0] getMaster] getHeight]]
set ram_x [expr {$::env(TOP_GAP_WEST) + $part_width + $::env(TOP_CHANNEL_MACROS)}]

# PARTITIONS
# west edge, u_part0 south
set index 0
foreach partition $partitions {
    set y [expr {$::env(TOP_GAP_SOUTH) + $index * ($part_height + $::env(TOP_CHANNEL_PARTITIONS))}]
    place_macro -macro_name [$partition getName] -location [list $::env(TOP_GAP_WEST) $y] -orientation R0
    $partition setPlacementStatus FIRM
    set middle($index) [expr {$y + $part_height / 2.0}]
    incr index
}

# INSTANCE BUFFERS
# Each pair stands east of its partition, pins facing west, stacked about the partition's
# mid-height where its dsk_* pins leave: u_ram_even south, u_ram_odd north.
foreach ram [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $rams] {
    lappend pair([instance_index $ram]) $ram
}
for {set index 0} {$index < 4} {incr index} {
    if {![info exists pair($index)] || [llength $pair($index)] != 2} {
        utl::error FLW 905 "macros: instance $index has no SRAM pair"
    }
    lassign $pair($index) south north
    set south_y [expr {$middle($index) - $ram_height}]
    set north_y [expr {$middle($index) + $::env(TOP_RAM_GAP)}]
    place_macro -macro_name [$south getName] -location [list $ram_x $south_y] -orientation R0
    place_macro -macro_name [$north getName] -location [list $ram_x $north_y] -orientation R0
    $south setPlacementStatus FIRM
    $north setPlacementStatus FIRM
}

# NOTCH EDGE KEEP-OUT
# The core stands 0.54 um inside the die. On the notch's wall and floor, detailed routing
# puts M2 and M3 jogs into that margin, within spacing of the die's edge. Obstructions on
# M2 and M3 over the margin keep signal wires inside the core there; pins on the wall and
# floor use M4 and M5.
proc notch_keepout {} {
    set points [[$::block getDieAreaPolygon] getPoints]
    set xs {}
    set ys {}
    for {set index 0} {$index < [$points size]} {incr index} {
        lappend xs [[$points get $index] getX]
        lappend ys [[$points get $index] getY]
    }
    set xs [lsort -unique -integer $xs]
    set ys [lsort -unique -integer $ys]
    if {[llength $xs] != 3 || [llength $ys] != 3} {
        utl::error FLW 906 "macros: the die is not the L of outline.tcl"
    }
    lassign $xs west notch_x east
    lassign $ys south floor_y north
    set margin [expr {round($::env(TOP_CORE_MARGIN) * $::dbu)}]
    foreach name {M2 M3} {
        set layer [[ord::get_db_tech] findLayer $name]
        # the wall, from the floor to the north edge
        odb::dbObstruction_create $::block $layer [expr {$notch_x - $margin}] [expr {$floor_y - $margin}] $notch_x $north
        # the floor, from the wall to the east edge
        odb::dbObstruction_create $::block $layer $notch_x [expr {$floor_y - $margin}] $east $floor_y
    }
}

notch_keepout

# SUPPLY KEEP-OUTS
# Two kinds of row have a VSS rail that joins the grid at one end only. With those rows in
# place, sign-off reads a VSS drop of 36.3% on them:
# - the rows in the 2.16 um gap between an instance's two stacked SRAMs, over the SRAMs'
#   width: the top grid's M5 straps stop at the SRAMs' halo, and no M6 strap crosses the gap,
#   so the rails reach the grid only through 20 um of M2 at each end;
# - the foot's top row east of the notch: pdngen gives its top rail no M2 followpin there,
#   so the M5 straps have nothing to join, and the M1 rail alone carries the current from the
#   notch's corner.
# Those rows are cut here, before the taps: placement blockages over them leave taps and an
# end cap outside every row, and detailed placement stops (DPL-0033).
proc cut_rows_in {x0 y0 x1 y1} {
    set cut 0
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $y1 || [$box yMax] <= $y0 || [$box xMin] >= $x1 || [$box xMax] <= $x0} {
            continue
        }
        set site [$row getSite]
        set step [$row getSpacing]
        set name [$row getName]
        set orient [$row getOrient]
        set row_y [$box yMin]
        set row_x0 [$box xMin]
        set row_x1 [$box xMax]
        odb::dbRow_destroy $row
        # the sites west of the box, and those east of it, on the row's own grid
        set west_sites [expr {($x0 - $row_x0) / $step}]
        if {$west_sites > 0} {
            odb::dbRow_create $::block ${name}_w $site $row_x0 $row_y $orient HORIZONTAL $west_sites $step
        }
        set east_x [expr {$row_x0 + (($x1 - $row_x0 + $step - 1) / $step) * $step}]
        set east_sites [expr {($row_x1 - $east_x) / $step}]
        if {$east_sites > 0} {
            odb::dbRow_create $::block ${name}_e $site $east_x $row_y $orient HORIZONTAL $east_sites $step
        }
        incr cut
    }
    return $cut
}

proc um_to_dbu {value} {
    return [expr {round($value * $::dbu)}]
}

proc supply_keepouts {pairs} {
    set halo_x $::env(MACRO_ROWS_HALO_X)
    set cut 0
    foreach {south north} $pairs {
        set south_box [$south getBBox]
        set north_box [$north getBBox]
        incr cut [cut_rows_in [expr {[$south_box xMin] - [um_to_dbu $halo_x]}] [$south_box yMax] \
            [expr {[$south_box xMax] + [um_to_dbu $halo_x]}] [$north_box yMin]]
    }
    set points [[$::block getDieAreaPolygon] getPoints]
    set xs {}
    set ys {}
    for {set index 0} {$index < [$points size]} {incr index} {
        lappend xs [[$points get $index] getX]
        lappend ys [[$points get $index] getY]
    }
    lassign [lsort -unique -integer $xs] - notch_x east
    lassign [lsort -unique -integer $ys] - floor_y -
    set margin [um_to_dbu $::env(TOP_CORE_MARGIN)]
    set row_height [um_to_dbu 0.270]
    set foot_top [expr {$floor_y - $margin}]
    incr cut [cut_rows_in [expr {$notch_x - $margin}] [expr {$foot_top - $row_height}] $east $foot_top]
    if {$cut == 0} {
        utl::error FLW 908 "macros: no row lies in the SRAM gaps or on the foot's top row east of the notch"
    }
    utl::info FLW 907 "macros: $cut rows cut in the gaps between stacked SRAMs and on the foot's top row east of the notch."
}

set stacked {}
for {set index 0} {$index < 4} {incr index} {
    lappend stacked {*}$pair($index)
}
supply_keepouts $stacked
