# Sourced by the flow's synthesis (SYNTH_CANONICALIZE_TCL) once the RTL is
# elaborated, before any optimisation.
#
# Every register of the RTL keeps its own flip-flop. Without this, synthesis
# merges registers whose next states are equal (the row and write-control
# copies that each way pair holds, for example), so the final netlist has
# registers that no RTL register partners, and the netlist-against-RTL
# comparison of the sign-off has to rest on random runs that start its
# unpartnered registers from different states. The keep attribute stops
# opt_merge from merging the cells and opt_clean from removing them; the
# enable and reset recognition of opt_dff still works on them.
set ff_types {t:$dff t:$dffe t:$adff t:$adffe t:$sdff t:$sdffe t:$sdffce t:$aldff t:$aldffe t:$dffsr t:$dffsre}
setattr -set keep 1 {*}$ff_types
puts "synth_keep: keep set on [llength [tee -q -s result.string select -list {*}$ff_types]] flip-flop cells"
