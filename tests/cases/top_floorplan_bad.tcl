# Bad input for scripts/top_floorplan_check.tcl: a copy of a top database with one fault of
# each kind that the check judges. The check must print FAIL on each and exit non-zero.
#   DSK_ODB      a good top database from global placement on
#   DSK_BAD_ODB  the copy to write
# Faults:
#   - fec0_valid moves to the west edge;
#   - reg_ack moves onto M8;
#   - u_buffer0's first SRAM is mirrored about its y axis, so its pins face east;
#   - the first scan flop of chain 3 loses its SI connection.
read_db $::env(DSK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc move_pin {name layer x y} {
    set bterm [$::block findBTerm $name]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    set dbu [$::block getDbUnitsPerMicron]
    set half [expr {int(0.024 * $dbu)}]
    set cx [expr {int($x * $dbu)}]
    set cy [expr {int($y * $dbu)}]
    odb::dbBox_create $bpin [$::tech findLayer $layer] [expr {$cx - $half}] [expr {$cy - $half}] \
        [expr {$cx + $half}] [expr {$cy + $half}]
    $bpin setPlacementStatus PLACED
}

move_pin fec0_valid M4 0.12 300.0
move_pin reg_ack M8 150.0 0.5

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256" && [string match u_buffer0* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
        break
    }
}

# the flop that scan_in[3] reaches first, through buffers
set net [[$block findBTerm "scan_in\[3\]"] getNet]
set cut 0
while {!$cut} {
    set next ""
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
            $iterm disconnect
            set cut 1
            break
        }
        if {[[$inst getMaster] getName] eq "dsk_part"} {
            set next [[$inst findITerm "scan_out\[3\]"] getNet]
        } elseif {$next eq ""} {
            foreach out [$inst getITerms] {
                if {[$out getIoType] eq "OUTPUT"} { set next [$out getNet] }
            }
        }
    }
    if {!$cut && ($next eq "" || $next eq "NULL")} {
        error "top_floorplan_bad: no scan flop found on chain 3"
    }
    set net $next
}
write_db $::env(DSK_BAD_ODB)
