# The platform gives M8 and M9 no resistance, and the flow's drop analysis stops on
# that (PSM-0021). The values are the extraction rules', in ohm per square.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The floorplan's L outline comes with system-reserved obstructions on the implant layers over
# the notch. The stock final report deletes every obstruction before it writes the DEF, and
# stops on those (ODB-1111). They stay; the stock report deletes the others.
if {[info commands ::odb::top_stock_obstruction_destroy] eq ""} {
    rename ::odb::dbObstruction_destroy ::odb::top_stock_obstruction_destroy
    proc ::odb::dbObstruction_destroy {obstruction} {
        if {[$obstruction isSystemReserved]} {
            return
        }
        ::odb::top_stock_obstruction_destroy $obstruction
    }
}

# NET NAMES
# In SPEF, an internal node of a net named like a cell ("status_buffer_4:21") reads as a pin
# of that cell, and the SPEF reader drops it. Each net named like a cell takes the suffix
# _net. The project's own nets are named so from the start (partition_nets.tcl).
proc top_rename_cell_named_nets {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] eq "NULL"} {
            continue
        }
        set new_name ${name}_net
        if {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
            error "final_report: $new_name is taken, so net $name keeps a cell's name"
        }
        $net rename $new_name
        incr renamed
    }
    utl::info FLW 985 "final_report: $renamed nets named like a cell renamed with _net."
}
top_rename_cell_named_nets

# SUPPLY PINS OF THE CHANNEL BUFFERS
# The reset trunk and the status buffers are dont_touch from placement on, so that no repair
# moves them. global_connect leaves a dont_touch cell's supply pins unconnected, so the
# final report's global_connect, which follows this hook, would miss them. Once routed, they
# need the protection no more.
proc top_release_channel_buffers {} {
    set block [ord::get_db_block]
    set released 0
    foreach inst [$block getInsts] {
        if {[regexp {^(reset_trunk|status_buffer)_[0-9]+$} [$inst getName]] && [$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            incr released
        }
    }
    foreach net [$block getNets] {
        if {[regexp {^(reset_trunk|status_buffer)_[0-9]+_net$} [$net getName]] && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
        }
    }
    if {$released == 0} {
        error "final_report: no dont_touch reset trunk or status buffer found"
    }
    utl::info FLW 986 "final_report: $released channel buffers released from dont_touch for global_connect."
}
top_release_channel_buffers

