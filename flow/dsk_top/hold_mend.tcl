# HOLD REPAIR AT THE PIN
# Procedures shared by the clock-tree stage (post_cts.tcl) and the global-route stage
# (post_global_route.tcl). Both corners are loaded in those sessions: slow for setup, fast
# for hold. Removal of rst_n into the register port's reset synchroniser misses at the slow
# corner alone, since the register tree's delay cells slow down more there than the core
# tree that rst_n's input delay counts from.

namespace eval top {
    # The parasitics that each round of top::mend_hold estimates again: placement's after the
    # clock tree, global routing's after global routing.
    variable mend_parasitics -placement
}

# Endpoints that miss hold (or removal) at one corner, with the flow's margin
proc top::hold_misses {margin corner} {
    set misses {}
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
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

# The delay cell that setup leaves room for: HB4 (about 84 ps at SS), the smaller HB1,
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

# Where a delay cell for a missing pin goes, in dbu: beside a register's data or reset pin, or beside a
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
    # RESETN: removal of the asynchronous reset, a hold check on the reset synchronisers
    if {$pin_name in {D SI RESETN}} {
        return [centre $inst]
    }
    return ""
}

# A delay cell in front of each missing register input or partition input, where setup
# leaves room for it. A pin that still misses after a round gets one more, up to the round
# limit. Without that check, repair can put four HB4 on one D pin for a hold miss in shift
# and break setup in func by 220 ps. The stock repair's capped passes leave partition
# inputs too: in shift, u_part0's scan_in pins count from scan_clk's mean arrival.
proc top::mend_hold {margin rounds {pattern *} {corner fast}} {
    set block [ord::get_db_block]
    set added 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set misses {}
        foreach pin [hold_misses $margin $corner] {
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
        estimate_parasitics $::top::mend_parasitics
    }
    utl::info FLW 944 "hold: $added delay cells put in front of register and partition inputs ($pattern, $corner corner)."
}

