# Session entry of the Gray-bus report. sta runs gray_bus_report.tcl as its main file with an
# error in the partition's CROSSINGS ("list element in quotes followed by ]") that the same
# file does not give when sourced; the cause inside sta's main-file reading is not traced.
source [file join [file dirname [info script]] gray_bus_report.tcl]
