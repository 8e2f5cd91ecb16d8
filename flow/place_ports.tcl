set ::clock_tree_built 0
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] backend.tcl]

# Worst setup slack from each input and to each output of the SPI, command and status pins, in func mode at the
# slow corner, on the placed layout with ideal clocks and the placement's wire estimate: the north port paths read
# before the clock tree and the routes.
estimate_parasitics -placement
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
set out [open $reports/place_ports.txt w]
puts $out [format "%-16s %-9s %8s" port direction setup]
foreach {direction side ports} {
  input -from {spi_mosi spi_cs_n}
  output -to {spi_miso cmd_data cmd_valid cmd_enable stat_lock stat_false_lock stat_bit_sync}
} {
  foreach port $ports {
    set paths [find_timing_paths $side [get_ports $port] -scenes func -path_delay max]
    if {![llength $paths]} { error "place_ports: no timed path $side $port" }
    puts $out [format "%-16s %-9s %8.3f" $port $direction [get_property [lindex $paths 0] slack]]
  }
}
close $out
