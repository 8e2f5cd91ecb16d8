source [file join [file dirname [info script]] setup.tcl]

proc find_master {name} {
  foreach lib [[ord::get_db] getLibs] {
    set master [$lib findMaster $name]
    if {$master ne "NULL"} { return $master }
  }
  error "no cell $name in the libraries"
}

proc pad_output_net {wrapper} {
  global block
  foreach inst [$block getInsts] {
    if {[string first "$wrapper." [plain_name $inst]] != 0} continue
    set pin [$inst findITerm p2c]
    if {$pin eq "NULL"} continue
    set net [$pin getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[plain_name $inst]_p2c"]
      $pin connect $net
    }
    return $net
  }
  error "no input pad $wrapper"
}

# scan enable
set scan_enable [pad_output_net $scan_enable_pad]

# The plain flop and its scan twin share every pin but the scan data and scan enable, so each flop is made
# again in place under its own name, with the same connections and the same unit group. A flop whose Q_N nothing
# reads becomes the twin without Q_N.
set source [find_master $scan_source_master]
foreach master $scan_masters { set swapped($master) 0 }
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $source} continue
  set master [scan_target $inst]
  set target [find_master $master]
  set name [$inst getName]
  set group [$inst getGroup]
  set pins {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$pin getSigType] ni {POWER GROUND}} {
      lappend pins [[$pin getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $target $name]
  foreach {pin net} $pins {
    set term [$flop findITerm $pin]
    if {$term eq "NULL"} {
      # only the unread Q_N has no pin on the Q-only twin, and its net then goes with the plain flop
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 0} { error "scan: $name has no pin $pin on $master" }
      odb::dbNet_destroy $net
      continue
    }
    $term connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
  if {$group ne "NULL"} { $group addInst $flop }
  incr swapped($master)
}
foreach master $scan_masters { puts "scan: $swapped($master) flops swapped to $master" }

run_hook scan
save_stage scan
