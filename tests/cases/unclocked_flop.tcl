# deliberate test bug: one functional flop loses its clock, beside the 63
# spare flops whose clocks are tied low. The constraint check must still
# report the unclocked register.
# Usage: SF_DB_IN=3_place.odb SF_DB_OUT=bad.odb openroad -no_init -exit tests/cases/unclocked_flop.tcl
read_db $::env(SF_DB_IN)
set block [ord::get_db_block]
set flop [$block findInst {u_walk_engine.busy$_SDFFE_PP1P_}]
if {$flop eq "NULL"} {
  puts "unclocked_flop: u_walk_engine.busy is not in $::env(SF_DB_IN)"
  exit 1
}
[$flop findITerm CLK] disconnect
write_db $::env(SF_DB_OUT)
