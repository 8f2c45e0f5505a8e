source $::env(TOP_FLOW_DIR)/clock_common.tcl

# ECO ON THE ROUTED TOP
# Runs before the fill cells, on the routed database. Both kinds of edit are switched off
# (below). The first needs no routing:
# - hold by a slower flavour of the launching register (LVT to RVT, SLVT to LVT), where its
#   setup leaves room. The flavours share footprint and pins, so the wires stay as they are.
#   Sign-off of run top-route-4 missed hold at FF by 2.1 ps on one scan link,
#   u_buffer1/read_data[80] QN into u_buffer1/read_data[116] SI. In a development run on
#   that layout with sign-off's parasitics, the launching flop as SDFHx1_ASAP7_75t_R read
#   +7.3 ps there, and its paths kept over 500 ps of setup at SS.
# The edits below need routing, and are switched off:
# - setup by sizing alone, with 10 ps of margin, from parasitics extracted on the routed
#   database;
# - hold by delay cells in front of each endpoint that misses at either corner under the
#   flow's constraints: output ports (at their port buffer), partition inputs (at the
#   partition's pin) and register inputs. The flow's constraints carry shift's port hold, so
#   the fixed lists of earlier runs (fec outputs, the reset synchroniser of reg_clk, rst_n's
#   port buffers) are gone: their misses were those of the routed top of commit 7d5aaf1.
# Unchanged cells stay where they are. The edits run in global routing's incremental mode:
# the routed database keeps its global routes as guides, so the touched nets alone are routed
# again globally.
namespace eval top {
    # The stage is switched off: its detailed routing costs as much as the stage before it.
    # In a development run on a copy of the routed top of run top-route-3, one delay cell put
    # in under global_route -start_incremental routed globally without GRT-0703. The
    # detailed routing that followed took 13 minutes at 4 threads for 20% of its first pass
    # (10 violations, 15.4 GB) and was stopped.
    variable enabled 0
    # The register swap is switched off too. Run top-route-4 ran it once (commit 6b38892):
    # five flops became RVT, and the whole sign-off of that layout passed slack, but failed
    # lvs (5 wires on M2 missing from the GDS) and routing (3,800 spacing violations on M2 to
    # M7), which the layout before the stage passed. The flavours' LEFs differ only in their
    # implant layers. The stage's RCX extraction rewrote the routed wires: net _00812_ had 150
    # entries in its wire before the stage and 58 after, with the same 25 vias. The swap needs
    # parasitics that leave the wires alone before it is switched on again.
    variable swap_enabled 0
    # Hold slack that a register swap leaves at the fast corner, ps; setup slack at the slow
    # corner that the launching register's paths keep, ps
    variable swap_hold_margin 5.0
    variable swap_setup_reserve 50.0
    # Hold slack that each endpoint keeps at either corner, ps, and the rounds of delay
    # cells that it may take
    variable hold_margin 3.0
    variable hold_rounds 3
    # Setup slack, ps, below which a delay cell is not put in front of an endpoint
    variable setup_reserve 100.0
    # names of the cells that the ECO adds
    variable new_cells {}
}

# The input pin of the buffer that drives an output port: the port's delay goes in front of it
proc top::output_buffer_pin {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        error "eco: output [$bterm getName] has no net"
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        error "eco: output [$bterm getName] has no driver"
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {![string match BUF* [[$inst getMaster] getName]] || $input eq "NULL"} {
        error "eco: output [$bterm getName] is driven by [$inst getName], not a port buffer"
    }
    return "[$inst getName]/A"
}

# PARASITICS
# RCX extraction of the routed database. Extracted in a session of two corners, the fast
# corner's hold read 5 to 170 ps away from the same parasitics read back from SPEF for both
# corners, so the ECO writes them and reads them back.
proc top::read_routed_parasitics {} {
    if {![info exists ::env(RCX_RULES)] || ![file isfile $::env(RCX_RULES)]} {
        error "eco: no RCX rules file (RCX_RULES)"
    }
    # repair_timing sizes by wire RC as well: the platform's values
    source $::env(PLATFORM_DIR)/setRC.tcl
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/5_eco_extracted.spef
    write_spef $spef
    read_spef $spef
    set_propagated_clock [all_clocks]
}

# SETUP BY SIZING
# Sizing only: no new buffers, so that the routing changes little. Returns the nets of the
# cells whose master changed; those cells may move in legalisation.
proc top::size_for_setup {} {
    set before {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
    repair_timing -setup -setup_margin 10 -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap \
        -max_passes 50 -verbose
    set nets {}
    set resized 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] eq [[$inst getMaster] getName]} {
            continue
        }
        incr resized
        lappend ::top::new_cells $name
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets [$net getName]
            }
        }
    }
    utl::info FLW 959 "eco: $resized cells resized for setup."
    return $nets
}

# HOLD BY DELAY CELLS
# Endpoints that miss hold by the margin, at the slow or the fast corner
proc top::eco_hold_misses {margin} {
    set misses {}
    foreach corner {slow fast} {
        foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
                -group_path_count 10000 -endpoint_path_count 1] {
            set endpoint [get_property $path endpoint]
            if {$endpoint ni $misses} {
                lappend misses $endpoint
            }
        }
    }
    return $misses
}

proc top::eco_setup_slack {pin} {
    set paths [find_timing_paths -path_delay max -corner slow -to $pin]
    if {![llength $paths]} {
        return 1e6
    }
    return [get_property [lindex $paths 0] slack]
}

# Where a delay cell goes for an endpoint: {STA pin, database pin, location in dbu} for an
# output port's buffer input, a partition input or a register's D or SI pin; "" for any other.
proc top::hold_site {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
        if {[$bterm getIoType] ne "OUTPUT"} {
            return ""
        }
        set pin_name [output_buffer_pin $bterm]
        set inst [$block findInst [file dirname $pin_name]]
        return [list [get_pins $pin_name] [$inst findITerm A] [centre $inst]]
    }
    if {![regexp {^(.*)/([^/]+)$} $name -> owner pin_name]} {
        return ""
    }
    # the database keeps a bus bit's brackets escaped in the flattened name; STA does not
    set inst [$block findInst $owner]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {"\[" "\\\[" "\]" "\\\]"} $owner]]
    }
    if {$inst eq "NULL"} {
        return ""
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        return ""
    }
    if {[[$inst getMaster] getName] eq "dsk_part"} {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            error "eco: $name has no pin shape"
        }
        return [list [get_pins $name] $iterm [list $x $y]]
    }
    if {[is_register $inst] && $pin_name in {D SI}} {
        return [list [get_pins $name] $iterm [centre $inst]]
    }
    return ""
}

# Rounds of one delay cell in front of each missing endpoint; returns the nets to route again
proc top::mend_routed_hold {cell} {
    variable hold_margin
    variable hold_rounds
    variable setup_reserve
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set nets {}
    set added 0
    set left {}
    for {set round 1} {$round <= $hold_rounds} {incr round} {
        set misses [eco_hold_misses $hold_margin]
        if {![llength $misses]} {
            break
        }
        set left {}
        foreach endpoint $misses {
            set name [get_full_name $endpoint]
            set site [hold_site $block $name]
            if {$site eq "" || [eco_setup_slack $endpoint] < $setup_reserve} {
                lappend left $name
                continue
            }
            lassign $site pin iterm location
            lassign $location x y
            lappend nets [[$iterm getNet] getName]
            insert_buffer -buffer_cell $cell -load_pins [list $pin] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name eco_hold_${round}_$added -net_name eco_hold_net_${round}_$added
            # insert_buffer numbers the names that it is given: the new cell drives the pin
            set driver [driver_of [$iterm getNet]]
            if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $cell} {
                error "eco: no $cell drives $name after insert_buffer"
            }
            lappend ::top::new_cells [[$driver getInst] getName]
            lappend nets [[$iterm getNet] getName]
            incr added
        }
        utl::info FLW 960 "eco: hold round $round, [llength $misses] endpoints under $hold_margin ps, $added delay cells so far."
    }
    foreach name [lsort -unique $left] {
        utl::warn FLW 961 "eco: hold at $name is left as it is (no place for a delay cell, or no setup room)."
    }
    utl::info FLW 962 "eco: $added $cell in front of hold endpoints."
    return $nets
}

# Legalises the new cells only: every other placed cell is locked meanwhile
proc top::place_new_cells {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $::top::new_cells} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# HOLD BY A SLOWER REGISTER
# The slower flavour of a master, or "" for none: the platform names its flavours _SL, _L, _R
proc top::slower_master {name} {
    foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
        if {[string match *$from $name]} {
            return [string range $name 0 end-[string length $from]]$to
        }
    }
    return ""
}

# Worst setup slack at the slow corner of the paths through a cell's outputs and into its
# inputs, ps
proc top::cell_setup_slack {inst_name} {
    set cell [get_cells $inst_name]
    set worst 1e6
    foreach direction {output input} {
        set pins [get_pins -of_objects $cell -filter "direction==$direction"]
        if {$direction eq "output"} {
            set paths [find_timing_paths -path_delay max -corner slow -through $pins]
        } else {
            set paths [find_timing_paths -path_delay max -corner slow -to $pins]
        }
        foreach path $paths {
            set slack [get_property $path slack]
            if {$slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

# Each endpoint that misses hold at the fast corner by the margin: the register that launches
# its worst path takes its slower flavour, if the register's setup keeps the reserve. Returns
# the names of the swapped cells.
proc top::swap_for_hold {} {
    variable swap_hold_margin
    variable swap_setup_reserve
    set block [ord::get_db_block]
    set swapped {}
    # A path object lives only until the next search: its fields are read first.
    set misses {}
    foreach path [find_timing_paths -path_delay min -corner fast -slack_max $swap_hold_margin \
            -group_path_count 10000 -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $path endpoint]]
        set start [get_property $path startpoint]
        # a path from an input port has no launching register
        if {[catch {get_full_name [get_cells -of_objects $start]} launch_name]} {
            set launch_name ""
        }
        lappend misses [list $endpoint $launch_name [get_property $path slack]]
    }
    foreach miss $misses {
        lassign $miss endpoint launch_name before
        if {$launch_name eq ""} {
            utl::warn FLW 965 "eco: hold at $endpoint: it starts at a port."
            continue
        }
        set inst [$block findInst $launch_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {"\[" "\\\[" "\]" "\\\]"} $launch_name]]
        }
        if {$inst eq "NULL" || ![is_register $inst] || $launch_name in $swapped} {
            utl::warn FLW 965 "eco: hold at $endpoint: its launch $launch_name takes no swap."
            continue
        }
        set slower [slower_master [[$inst getMaster] getName]]
        set master [expr {$slower eq "" ? "NULL" : [[ord::get_db] findMaster $slower]}]
        if {$master eq "NULL"} {
            utl::warn FLW 965 "eco: hold at $endpoint: $launch_name has no slower flavour."
            continue
        }
        set setup [cell_setup_slack $launch_name]
        if {$setup < $swap_setup_reserve} {
            utl::warn FLW 965 "eco: hold at $endpoint: $launch_name has $setup ps of setup, under the reserve."
            continue
        }
        set old [[$inst getMaster] getName]
        $inst swapMaster $master
        lappend swapped $launch_name
        utl::info FLW 966 [format "eco: hold at %s, %.1f ps: %s from %s to %s." $endpoint $before $launch_name $old $slower]
    }
    utl::info FLW 967 "eco: [llength $swapped] registers swapped to a slower flavour for hold."
    return $swapped
}

# GLOBAL ROUTES
# The routed database keeps each net's global route as guides. In incremental mode, global
# routing takes those, and routes again only the nets that the edits touch. The flow's layers
# and adjustments come first.
proc top::start_incremental_routing {} {
    if {![info exists ::env(FASTROUTE_TCL)] || ![file isfile $::env(FASTROUTE_TCL)]} {
        error "eco: no global routing settings (FASTROUTE_TCL)"
    }
    source $::env(FASTROUTE_TCL)
    source $::env(TOP_FLOW_DIR)/global_route.tcl
    global_route -start_incremental
}

proc top::routed_eco {} {
    variable enabled
    variable swap_enabled
    set block [ord::get_db_block]
    if {!$swap_enabled && !$enabled} {
        utl::warn FLW 964 "eco: switched off; the routed database stays as it is."
        return
    }
    # The extraction comes before any edit, while every wire still matches its net.
    read_routed_parasitics
    if {$swap_enabled} {
        swap_for_hold
    }
    if {!$enabled} {
        utl::warn FLW 964 "eco: edits that need routing are switched off."
        return
    }
    start_incremental_routing
    set touched [size_for_setup]
    lappend touched {*}[mend_routed_hold HB4xp67_ASAP7_75t_L]
    if {![llength $touched]} {
        global_route -end_incremental
        utl::info FLW 954 "eco: nothing to change; the routed database stays as it is."
        return
    }
    place_new_cells
    # the nets whose pins changed or moved lose their wires and are routed again
    foreach name [lsort -unique $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco: no net $name after the edits"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
    utl::info FLW 953 "eco: [llength [lsort -unique $touched]] nets routed again."
}

top::routed_eco
