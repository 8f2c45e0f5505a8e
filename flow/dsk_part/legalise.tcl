source $::env(DSK_PART_DIR)/common.tcl

# NEW CELLS JOIN THEIR BAND
# Repair and clock buffers join no fence, and the legaliser keeps every other cell out of a
# fence. A lane's buffers would then be pushed out of its band, and one deep inside the band
# has no free site within the legaliser's reach (DPL-0036). A new cell that stands inside a
# band joins it when every fenced cell that it connects to is of that band. Unfenced cells,
# ports and macros count for nothing, and the test repeats until no cell joins, so that a
# buffer tree inside a band joins from its leaves up. A cell that repair put outside the band,
# such as beside a scan port on the far edge or a lane buffer's pins, stays where it is.
# A cell that serves several bands joins the one that it stands in, if it serves that one.
proc dsk::unfenced {inst} {
    return [expr {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock] && ![$inst isFixed]}]
}

# The band whose region holds the cell's centre. Repair puts a cell beside a port outside the
# core, so the test takes the nearest point of the core.
proc dsk::band_under {inst} {
    set block [ord::get_db_block]
    set box [$inst getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    foreach region [$block getRegions] {
        foreach boundary [$region getBoundaries] {
            if {$x >= [$boundary xMin] && $x <= [$boundary xMax] && $y >= [$boundary yMin] && $y <= [$boundary yMax]} {
                return [$block findGroup [$region getName]]
            }
        }
    }
    return NULL
}

# The fences of the cells that a cell connects to
proc dsk::neighbour_fences {inst} {
    set fences {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            set group [[$other getInst] getGroup]
            if {$group ne "NULL"} {
                dict set fences [$group getName] 1
            }
        }
    }
    return [dict keys $fences]
}

proc dsk::adopt_band_cells {} {
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[unfenced $inst]} {
            set band [band_under $inst]
            if {$band ne "NULL"} {
                lappend candidates [list $inst $band]
            }
        }
    }
    set adopted 0
    set changed 1
    while {$changed} {
        set changed 0
        set waiting {}
        foreach candidate $candidates {
            lassign $candidate inst band
            if {[neighbour_fences $inst] eq [list [$band getName]]} {
                $band addInst $inst
                incr adopted
                set changed 1
            } else {
                lappend waiting $candidate
            }
        }
        set candidates $waiting
    }
    # A cell that serves several bands, such as a buffer of test_mode's net to the four lane
    # clock muxes, joins the band that it stands in when it serves that band too. Left
    # unfenced deep inside a band, it has no free site within the legaliser's reach: the
    # nearest lies past the band's east edge, 32 um away (DPL-0036 on such a buffer).
    set shared 0
    set outside {}
    foreach candidate $candidates {
        lassign $candidate inst band
        if {[$band getName] in [neighbour_fences $inst]} {
            $band addInst $inst
            incr shared
        } else {
            lappend outside $candidate
        }
    }
    utl::info FLW 909 "$adopted new cells joined their lane band; $shared that serve several bands joined the band they stand in; [llength $outside] inside a band stay out of it."
}

# Every legalisation of the stage adopts first. The stock steps legalise right after
# placement's repair, after the tree and after each later repair, with no hook between.
proc dsk::fence_before_legalising {} {
    if {[info commands ::dsk::stock_detailed_placement] ne ""} {
        return
    }
    rename ::detailed_placement ::dsk::stock_detailed_placement
    proc ::detailed_placement {args} {
        dsk::adopt_band_cells
        uplevel 1 [list ::dsk::stock_detailed_placement {*}$args]
    }
}

dsk::fence_before_legalising
