source $::env(TOP_FLOW_DIR)/clock_common.tcl

# ECO ON THE ROUTED TOP
# Runs before the fill cells, on the routed database. Four edits, which need no routing, since
# the flavours of a cell share footprint and pins and every wire stays as it is:
# - clock leaves by the flavour of the core tree's buffers, on the extracted wires;
# - slew by a faster flavour of the driver (RVT to LVT, LVT to SLVT), where hold leaves room;
# - setup by a faster flavour of cells on an endpoint's worst path, where hold leaves room;
# - hold by a slower flavour of the launching register (SLVT to LVT, LVT to RVT), where its
#   setup leaves room.
namespace eval top {
    # Hold slack that a register swap leaves at the fast corner, ps. Sign-off's extraction
    # reads output hold at the register port up to 6 ps lower than this stage's.
    variable swap_hold_margin 10.0
    # Setup slack at the slow corner that the launching register's paths keep, ps
    variable swap_setup_reserve 50.0
    # The slew above which a driver is swapped, ps: 30 ps under the Liberty's max_transition
    # at SS (320 ps). A wire over an SRAM has no buffer on it, and its routed slew can
    # exceed the flow's estimate after global routing.
    variable slew_swap_above 290.0
    # Setup slack at the slow corner that an endpoint's worst path reaches by swaps, ps. The
    # routed wire of a long net reads slower at sign-off than in the global-route estimate,
    # so a path can miss only after routing.
    variable setup_margin 15.0
    # Swaps on one endpoint's path at most
    variable setup_swaps_per_path 8
}

# PARASITICS
# RCX extraction rewrites the routed wires of the database that it runs on. It therefore runs
# in a process of its own (eco_extract.tcl), which reads the routed database from its file
# and writes only SPEF. This session reads that SPEF and saves the database.
proc top::read_routed_parasitics {} {
    set odb $::env(RESULTS_DIR)/5_2_route.odb
    set spef $::env(RESULTS_DIR)/5_eco_extracted.spef
    set log $::env(RESULTS_DIR)/5_eco_extract.log
    if {![info exists ::env(NUM_CORES)]} {
        error "eco: NUM_CORES is not set"
    }
    if {![file isfile $odb]} {
        error "eco: no routed database $odb"
    }
    file delete -force $spef
    set ::env(DSK_ECO_ODB) $odb
    set ::env(DSK_ECO_SPEF) $spef
    exec openroad -exit -no_init -threads $::env(NUM_CORES) -log $log \
        $::env(TOP_FLOW_DIR)/eco_extract.tcl >@ stdout 2>@ stderr
    if {![file isfile $spef]} {
        error "eco: the extraction wrote no SPEF ($log)"
    }
    read_spef $spef
    set_propagated_clock [all_clocks]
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

# Worst setup slack of the paths through any pin of a cell, ps. A pin's slack_max is the
# worst of the paths through it, read from the last timing update: one path search per cell
# took minutes when thousands of endpoints lie within the hold margin.
proc top::cell_setup_slack {inst_name} {
    return [worst_pin_slack $inst_name slack_max {}]
}

# Worst slack of one kind (slack_max or slack_min) over a cell's pins of one direction
# (input, output, or {} for both), ps
proc top::worst_pin_slack {inst_name property direction} {
    set cell [get_cells $inst_name]
    if {$direction eq ""} {
        set pins [get_pins -of_objects $cell]
    } else {
        set pins [get_pins -of_objects $cell -filter "direction==$direction"]
    }
    set worst 1e6
    foreach pin $pins {
        set slack [get_property $pin $property]
        # an unconstrained pin reads as empty or as a huge number
        if {![string is double -strict $slack]} {
            continue
        }
        if {$slack < $worst} {
            set worst $slack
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

# SLEW BY A FASTER DRIVER
proc top::faster_master {name} {
    foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
        if {[string match *$from $name]} {
            return [string range $name 0 end-[string length $from]]$to
        }
    }
    return ""
}

# Worst hold slack of the paths through a cell's outputs, ps
proc top::cell_hold_slack {inst_name} {
    return [worst_pin_slack $inst_name slack_min output]
}

# Input pins whose slew at the slow corner is above slew_swap_above, with the slew
proc top::high_slew_pins {} {
    variable slew_swap_above
    set found {}
    foreach pin [get_pins -hierarchical -filter "direction==input" *] {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            error "eco: slew of [get_full_name $pin] reads '$slew'"
        }
        if {$slew > $slew_swap_above} {
            lappend found [list [get_full_name $pin] $slew]
        }
    }
    return $found
}

# Each pin above the slew threshold: the cell that drives its net takes its faster flavour,
# if the cell's hold keeps the margin. Returns the names of the swapped cells.
proc top::swap_for_slew {} {
    variable swap_hold_margin
    set block [ord::get_db_block]
    set swapped {}
    foreach entry [high_slew_pins] {
        lassign $entry pin_name slew
        set drivers [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction==output"]
        if {[llength $drivers] != 1} {
            utl::warn FLW 980 "eco: slew at $pin_name: [llength $drivers] drivers."
            continue
        }
        set driver_name [get_full_name [get_cells -of_objects [lindex $drivers 0]]]
        if {$driver_name in $swapped} {
            continue
        }
        set inst [$block findInst $driver_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {"\[" "\\\[" "\]" "\\\]"} $driver_name]]
        }
        set faster [expr {$inst eq "NULL" ? "" : [faster_master [[$inst getMaster] getName]]}]
        set master [expr {$faster eq "" ? "NULL" : [[ord::get_db] findMaster $faster]}]
        if {$master eq "NULL"} {
            utl::warn FLW 980 "eco: slew at $pin_name, $slew ps: $driver_name has no faster flavour."
            continue
        }
        set hold [cell_hold_slack $driver_name]
        if {$hold < $swap_hold_margin} {
            utl::warn FLW 980 "eco: slew at $pin_name, $slew ps: $driver_name has $hold ps of hold, under the margin."
            continue
        }
        set old [[$inst getMaster] getName]
        $inst swapMaster $master
        lappend swapped $driver_name
        utl::info FLW 981 [format "eco: slew at %s, %.1f ps: %s from %s to %s." $pin_name $slew $driver_name $old $faster]
    }
    utl::info FLW 982 "eco: [llength $swapped] drivers swapped to a faster flavour for slew."
    return $swapped
}

# SETUP BY FASTER CELLS
# The cells of a path that have a faster flavour, each with its stage delay in ps, slowest
# first. A stage's delay is its output pin's arrival less the arrival of the point before it.
proc top::path_stages {path} {
    set stages {}
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            set inst_name [get_full_name [get_cells -of_objects $pin]]
            set inst [find_inst $inst_name]
            if {$inst ne "NULL" && [faster_master [[$inst getMaster] getName]] ne ""} {
                lappend stages [list $inst_name [expr {$arrival - $previous}]]
            }
        }
        set previous $arrival
    }
    return [lsort -real -decreasing -index 1 $stages]
}

proc top::find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {"\[" "\\\[" "\]" "\\\]"} $name]]
    }
    return $inst
}

# The worst setup path to one endpoint at the slow corner, as {slack path}
proc top::worst_setup_path {endpoint} {
    set paths [find_timing_paths -path_delay max -corner slow -to $endpoint -group_path_count 1]
    if {[llength $paths] == 0} {
        error "eco: no setup path to $endpoint"
    }
    set path [lindex $paths 0]
    return [list [get_property $path slack] $path]
}

# Each endpoint under the setup margin at the slow corner: cells of its worst path take their
# faster flavour, the slowest stage first, until the path reaches the margin. A swap that
# leaves the cell's hold under the hold margin at the fast corner is undone. Returns the names
# of the swapped cells.
proc top::swap_for_setup {} {
    variable setup_margin
    variable setup_swaps_per_path
    variable swap_hold_margin
    set swapped {}
    # A path object lives only until the next search: the endpoints are read first.
    set misses {}
    foreach path [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin \
            -group_path_count 10000 -endpoint_path_count 1] {
        lappend misses [get_full_name [get_property $path endpoint]]
    }
    utl::info FLW 992 "eco: [llength $misses] endpoints under $setup_margin ps of setup at the slow corner."
    foreach endpoint $misses {
        lassign [worst_setup_path $endpoint] before path
        set slack $before
        set tried {}
        set count 0
        while {$slack < $setup_margin && $count < $setup_swaps_per_path} {
            set candidate ""
            foreach stage [path_stages $path] {
                if {[lindex $stage 0] ni $tried} {
                    set candidate [lindex $stage 0]
                    break
                }
            }
            if {$candidate eq ""} {
                break
            }
            lappend tried $candidate
            set inst [find_inst $candidate]
            set old [[$inst getMaster] getName]
            set faster [faster_master $old]
            set master [[ord::get_db] findMaster $faster]
            if {$master eq "NULL"} {
                continue
            }
            $inst swapMaster $master
            set hold [cell_hold_slack $candidate]
            if {$hold < $swap_hold_margin} {
                $inst swapMaster [[ord::get_db] findMaster $old]
                continue
            }
            incr count
            lappend swapped $candidate
            lassign [worst_setup_path $endpoint] slack path
        }
        set verdict [expr {$slack < $setup_margin ? "under the margin" : "met"}]
        utl::info FLW 993 [format "eco: setup at %s: %.1f ps to %.1f ps by %d swaps, %s." \
            $endpoint $before $slack $count $verdict]
    }
    utl::info FLW 994 "eco: [llength $swapped] cells swapped to a faster flavour for setup."
    return $swapped
}

# CLOCK LEAVES ON THE EXTRACTED WIRES
# The clock-tree stage balances the core tree's leaves on wires estimated from placement.
# Extraction reads some clock nets 40 to 70 ps away from that estimate: nets that cross
# the SRAM column, and long feeds that routing puts on the upper layers. Here the leaves are
# measured again on the extracted wires, at SS. Every clock buffer all of whose leaves lie
# more than trim_late_ps after the median leaf takes its faster flavour, so that a late
# branch speeds up along its whole length. Every clock buffer all of whose leaves lie more
# than trim_early_ps before the median takes its slower flavour. Each round swaps one
# flavour step, and the leaves are measured again after it. The flavours share footprint and pins, so no wire
# changes.
namespace eval top {
    # ps from the median leaf, at SS
    variable trim_late_ps 30.0
    variable trim_early_ps 20.0
    variable trim_rounds 2
}

# {leaf net name} lists below each clock buffer of the core tree, by buffer name
proc top::leaves_by_buffer {root_name} {
    set below {}
    foreach net [leaf_nets $root_name] {
        set name [$net getName]
        set current $net
        while {$current ne "NULL"} {
            set driver [driver_of $current]
            if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} {
                break
            }
            dict lappend below [[$driver getInst] getName] $name
            set current [[input_of [$driver getInst]] getNet]
        }
    }
    return $below
}

proc top::median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Buffers all of whose leaves pass the test
proc top::buffers_with {below arrivals test} {
    set chosen {}
    dict for {buffer leaves} $below {
        set all 1
        foreach leaf $leaves {
            if {![dict exists $arrivals $leaf] || ![{*}$test [dict get $arrivals $leaf]]} {
                set all 0
                break
            }
        }
        if {$all} {
            lappend chosen $buffer
        }
    }
    return $chosen
}

proc top::is_late {limit value} {
    return [expr {$value > $limit}]
}

proc top::is_early {limit value} {
    return [expr {$value < $limit}]
}

proc top::swap_buffers {names direction} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set swapped 0
    foreach name $names {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        set other [expr {$direction eq "faster" ? [faster_master $master] : [slower_master $master]}]
        if {$other eq "" || [$db findMaster $other] eq "NULL"} {
            continue
        }
        $inst swapMaster [$db findMaster $other]
        incr swapped
    }
    return $swapped
}

proc top::leaf_spread {root_name} {
    set arrivals {}
    foreach net [leaf_nets $root_name] {
        set pins {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
                lappend pins [get_pins [[$iterm getInst] getName]/CLK]
            }
        }
        dict set arrivals [$net getName] [mean_arrival $pins]
    }
    return $arrivals
}

proc top::trim_clock_leaves {root_name} {
    variable trim_late_ps
    variable trim_early_ps
    variable trim_rounds
    set below [leaves_by_buffer $root_name]
    # A pin's arrival property does not build the timing graph, and on a graph not yet built
    # it crashes the session: a full timing update comes first.
    report_worst_slack -max -digits 1
    for {set round 1} {$round <= $trim_rounds} {incr round} {
        set arrivals [leaf_spread $root_name]
        set values [dict values $arrivals]
        set middle [median $values]
        set late [buffers_with $below $arrivals [list top::is_late [expr {$middle + $trim_late_ps}]]]
        set early [buffers_with $below $arrivals [list top::is_early [expr {$middle - $trim_early_ps}]]]
        set faster [swap_buffers $late faster]
        set slower [swap_buffers $early slower]
        utl::info FLW 961 [format "eco: clock leaves round %d: %.1f to %.1f ps, median %.1f ps (SS); %d buffers faster, %d slower." \
            $round [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $middle $faster $slower]
        if {!$faster && !$slower} {
            break
        }
    }
    set values [dict values [leaf_spread $root_name]]
    utl::info FLW 962 [format "eco: clock leaves after the trim: %.1f to %.1f ps (SS)." \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# The flow's constraints give the 32 local_value registers 60 ps more setup uncertainty than
# sign-off's modes, as a guard band for the global-route estimate on their long wires. This
# stage reads extracted parasitics, so the clock's own uncertainty applies to them here.
proc top::drop_estimate_guard_band {} {
    set pins [get_pins u_reg_file.local_value*/CLK]
    if {[llength $pins] != 32} {
        error "eco: [llength $pins] local_value clock pins, not 32"
    }
    unset_clock_uncertainty -setup $pins
}

# The clock trim first: it moves the clock arrivals that every later edit reads.
# Slew next: a faster driver takes hold slack, which the setup and hold swaps then see.
# Setup before hold: a register slowed for hold keeps the setup reserve.
proc top::routed_eco {} {
    read_routed_parasitics
    drop_estimate_guard_band
    trim_clock_leaves core_clock
    swap_for_slew
    swap_for_setup
    swap_for_hold
}

top::routed_eco
