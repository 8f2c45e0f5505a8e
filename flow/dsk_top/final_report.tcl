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
