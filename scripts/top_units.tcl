# Cells and flip-flops of the synthesized top, by unit.
# The plan's cell estimates are by unit; this report gives the same split for the built top.
# Input: DSK_ODB, the top's synthesized database (1_synth.odb, flattened, with scan flops).
# Output: DSK_REPORT. Every instance must fall in a known unit, or the report fails.
#
#   DSK_ODB=build/dsk_top/results/1_synth.odb DSK_REPORT=build/reports/top_units.rpt \
#       openroad -exit -no_init scripts/top_units.tcl

source [file join [file dirname [info script]] report_util.tcl]

# The first name component of a flattened instance is the RTL instance that holds it.
# A name with no component belongs to the top module itself.
set unit_table {
    {^u_buffer[0-3]$}                            "instance buffers (4), with their 8 SRAM macros"
    {^u_frame[0-3]$}                             "frame locks (4)"
    {^u_align$}                                  "alignment controller"
    {^u_overhead$}                               "overhead capture"
    {^u_reg_(port|file)$}                        "register port and register file"
    {^u_(core|reg)_(clock_mux|reset_sync)$}      "clock muxes and reset synchronisers"
    {^u_part[0-3]$}                              "partitions (hard macros)"
    {^$}                                         "top module (port registers and glue)"
}

# The unit that an instance name belongs to; an unknown first component is an error.
proc unit_of {name} {
    global unit_table
    set name [string trimleft $name "\\"]
    if {[regexp {^([^./]+)[./]} $name -> first]} {
        # a cell inside a unit: the unit must be known
        foreach {pattern unit} $unit_table {
            if {[regexp $pattern $first]} {
                return $unit
            }
        }
        error "instance $name: unit '$first' is not in the unit table"
    }
    # a cell of the top module, or a hard macro that is a unit itself (a partition)
    foreach {pattern unit} $unit_table {
        if {$pattern ne {^$} && [regexp $pattern $name]} {
            return $unit
        }
    }
    return [dict get $unit_table {^$}]
}

# ASAP7 sequential cells: flip-flops, scan flip-flops and latches.
proc is_sequential {master_name} {
    return [regexp {^(ASYNC_)?(DFF|SDF|DHL|DLL)} $master_name]
}

proc count_units {odb} {
    global unit_table
    set db [odb::dbDatabase_create]
    odb::read_db $db $odb
    set chip [$db getChip]
    if {$chip eq "NULL"} {
        error "$odb holds no design"
    }
    set cells {}
    set flops {}
    foreach {pattern unit} $unit_table {
        dict set cells $unit 0
        dict set flops $unit 0
    }
    foreach inst [[$chip getBlock] getInsts] {
        set unit [unit_of [$inst getName]]
        dict incr cells $unit
        if {[is_sequential [[$inst getMaster] getName]]} {
            dict incr flops $unit
        }
    }
    return [list $cells $flops]
}

set odb [report::required_file DSK_ODB]
lassign [count_units $odb] cells flops
set total_cells 0
set total_flops 0
report::line "Top cells by unit, synthesized database $odb"
report::line [format "  %-50s %8s %8s" unit cells flops]
dict for {unit count} $cells {
    report::line [format "  %-50s %8d %8d" $unit $count [dict get $flops $unit]]
    incr total_cells $count
    incr total_flops [dict get $flops $unit]
}
report::line [format "  %-50s %8d %8d" "total (macros counted as one cell each)" $total_cells $total_flops]
if {$total_cells == 0} {
    error "$odb: no instances"
}
report::write [report::required_env DSK_REPORT]
