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
