# AFTER GLOBAL PLACEMENT
# The scan chains, stitched by location; then the reset trunk and the status output buffers
# along the channels, ahead of the resizer's repair.
source $::env(TOP_FLOW_DIR)/scan_stitch.tcl
source $::env(TOP_FLOW_DIR)/partition_nets.tcl
