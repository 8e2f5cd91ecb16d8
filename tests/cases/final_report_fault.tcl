# A copy of a SPEF without its first net, for the final report's check that every routed net has parasitics.
lassign $argv source copy
set in [open $source]
set out [open $copy w]
set state before
while {[gets $in line] >= 0} {
  if {$state eq "before" && [string match {\*D_NET *} $line]} {
    set state dropping
    puts "final_report_fault: left out [lindex $line 1]"
  }
  if {$state eq "dropping"} {
    if {$line eq "*END"} { set state after }
    continue
  }
  puts $out $line
}
close $in
close $out
if {$state ne "after"} {
  puts "final_report_fault: no net found in $source"
  exit 1
}
