# deliberate test bug: req_addr[3] and req_addr[4] trade places on the east
# edge, so the bus is no longer in index order. The floorplan check must
# refuse it.
# Usage: SF_DB_IN=placed.odb SF_DB_OUT=bad.odb openroad -no_init -exit tests/cases/bus_out_of_order.tcl
read_db $::env(SF_DB_IN)
set block [ord::get_db_block]
set low [lindex [[$block findBTerm {req_addr[3]}] getBPins] 0]
set high [lindex [[$block findBTerm {req_addr[4]}] getBPins] 0]
set low_box [lindex [$low getBoxes] 0]
set high_box [lindex [$high getBoxes] 0]
set low_rect [list [$low_box xMin] [$low_box yMin] [$low_box xMax] [$low_box yMax]]
set high_rect [list [$high_box xMin] [$high_box yMin] [$high_box xMax] [$high_box yMax]]
set layer [$low_box getTechLayer]
odb::dbBox_destroy $low_box
odb::dbBox_destroy $high_box
odb::dbBox_create $low $layer {*}$high_rect
odb::dbBox_create $high $layer {*}$low_rect
write_db $::env(SF_DB_OUT)
