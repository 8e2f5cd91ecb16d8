source [file join [file dirname [info script]] setup.tcl]

# Timing weights the nets, but the netlist is left alone here, since buffers added under the regions would all
# crowd into the free corridor.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density

# The unit regions guide global placement only. Buffers that later steps add belong to no unit and may go anywhere.
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }
source [file join [file dirname [info script]] stitch.tcl]

source [file join [file dirname [info script]] fanout_tree.tcl]

# electrical repair
estimate_parasitics -placement
if {[info exists place_dont_use]} { set_dont_use $place_dont_use }
if {[info exists place_max_wire]} {
  repair_design -max_wire_length $place_max_wire
} else {
  repair_design
}
if {[info exists place_dont_use]} { unset_dont_use $place_dont_use }
foreach {driver name} $tree_roots { puts "tree $name: [keep_tree $driver] buffers kept" }

run_hook global_place
save_stage global_place
save_netlist global_place
