source $::env(TOP_FLOW_DIR)/clock_common.tcl

# ECO ON THE ROUTED TOP
# Runs before the fill cells, on the routed database. Its edits:
# - rst_n's port buffers. After global routing, the stock repair put six BUFx2 between the
#   rst_n port and its input buffer, for a hold miss of 10 ps in shift (margin included) at
#   u_reg_reset_sync's RESETN pins. They delay every reset branch, and the 800 ps bound into
#   u_part3 then missed by 88 ps in func (globally routed database of commit ebec9bb, wires
#   estimated from placement). Without them it had +60 ps there.
# - delay cells right in front of named load pins, placed beside the first load. The reset
#   synchroniser of reg_clk gets three HB4 for that hold in shift. In dry runs on the routed
#   top of commit 7d5aaf1, with parasitics extracted before the edits, removal at SS missed
#   by 75 ps with one and by 22 ps with two: the second added 53 ps. The func bound into
#   those pins (800 ps) had about 150 ps with one (globally routed database, wires
#   estimated).
# - setup by sizing alone, with 10 ps of margin, from parasitics extracted on the routed
#   database. Extracted, the routed top of commit 7d5aaf1 missed setup in func by up to
#   33 ps, from u_part3's sts_offset outputs into u_reg_file.local_value.
# - hold by delay cells in front of each endpoint that misses at either corner under the
#   flow's constraints: output ports (at their port buffer), partition inputs (at the
#   partition's pin) and register inputs. The flow's constraints passed the fec outputs
#   that shift missed: those have the fixed list above.
# - lane_data's hold in shift into u_part0 (31 to 37 ps short, extracted) is not mended
#   here: 256 delay cells beside the partition's west edge is a change of placement, and
#   the partition's scan_clk pin beside its core_clk pin is the fix in hand.
# Unchanged cells stay where they are; the touched nets are routed again.
namespace eval top {
    # The ECO's routing is not solved, so the stage makes no edit. On the routed top of
    # commit 7d5aaf1, an edit under global_route -start_incremental stopped with GRT-0703:
    # the routed database keeps no global routes. With the touched nets' wires taken off and
    # a plain global_route after the edits, detailed routing then read 563,092 violations at
    # 20% of its first pass. The record top-route-2 gives the dry runs' figures.
    variable enabled 0
    # {load pin patterns} delay cell count
    variable delay_cells {
        {u_reg_reset_sync.stage1*/RESETN u_reg_reset_sync.stage2*/RESETN} HB4xp67_ASAP7_75t_L 3
    }
    # {output ports} delay cell count: a chain for each port, in front of its output
    # buffer. The fec outputs below had under 3 ps of hold in shift at FF, extracted
    # on the routed top of commit 7d5aaf1 (-12.4 ps at worst); their func setup had 195 ps
    # or more at SS, and an HB4 takes 84 ps of it.
    variable delay_outputs {
        {
            {fec0_data[12]} {fec0_data[14]} {fec0_data[15]} {fec0_data[16]} {fec0_data[19]} {fec0_data[20]}
            {fec0_data[22]} {fec0_data[28]} {fec0_data[30]} {fec0_data[42]} {fec0_data[45]} {fec0_data[49]}
            {fec0_data[50]} {fec0_data[51]} {fec0_data[57]} {fec0_data[60]} {fec0_data[63]} {fec0_data[65]}
            {fec0_data[68]} {fec0_data[69]} {fec0_data[74]} {fec0_data[76]} {fec0_data[77]} {fec0_data[78]}
            {fec0_data[79]} {fec0_data[80]} {fec0_data[81]} {fec0_data[82]} {fec0_data[84]} {fec0_data[85]}
            {fec0_data[87]} {fec0_data[91]} {fec0_data[93]} {fec0_data[94]} {fec0_data[95]} {fec0_data[96]}
            {fec0_data[97]} {fec0_data[99]} {fec0_data[100]} {fec0_data[101]} {fec0_data[103]} {fec0_data[105]}
            {fec0_data[107]} {fec0_data[108]} {fec0_data[110]} {fec0_data[111]} {fec0_data[112]} {fec0_data[113]}
            {fec0_data[115]} {fec0_data[116]} {fec1_data[3]} {fec1_data[4]} {fec1_data[18]} {fec1_data[60]}
            {fec2_data[0]} {fec2_data[2]} {fec2_data[4]} {fec2_data[5]} {fec2_data[8]} {fec2_data[9]}
            {fec2_data[10]} {fec2_data[11]} {fec2_data[12]} {fec2_data[13]} {fec2_data[14]} {fec2_data[15]}
            {fec2_data[16]} {fec2_data[17]} {fec2_data[18]} {fec2_data[19]} {fec2_data[20]} {fec2_data[21]}
            {fec2_data[22]} {fec2_data[23]} {fec2_data[24]} {fec2_data[25]} {fec2_data[29]} {fec2_data[30]}
            {fec2_data[31]} {fec2_data[32]} {fec2_data[33]} {fec2_data[34]} {fec2_data[35]} {fec2_data[52]}
            {fec2_data[61]} {fec2_data[104]} {fec2_data[107]} {fec2_data[108]} {fec2_data[109]} {fec2_data[110]}
            {fec2_data[111]} {fec2_data[114]} {fec2_data[115]} {fec2_data[117]} {fec2_data[118]} {fec2_data[119]}
            {fec2_data[121]} {fec2_data[123]} {fec3_data[2]} {fec3_data[7]} {fec3_data[9]} {fec3_data[11]}
            {fec3_data[13]} {fec3_data[15]} {fec3_data[16]} {fec3_data[18]} {fec3_data[20]} {fec3_data[21]}
            {fec3_data[23]} {fec3_data[24]} {fec3_data[25]} {fec3_data[26]} {fec3_data[31]} {fec3_data[65]}
            {fec3_data[67]} {fec3_data[68]} {fec3_data[69]} {fec3_data[70]} {fec3_data[71]} {fec3_data[72]}
            {fec3_data[74]} {fec3_data[76]} {fec3_data[81]}
        } HB4xp67_ASAP7_75t_L 1
    }
    # Hold slack that each endpoint keeps at either corner, ps, and the rounds of delay
    # cells that it may take
    variable hold_margin 3.0
    variable hold_rounds 3
    # Setup slack, ps, below which a delay cell is not put in front of an endpoint
    variable setup_reserve 100.0
    # names of the cells that the ECO adds
    variable new_cells {}
}

# The repair buffers between the rst_n port and its input buffer: cells named hold*, each the
# only load of the net before it
proc top::reset_port_buffers {} {
    set block [ord::get_db_block]
    set net [[$block findBTerm rst_n] getNet]
    set buffers {}
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] != 1} {
            break
        }
        set inst [lindex $loads 0]
        set master [[$inst getMaster] getName]
        if {![string match hold* [$inst getName]] || ![string match BUF* $master]} {
            break
        }
        lappend buffers [$inst getName]
        set net [[$inst getFirstOutput] getNet]
    }
    return $buffers
}

# Removes rst_n's port buffers; returns the nets to route again
proc top::remove_reset_port_buffers {} {
    set names [reset_port_buffers]
    if {![llength $names]} {
        utl::info FLW 956 "eco: no repair buffers at the rst_n port."
        return {}
    }
    # remove_buffers with no argument would strip every buffer: the list is not empty here
    remove_buffers {*}$names
    utl::info FLW 957 "eco: [llength $names] repair buffers removed at the rst_n port: [join $names {, }]."
    return [list rst_n]
}

# One chain of delay cells in front of a group of load pins, beside the first of them;
# returns the nets to route again
proc top::delay_loads {patterns cell count} {
    set block [ord::get_db_block]
    set pins [get_pins $patterns]
    if {![llength $pins]} {
        error "eco: no pin matches $patterns"
    }
    set first [get_full_name [lindex $pins 0]]
    set inst [$block findInst [file dirname $first]]
    if {$inst eq "NULL"} {
        error "eco: no instance for $first"
    }
    lassign [centre $inst] x y
    set dbu [$block getDbUnitsPerMicron]
    set nets [list [[[$inst findITerm [file tail $first]] getNet] getName]]
    set tag [regsub -all {[^A-Za-z0-9]+} [file dirname $first] _]
    for {set index 0} {$index < $count} {incr index} {
        set name eco_delay_${tag}_$index
        insert_buffer -buffer_cell $cell -load_pins $pins \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name $name -net_name eco_delay_net_${tag}_$index
        # insert_buffer numbers the names it is given: the new net is the first load's
        set net [[$inst findITerm [file tail $first]] getNet]
        set driver [driver_of $net]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $cell} {
            error "eco: no $cell drives [file tail $first] of [$inst getName] after insert_buffer"
        }
        lappend nets [$net getName]
        lappend ::top::new_cells [[$driver getInst] getName]
    }
    utl::info FLW 958 "eco: $count $cell in front of [llength $pins] pins ($patterns)."
    return $nets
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

# A chain of delay cells for each named output port; returns the nets to route again.
# Names are matched whole: a bus bit's brackets would be a character class to string match.
proc top::delay_outputs {ports cell count} {
    set block [ord::get_db_block]
    set nets {}
    foreach name $ports {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT"} {
            error "eco: $name is no output port"
        }
        lappend nets {*}[delay_loads [list [output_buffer_pin $bterm]] $cell $count]
    }
    utl::info FLW 963 "eco: $count $cell in front of each of [llength $ports] output ports."
    return $nets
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

# GLOBAL ROUTES
# The routed database keeps no global routes, and global routing takes a net with wires as
# routed. An edit under global_route -start_incremental then stopped with GRT-0703 (no
# segment at a pin position). So the ECO edits first, takes the wires off every touched net,
# and routes globally: only those nets, with the flow's layers and adjustments.
proc top::route_touched_nets {} {
    if {![info exists ::env(FASTROUTE_TCL)] || ![file isfile $::env(FASTROUTE_TCL)]} {
        error "eco: no global routing settings (FASTROUTE_TCL)"
    }
    source $::env(FASTROUTE_TCL)
    source $::env(TOP_FLOW_DIR)/global_route.tcl
    global_route
}

proc top::routed_eco {} {
    variable enabled
    variable delay_cells
    variable delay_outputs
    if {!$enabled} {
        utl::warn FLW 964 "eco: switched off; the routed database stays as it is."
        return
    }
    set block [ord::get_db_block]
    # The extraction comes before any edit, while every wire still matches its net.
    read_routed_parasitics
    set touched [remove_reset_port_buffers]
    foreach {patterns cell count} $delay_cells {
        lappend touched {*}[delay_loads $patterns $cell $count]
    }
    foreach {ports cell count} $delay_outputs {
        lappend touched {*}[delay_outputs $ports $cell $count]
    }
    lappend touched {*}[size_for_setup]
    lappend touched {*}[mend_routed_hold HB4xp67_ASAP7_75t_L]
    if {![llength $touched]} {
        utl::info FLW 954 "eco: nothing to change; the routed database stays as it is."
        return
    }
    place_new_cells
    # the nets whose pins changed lose their wires and are routed again
    foreach name [lsort -unique $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco: no net $name after the edits"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    route_touched_nets
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
    utl::info FLW 953 "eco: [llength [lsort -unique $touched]] nets routed again."
}

top::routed_eco
