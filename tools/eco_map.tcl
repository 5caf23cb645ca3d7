# Patch logic of the ECO onto the spare cells' types alone:
# gatesyn tools/eco_map.tcl IN.v OUT.v SDC|- LIBERTY...
# The libraries hold the spare types alone, each of area 1, so that area
# counts spares. The constraints give the inputs' arrivals and the outputs'
# due times in the routed top.
lassign $argv input output constraints
set_thread_count 1
read_liberty [lrange $argv 3 end]
unset_dont_use *

read_rtl -top eco_patch $input
if { $constraints ne "-" } {
  read_sdc $constraints
}
synthesize -effort max
write_netlist $output
report_cell_usage
report_checks -path_count 5 > [file rootname $output].paths
