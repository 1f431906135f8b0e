# deliberate test bug: req_valid is moved to the west edge of the patched
# database, beside the register port, which the floorplan check must refuse.
# Usage (from the project's root): openroad -no_init -exit tests/cases/patched_req_pin_on_west_edge.tcl
set database build/patch/flow/results/asap7/sf_slice/eco/6_final.odb
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
place_pin -pin_name req_valid -layer M4 -location [list 0 $middle] -pin_size {0.6 0.024} \
  -force_to_die_boundary
write_db $database
