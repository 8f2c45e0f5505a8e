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
# The reset trunk's and the status buffers' nets carry the names of the cells that drive them.
# In SPEF, an internal node of such a net ("status_buffer_4:21") reads as a pin of that cell,
# and the SPEF reader drops it. Each net named like a cell takes the suffix _net.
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
