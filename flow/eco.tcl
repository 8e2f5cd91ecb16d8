set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] backend.tcl]
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

# Nets whose wires the open extractor cannot follow from the DEF (ECO_NETS, one name a line) are routed again:
# their wires are removed and the router lays them anew along their global routes. Every other wire stays.
set names {}
set in [open $::env(ECO_NETS)]
foreach line [split [read $in] \n] {
  set line [string trim $line]
  if {$line ne ""} { lappend names $line }
}
close $in
puts "eco: [llength $names] nets to route again: $names"

if {[llength $names] > 0} {
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name in the routed database" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  lassign $signal_layers bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/route_eco_drc.rpt -droute_time_limit $route_time_limit
  check_antennas
}

run_hook route_eco
save_stage route_eco
