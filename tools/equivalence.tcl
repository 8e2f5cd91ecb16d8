# Writes an eqcheck job that proves a layout netlist equal to the rtl, in functional mode.
# Usage: tclsh tools/equivalence.tcl NETLIST FOLDER, from the repository, with TOP, RTL_FILES, LIBS, STAGES_DIR and
# THREADS set, and RTL_DEFINES if any.
source flow/settings.tcl
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} { source $::env(FLOW_SETTINGS) }
lassign $argv netlist folder
set top $::env(TOP)
set libs $::env(LIBS)

# eqcheck refuses paths through links and inputs in its own folder, so the job runs in the real folder with
# its inputs below it.
file mkdir $folder/inputs
set folder [file normalize [exec realpath $folder]]
set inputs $folder/inputs

# reference from the rtl
set command [list gatesyn ref --top $top --all-boxes -o $inputs/reference.v --findings $inputs/reference.findings]
foreach lib $libs { lappend command --lib $lib }
if {[info exists ::env(RTL_DEFINES)]} {
  foreach define $::env(RTL_DEFINES) { lappend command -D $define }
}
exec {*}$command {*}$::env(RTL_FILES) >@ stdout 2>@ stderr

# eqcheck reads pads as boxes, so a constant on a port stops at its pad. A copy of the netlist therefore holds the
# scan enable low behind its pad and ties the chain ends at the scan output gates low again, as the rtl does.
set edit [open $inputs/functional.tcl w]
puts $edit [string map [list NETLIST $netlist COPY $inputs/netlist.v SCAN_MASTERS $scan_masters] {
  foreach lef $::env(LEF_FILES) { read_lef $lef }
  read_verilog NETLIST
  link_design $::env(TOP)
  set block [ord::get_db_block]
  foreach lib [[ord::get_db] getLibs] {
    if {[$lib findMaster sg13g2_tielo] ne "NULL"} { set tie_master [$lib findMaster sg13g2_tielo] }
  }
  proc tie_low {term} {
    global block tie_master
    set tie [odb::dbInst_create $block $tie_master "equivalence_tie_[[$term getInst] getId]_[[$term getMTerm] getName]"]
    set net [odb::dbNet_create $block "equivalence_low_[[$term getInst] getId]_[[$term getMTerm] getName]"]
    [$tie findITerm L_LO] connect $net
    $term disconnect
    $term connect $net
  }
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match u_pad_scan_en.* $name]} { set enable [$inst findITerm p2c] }
    if {[string match g_scan*.u_pad_scan_out.* $name]} { lappend outputs [[$inst findITerm c2p] getNet] }
  }
  set enable_net [$enable getNet]
  $enable disconnect
  set tie [odb::dbInst_create $block $tie_master equivalence_scan_enable_tie]
  [$tie findITerm L_LO] connect $enable_net
  # a chain's last flop may reach its gate through buffers that placement added on a long wire
  proc scan_flop_behind {net} {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set master [[[$driver getInst] getMaster] getName]
      if {$master in {SCAN_MASTERS}} { return 1 }
      if {![string match sg13g2_buf_* $master]} continue
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { return [scan_flop_behind [$input getNet]] }
      }
    }
    return 0
  }
  foreach net $outputs {
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} continue
      foreach input [[$term getInst] getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        if {[scan_flop_behind [$input getNet]]} { tie_low $input }
      }
    }
  }
  write_verilog COPY
}]
close $edit
exec laypnr -no_splash -exit $inputs/functional.tcl > $inputs/functional.log 2>@ stderr
file copy -force [exec realpath $::env(STAGES_DIR)] $inputs/stages

# With three clocks the control rule is off, which leaves glitches and crossings to sign-off. The scan enable
# port is held low as well.
set job [open $folder/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['inputs/reference.v', 'inputs/reference.v.boxes'\]"
puts $job "  - \['inputs/netlist.v', 'inputs/reference.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap lib $libs { format '%s' $lib }] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['clk', 'adc_clk', 'spi_sclk'\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['inputs/stages'\]"
puts $job "threads: $::env(THREADS)"
puts $job "budget_wall_s: 1800"
puts $job "report_json: report.json"
close $job
