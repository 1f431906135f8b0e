# AFTER GLOBAL PLACEMENT
# Scan chains are stitched by location first. Then every port gets its buffer
# beside the pin, and the spare groups are laid on their grid.
source [file join $::env(SF_FLOW_DIR) scan_stitch.tcl]
source [file join $::env(SF_FLOW_DIR) port_buffers.tcl]
source [file join $::env(SF_FLOW_DIR) spare_cells.tcl]
