# Bad inputs for flow/fast_reference.tcl, each of which must stop it with
# FLW-0974. SF_CASE names the case:
#   unreferenced: the input budgets carry no reference pin;
#   nonzero_min:  a minimum input delay of 5 ps, where the procedure assumes 0.
# Usage: SF_CASE=unreferenced SF_DB=<placed database> openroad -no_init -exit tests/cases/fast_reference_faults.tcl
set corner fast
source scripts/views_libs.tcl
read_db $::env(SF_DB)
set ::env(RESULTS_DIR) [file dirname $::env(SF_DB)]
create_clock -name clk -period 1111 [get_ports clk]
set reference [lindex [get_pins -of_objects [lindex [all_registers -edge_triggered] 0] -filter "direction==input && is_clock"] 0]
switch $::env(SF_CASE) {
  unreferenced {
    set_input_delay -clock clk -min 0 [get_ports {req_valid req_addr[*]}]
  }
  nonzero_min {
    set_input_delay -clock clk -reference_pin $reference -min 5 [get_ports {req_valid}]
  }
  default {
    puts "fast_reference_faults: unknown case $::env(SF_CASE)"
    exit 2
  }
}
source flow/fast_reference.tcl
sf_fast_reference_inputs
puts "fast_reference_faults: $::env(SF_CASE) passed"
