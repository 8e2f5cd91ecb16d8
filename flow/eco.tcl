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
set nets {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco: no net $name in the routed database" }
  lappend nets $net
}

# The detailed router's detours round the srams can take a net past its driver's load or slew limit where its
# global route did not. Such nets are repaired on the open extractor's reading of the routed DEF (ECO_SPEF), as
# the sign-off reads them, since the layout's own extraction misses the wire of a few such nets. The margin is the
# global route's, and covers the slow corner's 12% of extra capacitance. Only new and resized cells may move, and
# every net that touches them is routed again.
read_spef $::env(ECO_SPEF)
foreach inst [$block getInsts] { set masters($inst) [$inst getMaster] }
global_route -start_incremental
set_dont_use $design_dont_use
repair_design -slew_margin $design_margin -cap_margin $design_margin
unset_dont_use $design_dont_use

# The srams' data outputs, which the repair leaves as they are: one whose net, read with the slow corner's extra
# wire capacitance, comes within the margin of its pin's limit gets a buffer beside the pin, which then drives the
# long wire. Pins are taken in the database's order, so runs repeat.
set limit [expr {$sram_output_max_cap * (1.0 - $sram_output_margin / 100.0)}]
set sram_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || ![$term isOutputSignal]} continue
    with_output_to_variable text { report_net -digits 5 [$net getName] }
    if {![regexp {Total capacitance: \S+-(\S+)} $text -> cap]} { error "eco: no capacitance read for [$net getName]" }
    set slow_cap [expr {$cap * $slow_wire_factor}]
    if {$slow_cap <= $limit} continue
    set name [string map {. _ \\ {} [ _ ] _} "[plain_name $inst]_[[$term getMTerm] getName]"]
    set box [$term getBBox]
    insert_buffer -net [$net getName] -buffer_cell $sram_output_buffer \
      -location [list [microns [$box xMin]] [microns [$box yMin]]] -buffer_name sram_out_$name -net_name sram_out_$name
    lappend sram_buffers "[plain_name $inst]/[[$term getMTerm] getName] [format %.1f [expr {$slow_cap * 1000}]] fF"
  }
}
puts "eco: [llength $sram_buffers] sram data outputs over [format %.1f [expr {$limit * 1000}]] fF at the slow corner buffered\
  beside their pins: [join $sram_buffers {, }]"

set changed {}
set locked {}
foreach inst [$block getInsts] {
  if {[info exists masters($inst)] && $masters($inst) eq [$inst getMaster]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } elseif {![string match *SPACER* [[$inst getMaster] getType]]} {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach inst $changed {
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] ni {POWER GROUND}} { lappend nets [$term getNet] }
  }
}
set nets [lsort -unique $nets]
puts "eco: [llength $changed] cells added or resized by the repair on extracted wires, [llength $nets] nets to route again"

if {[llength $nets] > 0} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  lassign $signal_layers bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/route_eco_drc.rpt -droute_time_limit $route_time_limit
  check_antennas
} else {
  global_route -end_incremental
}

run_hook route_eco
save_stage route_eco
