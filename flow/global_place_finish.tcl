# AFTER GLOBAL PLACEMENT
# Scan chains are stitched by location first, then every port gets its buffer
# beside the pin.
source [file join $::env(SF_FLOW_DIR) scan_stitch.tcl]
source [file join $::env(SF_FLOW_DIR) port_buffers.tcl]
