source [file join [file dirname [info script]] settings.tcl]
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} { source $::env(FLOW_SETTINGS) }

# database
if {[info exists ::env(FLOW_IN)]} {
  read_db $::env(FLOW_IN)
} else {
  foreach lef $::env(LEF_FILES) { read_lef $lef }
}
foreach lib $::env(LIB_SLOW) { read_liberty $lib }
if {![info exists ::env(FLOW_IN)]} {
  read_verilog $::env(NETLIST)
  link_design $top
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# modes, each timed at the slow corner
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)
define_scene func -mode func -liberty $::env(LIB_SLOW)
define_scene shift -mode shift -liberty $::env(LIB_SLOW)

# wires
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(FLOW_IN)]} { set_routing_layers -signal [join $signal_layers -] }

# Pads, clock gates and latches come only from the netlist, and scan flops only from the scan swap.
set_dont_use {
  sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlh* sg13g2_dll* sg13g2_sdf*
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
}

# The database keeps the netlist's escapes, as in g_adc\[0\], and names are matched without them.
proc plain_name {object} { string map {\\ {}} [$object getName] }

# The scan master that the scan swap gives a plain flop: the Q-only twin where Q_N is read by nothing.
proc scan_target {inst} {
  global scan_master scan_master_q scan_source_unread_pin
  set pin [$inst findITerm $scan_source_unread_pin]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { return $scan_master_q }
  set net [$pin getNet]
  foreach term [$net getITerms] {
    if {$term ne $pin} { return $scan_master }
  }
  if {[llength [$net getBTerms]] > 0} { return $scan_master }
  return $scan_master_q
}

proc term_location {term} {
  set box [[$term getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_loads {net} {
  lmap term [$net getITerms] { if {[$term isInputSignal]} { set term } else continue }
}

# Loads are cut in two along the longer side of their box, each share holding as many loads for each of its
# clusters as the other, until each share fits one buffer. Shares of whole clusters had left the last cluster at the
# far end of the box with as little as one load.
proc split_loads {items fanout} {
  set count [llength $items]
  if {$count <= $fanout} { return [list $items] }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set clusters [expr {($count + $fanout - 1) / $fanout}]
  set first [expr {int(round(double($count) * ($clusters / 2) / $clusters))}]
  concat [split_loads [lrange $sorted 0 [expr {$first - 1}]] $fanout] [split_loads [lrange $sorted $first end] $fanout]
}

proc microns {value} { return [ord::dbu_to_microns $value] }
proc dbu {value} { return [ord::microns_to_dbu $value] }

proc save_stage {name} {
  write_db $::env(FLOW_BUILD)/$name.odb
  write_def $::env(FLOW_BUILD)/$name.def
}

# The netlist leaves out the cells that only the layout needs: bond pads, pad fillers and corners.
proc save_netlist {name} {
  global bond_pad pad_corner pad_fillers
  write_verilog -remove_cells [list $bond_pad $pad_corner {*}$pad_fillers] $::env(FLOW_BUILD)/$name.v
}

set hooks [expr {[info exists ::env(FLOW_HOOKS)] ? $::env(FLOW_HOOKS) : ""}]
proc run_hook {name} {
  global hooks
  if {$hooks ne "" && [file exists $hooks/$name.tcl]} { uplevel #0 [list source $hooks/$name.tcl] }
}
run_hook setup
