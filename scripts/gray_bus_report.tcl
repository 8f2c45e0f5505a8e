# Per-lane Gray-bus report: the write and read pointer buses of every two-clock lane buffer,
# from the signed-off layout with extracted parasitics, in mode func.
#
# Two steps, chosen by DSK_STEP:
#   measure  in sta, one corner a session (DSK_CORNER SS or FF), as sign-off times one corner
#            a session. It writes each bit's delays to DSK_TSV.
#   table    in tclsh. It reads the SS and FF files of DSK_DIR, writes gray_bus.csv and
#            gray_bus.rpt there, and fails on any miss of a limit.
#
# DSK_LEVEL chooses the design:
#   dsk_top  flat, the top netlist with the partition netlist in u_part0 to u_part3: 16 lanes.
#   dsk_part the partition alone: its 4 lanes, before the top exists.

namespace eval gray {
    variable scripts [file dirname [file normalize [info script]]]
    variable bits 8              ;# each Gray pointer, the plan, Crossings and Gray buses
    variable delay_limit 800.0   ;# ps to the first synchroniser stage, the requirements
    variable spread_limit 200.0  ;# ps of bit arrival spread, the requirements
    variable bus_kinds {write read}
    variable lanes_of {dsk_top 16 dsk_part 4}
}

proc gray::required_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc gray::level {} {
    variable lanes_of
    set level [required_env DSK_LEVEL]
    if {![dict exists $lanes_of $level]} {
        error "DSK_LEVEL is $level, not dsk_top or dsk_part"
    }
    return $level
}

# LOADING
# flat_timing.tcl runs its own session after its procedures, so only the text above its
# SESSION heading is taken: the procedures that link, annotate and constrain the flat design.
proc gray::load_flat_procedures {} {
    variable scripts
    set path [file join $scripts flat_timing.tcl]
    set channel [open $path]
    set text [read $channel]
    close $channel
    set at [string first "\n# SESSION\n" $text]
    if {$at < 0} {
        error "$path has no SESSION heading, so its procedures cannot be taken without its session"
    }
    uplevel #0 [string range $text 0 $at]
}

proc gray::stage {name} {
    puts "gray_bus_report: $name at [expr {[clock seconds] - $::started}] s"
}

# The top netlist with the partition netlist in each instance, the top's SPEF and the
# partition's at each instance, and the func constraints of both levels, as flat_timing.tcl
# loads them
proc gray::load_top {corner inputs} {
    set top_sdc {}
    foreach path [gray::required_env DSK_TOP_SDC] {
        if {![file isfile $path]} {
            error "DSK_TOP_SDC: no file $path"
        }
        lappend top_sdc $path
    }
    dict set inputs "top netlist" [report::required_file DSK_TOP_NETLIST]
    dict set inputs "top parasitics" [flat::corner_spef DSK_TOP_SPEF $corner]
    dict set inputs "top constraints" [join $top_sdc " "]
    stage "link"
    flat::link [dict get $inputs "partition netlist"] [dict get $inputs "top netlist"]
    stage "parasitics"
    flat::read_parasitics [dict get $inputs "top parasitics"] [dict get $inputs "partition parasitics"]
    flat::check_annotation 1
    stage "constraints"
    flat::read_constraints $top_sdc [dict get $inputs "partition constraints"]
    # The constraints' arrival queries leave reduced net models in place: parasitics again.
    flat::read_parasitics [dict get $inputs "top parasitics"] [dict get $inputs "partition parasitics"]
    return $inputs
}

# The partition alone, with its own func constraints, as sign-off times it
proc gray::load_partition {inputs} {
    set netlist [dict get $inputs "partition netlist"]
    set spef [dict get $inputs "partition parasitics"]
    stage "link"
    flat::checked "read_verilog $netlist" [list read_verilog $netlist]
    flat::checked "link_design dsk_part" {link_design dsk_part}
    stage "parasitics"
    flat::checked "read_spef $spef" [list read_spef $spef]
    flat::check_annotation 1
    stage "constraints"
    set ::clock_tree_built 1
    set sdc [dict get $inputs "partition constraints"]
    flat::checked "read_sdc $sdc" [list read_sdc $sdc]
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation
    # A load set in the constraints is timed wrongly until the SPEF is read again.
    flat::checked "read_spef $spef" [list read_spef $spef]
    return $inputs
}

# FINDING THE BUSES
# The instance, the partition's own lane and the bus of a first synchroniser stage, from its
# name: the write pointer is synchronised in u_core/u_lane_read<k>/u_write_sync, the read
# pointer in u_lane_rx<k>/u_read_sync. Any other synchroniser gives "".
proc gray::stage_owner {name} {
    if {![regexp {^(?:(u_part[0-3])/)?(.+)/stage1(?:[^A-Za-z0-9_/].*)?$} $name -> instance synchroniser]} {
        return ""
    }
    if {[regexp {^u_core/u_lane_read([0-3])/u_write_sync$} $synchroniser -> own_lane]} {
        return [list $instance $own_lane write]
    }
    if {[regexp {^u_lane_rx([0-3])/u_read_sync$} $synchroniser -> own_lane]} {
        return [list $instance $own_lane read]
    }
    return ""
}

# Lane number at the top: u_part<n> holds lanes 4n to 4n + 3
proc gray::lane_number {instance own_lane} {
    if {$instance eq ""} {
        return $own_lane
    }
    return [expr {4 * [string index $instance end] + $own_lane}]
}

# A pin of a cell by its library pin name. The cell is held as an object: a flat name holds
# slashes and brackets that a pattern would read as hierarchy and bus bits.
proc gray::cell_pin {cell port} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq $port} {
            return $pin
        }
    }
    error "[get_full_name $cell] has no pin $port"
}

# Cells of a pattern as the constraints name them: taken inside the partition instance
proc gray::cells_in {instance pattern} {
    if {$instance eq ""} {
        return [get_cells $pattern]
    }
    current_instance $instance
    set failed [catch {get_cells $pattern} cells]
    current_instance
    if {$failed} {
        error "$instance: $cells"
    }
    return $cells
}

# {lane bus} -> {instance own_lane stages}, from every first stage of a pointer synchroniser.
# stages is a list of {name cell}.
proc gray::find_buses {level} {
    set buses {}
    foreach cell [get_cells -hierarchical *stage1*] {
        set name [string map {\\/ /} [get_full_name $cell]]
        set owner [stage_owner $name]
        if {$owner eq ""} {
            continue
        }
        lassign $owner instance own_lane bus
        if {($level eq "dsk_top") != ($instance ne "")} {
            error "synchroniser stage $name is not where a $level design holds its lanes"
        }
        # A register has a clock pin and a data pin.
        cell_pin $cell CLK
        cell_pin $cell D
        set key [list [lane_number $instance $own_lane] $bus]
        if {![dict exists $buses $key]} {
            dict set buses $key [list $instance $own_lane {}]
        }
        set stages [lindex [dict get $buses $key] 2]
        lappend stages [list $name $cell]
        dict set buses $key [list $instance $own_lane $stages]
    }
    return $buses
}

# The expected number of lanes, both buses in each, the expected bits in each bus
proc gray::check_buses {level buses} {
    variable lanes_of
    variable bits
    variable bus_kinds
    set lanes [dict get $lanes_of $level]
    set expected {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
        foreach bus $bus_kinds {
            lappend expected [list $lane $bus]
        }
    }
    set found [dict keys $buses]
    set missing [lmap key $expected { expr {$key in $found ? [continue] : "lane [lindex $key 0] [lindex $key 1]"} }]
    set extra [lmap key $found { expr {$key in $expected ? [continue] : "lane [lindex $key 0] [lindex $key 1]"} }]
    if {[llength $missing] || [llength $extra]} {
        set lists {}
        if {[llength $missing]} {
            lappend lists "missing [join $missing {, }]"
        }
        if {[llength $extra]} {
            lappend lists "unexpected [join $extra {, }]"
        }
        error "found [llength $found] pointer buses, not $lanes lanes x 2 buses: [join $lists {; }]"
    }
    dict for {key record} $buses {
        set count [llength [lindex $record 2]]
        if {$count != $bits} {
            error "lane [lindex $key 0], [lindex $key 1] pointer: $count first stages, not $bits"
        }
    }
}

# The clocks and the launching register of a bus, as the partition's constraints name them
proc gray::expected {level instance own_lane bus} {
    set lane_clock lane_clk[expr {$level eq "dsk_top" ? [lane_number $instance $own_lane] : $own_lane}]
    set prefix [expr {$instance eq "" ? "" : "$instance/"}]
    if {$bus eq "write"} {
        return [list $lane_clock core_clk "${prefix}u_lane_rx$own_lane/write_gray"]
    }
    return [list core_clk $lane_clock "${prefix}u_core/u_lane_read$own_lane/read_gray"]
}

proc gray::register_base {name} {
    set name [string map {\\/ /} $name]
    if {![regexp {^(.+?)(?:\[[0-9]+\])?(?:\$.*)?$} $name -> base]} {
        error "register name $name not parsed"
    }
    return $base
}

# {start arrival} of the one bounded path into a first stage's D from the other clock: the
# latest (delay max) or the earliest (delay min, from the bus's launching registers)
proc gray::crossing {stage delay launch_clock capture_clock register {launch {}}} {
    lassign $stage name cell
    set pin [cell_pin $cell D]
    if {$delay eq "max"} {
        set ends [find_timing_paths -to $pin -path_delay max -group_path_count 50 \
            -endpoint_path_count 50 -unique_paths_to_endpoint]
    } else {
        set ends [find_timing_paths -from $launch -to $pin -path_delay min -group_path_count 50 \
            -endpoint_path_count 50 -unique_paths_to_endpoint]
    }
    set found {}
    foreach end $ends {
        set launched [flat::clock_name [get_property $end startpoint_clock]]
        set captured [flat::clock_name [get_property $end endpoint_clock]]
        if {$launched eq $captured} {
            continue
        }
        if {$launched ne $launch_clock || $captured ne $capture_clock} {
            error "$name/D: a $delay path from $launched to $captured, not from $launch_clock to $capture_clock"
        }
        set start [string map {\\/ /} [get_full_name [get_cells -of_objects [get_property $end startpoint]]]]
        if {[register_base $start] ne $register} {
            error "$name/D: launched by $start, not by $register"
        }
        if {![$end is_path_delay]} {
            set bound [expr {$delay eq "max" ? "set_max_delay" : "set_min_delay"}]
            error "$name/D: the $delay path from $start has no $bound bound"
        }
        set arrival [sta::time_sta_ui [$end data_arrival_time]]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            error "$name/D: the $delay path from $start has no arrival"
        }
        if {[dict exists $found $start]} {
            set arrival [tcl::mathfunc::$delay [dict get $found $start] $arrival]
        }
        dict set found $start $arrival
    }
    if {![dict size $found]} {
        error "$name/D: no constrained $delay path from $launch_clock, so the bit is missing or unconstrained"
    }
    if {[dict size $found] != 1} {
        error "$name/D: launched by [dict size $found] registers ([join [dict keys $found] {, }]), not one"
    }
    return [list [lindex [dict keys $found] 0] [lindex [dict values $found] 0]]
}

# {stage {start latest}} for each bit of a bus; each first stage has a launching bit of its own
proc gray::latest {level instance own_lane bus stages} {
    lassign [expected $level $instance $own_lane $bus] launch_clock capture_clock register
    set bits {}
    set starts {}
    foreach stage $stages {
        lassign [crossing $stage max $launch_clock $capture_clock $register] start arrival
        if {$start in $starts} {
            error "$start launches more than one first stage of the bus"
        }
        lappend starts $start
        dict set bits [lindex $stage 0] [list $start $arrival]
    }
    return $bits
}

# HOLD SIDE
# The constraints drop hold on these paths (set_false_path -hold): the two clocks have no
# fixed phase. Each bit's earliest delay is still the bus's hold side, so for this session
# the exception gives way to a minimum delay of 0 ps from the launching clock pin. The cell
# sets are the ones that the partition's constraints name, so that the exception matches.
# Returns the launching registers.
proc gray::bound_hold {instance own_lane bus register} {
    if {$bus eq "write"} {
        set launch [cells_in $instance u_lane_rx$own_lane/write_gray*]
        set capture [cells_in $instance u_core/u_lane_read$own_lane/u_write_sync/stage1*]
    } else {
        set launch [cells_in $instance u_core/u_lane_read$own_lane/read_gray*]
        set capture [cells_in $instance u_lane_rx$own_lane/u_read_sync/stage1*]
    }
    flat::checked "unset_path_exceptions -hold from $register" \
        [list unset_path_exceptions -hold -from $launch -to $capture]
    flat::checked "set_min_delay 0 from $register" \
        [list set_min_delay 0 -ignore_clock_latency -from $launch -to $capture]
    return $launch
}

# {stage {start earliest}} for each bit of a bus, once its hold is bounded
proc gray::earliest {level instance own_lane bus stages launch} {
    lassign [expected $level $instance $own_lane $bus] launch_clock capture_clock register
    set bits {}
    foreach stage $stages {
        dict set bits [lindex $stage 0] [crossing $stage min $launch_clock $capture_clock $register $launch]
    }
    return $bits
}

# MEASURE STEP
proc gray::measure {} {
    set ::started [clock seconds]
    load_flat_procedures
    set level [level]
    set corner [flat::corner]
    if {$corner ni {SS FF}} {
        error "DSK_CORNER is $corner: the report reads SS and FF"
    }
    # The pointers move only in func; in shift every scan flop takes its scan input.
    if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne "func"} {
        error "SIGNOFF_MODE is $::env(SIGNOFF_MODE): the Gray buses are timed in func"
    }
    set ::env(SIGNOFF_MODE) func
    set output [required_env DSK_TSV]
    file delete $output

    set inputs [dict create level $level corner $corner]
    dict set inputs "partition netlist" [report::required_file DSK_PART_NETLIST]
    dict set inputs "partition parasitics" [flat::corner_spef DSK_PART_SPEF $corner]
    dict set inputs "partition constraints" [report::required_file DSK_PART_SDC]

    # Message 1212 is the platform's timing groups on output ports; 1010 is that lane and core
    # clocks have no common period. flat_timing.tcl suppresses both too.
    suppress_msg 1212
    suppress_msg 1010
    foreach path [flat::library_files $corner] {
        flat::checked "read_liberty $path" [list read_liberty $path]
    }
    if {$level eq "dsk_top"} {
        set inputs [load_top $corner $inputs]
    } else {
        set inputs [load_partition $inputs]
    }

    stage "buses"
    set buses [find_buses $level]
    check_buses $level $buses
    set rows {}
    foreach key [lsort -dictionary [dict keys $buses]] {
        lassign $key lane bus
        lassign [dict get $buses $key] instance own_lane stages
        lassign [expected $level $instance $own_lane $bus] launch_clock capture_clock
        dict set rows $key [list $instance $launch_clock $capture_clock [latest $level $instance $own_lane $bus $stages]]
    }
    # The hold side at FF, after every latest delay, since it changes the session's
    # exceptions. Every bus is bounded first, so that the timer searches once.
    set earliest {}
    if {$corner eq "FF"} {
        stage "hold side"
        set launches {}
        foreach key [dict keys $rows] {
            lassign $key lane bus
            lassign [dict get $buses $key] instance own_lane
            set register [lindex [expected $level $instance $own_lane $bus] 2]
            dict set launches $key [bound_hold $instance $own_lane $bus $register]
        }
        foreach key [dict keys $rows] {
            lassign $key lane bus
            lassign [dict get $buses $key] instance own_lane stages
            dict set earliest $key [earliest $level $instance $own_lane $bus $stages [dict get $launches $key]]
        }
    }

    # One line a bit; the last line says that the file is whole.
    set lines [list "step\tmeasure"]
    dict for {name value} $inputs {
        lappend lines "input\t$name\t$value"
    }
    dict for {key row} $rows {
        lassign $key lane bus
        lassign $row instance launch_clock capture_clock bits
        dict for {stage bit} $bits {
            lassign $bit start latest
            set hold "-"
            if {$corner eq "FF"} {
                lassign [dict get $earliest $key $stage] hold_start hold
                if {$hold_start ne $start} {
                    error "$stage/D: latest path from $start, earliest from $hold_start"
                }
                set hold [format %.2f $hold]
            }
            lappend lines [join [list bit $lane [expr {$instance eq "" ? "-" : $instance}] $bus $launch_clock \
                $capture_clock $start $stage [format %.2f $latest] $hold] "\t"]
        }
    }
    lappend lines "end"
    file mkdir [file dirname $output]
    set channel [open $output.new w]
    puts $channel [join $lines "\n"]
    close $channel
    file rename -force $output.new $output
    stage "written $output, [dict size $rows] buses"
}

# TABLE STEP
# {inputs {key {instance launch capture {stage {start latest earliest}}}}} of one corner's file
proc gray::read_measure {path corner} {
    if {![file isfile $path]} {
        error "no file $path: the $corner session did not run or did not end"
    }
    set channel [open $path]
    set lines [split [string trimright [read $channel] "\n"] "\n"]
    close $channel
    if {[lindex $lines 0] ne "step\tmeasure" || [lindex $lines end] ne "end"} {
        error "$path is not a whole file of the measure step"
    }
    set inputs {}
    set buses {}
    foreach line [lrange $lines 1 end-1] {
        set fields [split $line "\t"]
        switch -- [lindex $fields 0] {
            input {
                if {[llength $fields] != 3} {
                    error "$path: unparsed line '$line'"
                }
                dict set inputs [lindex $fields 1] [lindex $fields 2]
            }
            bit {
                if {[llength $fields] != 10} {
                    error "$path: unparsed line '$line'"
                }
                lassign $fields - lane instance bus launch capture start stage latest earliest
                if {![string is integer -strict $lane] || ![string is double -strict $latest]
                        || ($earliest ne "-" && ![string is double -strict $earliest])} {
                    error "$path: unparsed line '$line'"
                }
                set key [list $lane $bus]
                if {![dict exists $buses $key]} {
                    dict set buses $key [list $instance $launch $capture {}]
                }
                set bits [lindex [dict get $buses $key] 3]
                dict set bits $stage [list $start $latest $earliest]
                dict set buses $key [list $instance $launch $capture $bits]
            }
            default {
                error "$path: unparsed line '$line'"
            }
        }
    }
    foreach name {level corner "partition netlist" "partition parasitics" "partition constraints"} {
        if {![dict exists $inputs $name]} {
            error "$path names no $name"
        }
    }
    if {[dict get $inputs corner] ne $corner} {
        error "$path is of corner [dict get $inputs corner], not $corner"
    }
    return [list $inputs $buses]
}

proc gray::spread {values} {
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc gray::table {} {
    variable bits
    variable bus_kinds
    variable lanes_of
    variable delay_limit
    variable spread_limit
    set run [required_env DSK_RUN]
    set folder [required_env DSK_DIR]
    set csv_path [file join $folder gray_bus.csv]
    set report_path [file join $folder gray_bus.rpt]
    file delete $csv_path $report_path
    lassign [read_measure [file join $folder gray_bus_SS.tsv] SS] slow_inputs slow
    lassign [read_measure [file join $folder gray_bus_FF.tsv] FF] fast_inputs fast

    # Both corners must come from the same design: every input but the corner's SPEF.
    dict for {name value} $slow_inputs {
        if {$name in {corner "partition parasitics" "top parasitics"}} {
            continue
        }
        if {![dict exists $fast_inputs $name] || [dict get $fast_inputs $name] ne $value} {
            error "the SS and FF sessions read different $name"
        }
    }
    set level [dict get $slow_inputs level]
    if {![dict exists $lanes_of $level]} {
        error "level $level is not dsk_top or dsk_part"
    }
    set lanes [dict get $lanes_of $level]
    set expected {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
        foreach bus $bus_kinds {
            lappend expected [list $lane $bus]
        }
    }
    foreach corner {SS FF} found [list $slow $fast] {
        if {[lsort [dict keys $found]] ne [lsort $expected]} {
            error "$corner: [dict size $found] pointer buses, not $lanes lanes x 2 buses"
        }
    }

    set header [list run lane instance bus launch_clock capture_clock bits ss_latest_ps ss_spread_ps \
        ff_latest_ps ff_spread_ps ff_earliest_ps ff_window_ps verdict]
    set csv [list [join $header ,]]
    set table {}
    set misses 0
    set worst {ss_latest 0 ss_spread 0 ff_latest 0 ff_spread 0}
    set worst_at {}
    foreach key $expected {
        lassign $key lane bus
        lassign [dict get $slow $key] instance launch capture slow_bits
        lassign [dict get $fast $key] fast_instance fast_launch fast_capture fast_bits
        if {[dict size $slow_bits] != $bits || [lsort [dict keys $slow_bits]] ne [lsort [dict keys $fast_bits]]} {
            error "lane $lane $bus: [dict size $slow_bits] bits at SS and [dict size $fast_bits] at FF, not the same $bits"
        }
        set slow_latest {}
        set fast_latest {}
        set fast_earliest {}
        dict for {stage bit} $slow_bits {
            lassign $bit start latest
            lassign [dict get $fast_bits $stage] fast_start fast_late fast_early
            if {$fast_start ne $start} {
                error "$stage: launched by $start at SS and by $fast_start at FF"
            }
            if {$fast_early eq "-"} {
                error "$stage: no hold side at FF"
            }
            lappend slow_latest $latest
            lappend fast_latest $fast_late
            lappend fast_earliest $fast_early
        }
        set figures [dict create \
            ss_latest [tcl::mathfunc::max {*}$slow_latest] ss_spread [spread $slow_latest] \
            ff_latest [tcl::mathfunc::max {*}$fast_latest] ff_spread [spread $fast_latest] \
            ff_earliest [tcl::mathfunc::min {*}$fast_earliest]]
        dict set figures ff_window [expr {[dict get $figures ff_latest] - [dict get $figures ff_earliest]}]
        set passed [expr {[dict get $figures ss_latest] <= $delay_limit && [dict get $figures ss_spread] <= $spread_limit
            && [dict get $figures ff_latest] <= $delay_limit && [dict get $figures ff_spread] <= $spread_limit}]
        if {!$passed} {
            incr misses
        }
        foreach name [dict keys $worst] {
            if {[dict get $figures $name] >= [dict get $worst $name]} {
                dict set worst $name [dict get $figures $name]
                dict set worst_at $name "lane $lane $bus"
            }
        }
        set verdict [expr {$passed ? "PASS" : "FAIL"}]
        set numbers [lmap name {ss_latest ss_spread ff_latest ff_spread ff_earliest ff_window} {
            format %.1f [dict get $figures $name]
        }]
        lappend csv [join [list $run $lane $instance $bus $launch $capture $bits {*}$numbers $verdict] ,]
        lappend table [format "%-4s %4d  %-8s %-5s %-10s %-10s %4d  %7s %7s  %7s %7s  %7s %7s" \
            $verdict $lane $instance $bus $launch $capture $bits {*}$numbers]
    }

    set lines {}
    lappend lines "Per-lane Gray-bus report, run $run"
    if {$level eq "dsk_top"} {
        lappend lines "Flat timing of dsk_top with the dsk_part netlist in u_part0 to u_part3, extracted parasitics, mode func."
    } else {
        lappend lines "The partition dsk_part alone, its four lanes, extracted parasitics, mode func."
    }
    dict for {name value} $slow_inputs {
        if {$name ni {level corner}} {
            lappend lines [format "  %-22s %s" $name [expr {[string match *parasitics $name] ? "$value (SS), [dict get $fast_inputs $name] (FF)" : $value}]]
        }
    }
    lappend lines ""
    lappend lines "Each bus is a Gray pointer of $bits bits: write, from the lane clock into the core's synchroniser;"
    lappend lines "read, from core_clk into the lane's synchroniser. Delays in ps, from the launching register's"
    lappend lines "clock pin to the first synchroniser stage's D, clock latency aside."
    lappend lines "  latest    the latest bit, each bit on its latest path"
    lappend lines "  spread    latest less earliest of the bits' latest arrivals, at that corner"
    lappend lines "  earliest  hold side at FF: the earliest bit, each bit on its earliest path"
    lappend lines "  window    at FF, the latest bit's latest arrival less the earliest bit's earliest one"
    lappend lines "The constraints drop hold on these paths (set_false_path -hold), so the hold side has no limit."
    lappend lines [format "Limits (the requirements): %.0f ps to the first stage and %.0f ps of spread, at SS and FF." \
        $delay_limit $spread_limit]
    lappend lines ""
    lappend lines [format "%-4s %4s  %-8s %-5s %-10s %-10s %4s  %7s %7s  %7s %7s  %7s %7s" "" lane instance bus \
        launch capture bits "SS" "SS" "FF" "FF" "FF" "FF"]
    lappend lines [format "%-4s %4s  %-8s %-5s %-10s %-10s %4s  %7s %7s  %7s %7s  %7s %7s" "" "" "" "" \
        "" "" "" latest spread latest spread earliest window]
    lappend lines {*}$table
    lappend lines ""
    lappend lines "SUMMARY"
    foreach name {ss_latest ss_spread ff_latest ff_spread} label {"SS latest" "SS spread" "FF latest" "FF spread"} {
        set limit [expr {[string match *spread $name] ? $spread_limit : $delay_limit}]
        lappend lines [format "  %-10s %7.1f ps  limit %.0f ps, worst at %s" $label [dict get $worst $name] $limit \
            [dict get $worst_at $name]]
    }
    set count [llength $expected]
    lappend lines [format "  %-10s %s" verdict [expr {$misses ? "FAIL: $misses of $count buses over a limit" : "PASS: $count buses"}]]

    file mkdir $folder
    foreach path [list $csv_path $report_path] text [list $csv $lines] {
        set channel [open $path w]
        puts $channel [join $text "\n"]
        close $channel
    }
    puts [join $lines "\n"]
    if {$misses} {
        error "$misses of $count Gray buses over a limit; see $report_path"
    }
}

# STEP
switch -- [gray::required_env DSK_STEP] {
    measure { gray::measure }
    table { gray::table }
    default { error "DSK_STEP is $::env(DSK_STEP), not measure or table" }
}
