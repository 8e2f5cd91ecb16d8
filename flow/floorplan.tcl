source [file join [file dirname [info script]] setup.tcl]

proc find_master {name} {
  foreach lib [[ord::get_db] getLibs] {
    set master [$lib findMaster $name]
    if {$master ne "NULL"} { return $master }
  }
  error "no cell $name in the libraries"
}

proc master_area {master} {
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# A flop's growth in the scan swap, to the scan master that it will take
proc scan_growth {inst} {
  expr {[master_area [find_master [scan_target $inst]]] - [master_area [$inst getMaster]]}
}

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

# core size
set sram [find_master $sram_master]
set sram_width [microns [$sram getWidth]]
set sram_height [microns [$sram getHeight]]
set cell_area 0.0
set sram_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$master eq $sram} {
    set sram_area [expr {$sram_area + [master_area $master]}]
  } elseif {[string match CORE* [$master getType]]} {
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[$master getName] eq $scan_source_master} { set scan_growth [expr {$scan_growth + [scan_growth $inst]}] }
  }
}

# The core is sized for the cells after the scan swap, which makes every flop larger.
set core_area [expr {($cell_area + $scan_growth + $sram_area) / $core_utilization}]
set site [[find_master sg13g2_inv_1] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set core_width [expr {sqrt($core_area / $core_aspect)}]

# A core too small for the pads is widened to fit them, at the same aspect.
set pad_depth [microns [[find_master $pad_corner] getHeight]]
set margin [expr {$pad_ring_inset + $pad_depth + $core_ring_space}]
set pad_width [microns [[find_master sg13g2_IOPadIn] getWidth]]
set corners [expr {2 * ($pad_ring_inset + $pad_depth)}]
foreach {edge scale} [list west $core_aspect east $core_aspect north 1.0 south 1.0] {
  set needed [expr {[llength $pads($edge)] * ($pad_width + 1) + 1 + $corners - 2 * $margin}]
  if {$core_width * $scale < $needed} {
    puts "core: the $edge pads need a core edge of $needed um"
    set core_width [expr {$needed / $scale}]
  }
}
set core_width [snap_up $core_width $site_width]
set core_height [snap_up [expr {$core_width * $core_aspect}] $row_height]

# A released outline stays as it was released: core_size gives its core before any pad row's shift, in place of
# the size that the cells would ask for.
if {[info exists core_size]} {
  lassign $core_size core_width core_height
  set core_width [snap_up $core_width $site_width]
  set core_height [snap_up $core_height $row_height]
}
puts [format "core: %.0f um2 of cells, %.0f of scan growth, %.0f of sram, %.1f by %.1f um, utilization %.1f %%" \
  $cell_area $scan_growth $sram_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $scan_growth + $sram_area) / ($core_width * $core_height)}]]

# die
set core_x [snap_up $margin $site_width]
set core_y [snap_up $margin $row_height]
set die_width [expr {int(ceil($core_x + $core_width + $margin))}]
set die_height [expr {int(ceil($core_y + $core_height + $margin))}]
set core_top [expr {$core_y + $core_height}]
set core_right [expr {$core_x + $core_width}]

# A build's settings may put an edge's pad row further in than the ring's inset (pad_row_shift: um, by edge, a whole
# number of pad sites), with the corners at its ends and the core's edge beside it moved in as far, and may give an
# edge's pads set gaps at the ends of their row (pad_end_gaps: um, first and last in the listed order). An edge
# without an entry keeps the ring's inset and spreads its pads with equal gaps, the end gaps included.
if {![info exists pad_row_shift]} { set pad_row_shift {} }
if {![info exists pad_end_gaps]} { set pad_end_gaps {} }

# An edge whose pad row sits further in takes the core's edge in with it, by whole rows or sites, inside the same die.
proc row_shift {edge} {
  global pad_row_shift
  expr {[dict exists $pad_row_shift $edge] ? [dict get $pad_row_shift $edge] : 0}
}
foreach edge [dict keys $pad_row_shift] {
  set shift [row_shift $edge]
  if {$edge ni {west east north south} || $shift < 0 || $shift != round($shift)} {
    error "pad_row_shift: $edge $shift is not an edge and a whole number of um"
  }
}
set core_x [expr {$core_x + [snap_up [row_shift west] $site_width]}]
set core_right [expr {$core_right - [snap_up [row_shift east] $site_width]}]
set core_y [expr {$core_y + [snap_up [row_shift south] $row_height]}]
set core_top [expr {$core_top - [snap_up [row_shift north] $row_height]}]

# The core keeps its aspect. Where a shifted row shortens the core, the other two edges move in by equal whole
# sites or rows until the core is back at the aspect.
set core_height [expr {$core_top - $core_y}]
set core_width [expr {$core_right - $core_x}]
if {[dict size $pad_row_shift] > 0 && $core_height / $core_width < $core_aspect} {
  set trim [snap_up [expr {($core_width - $core_height / $core_aspect) / 2}] $site_width]
  set core_x [expr {$core_x + $trim}]
  set core_right [expr {$core_right - $trim}]
} elseif {[dict size $pad_row_shift] > 0 && $core_height / $core_width > $core_aspect} {
  set trim [snap_up [expr {($core_height - $core_width * $core_aspect) / 2}] $row_height]
  set core_y [expr {$core_y + $trim}]
  set core_top [expr {$core_top - $trim}]
}
puts [format "core: %.2f by %.2f um, %.4f to 1" \
  [expr {$core_right - $core_x}] [expr {$core_top - $core_y}] [expr {($core_top - $core_y) / ($core_right - $core_x)}]]
initialize_floorplan -site $site_name -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y $core_right $core_top]

# tracks
lassign $cell_track_pitch track_x track_y
foreach layer $cell_track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_x -y_offset 0 -y_pitch $track_y
}
foreach layer $supply_layers { make_tracks $layer }
set_routing_layers -signal [join $signal_layers -]

# pad ring
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
make_fake_io_site -name pad_site -width 1 -height $pad_depth
make_fake_io_site -name pad_corner_site -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site pad_site -vertical_site pad_site -corner_site pad_corner_site -offset $pad_ring_inset

# A shifted edge's row and its two corners move in, and the rows of the two neighbouring edges end at those corners.
proc remake_row {name dx dy cut_start cut_end} {
  global block
  set row {}
  foreach candidate [$block getRows] {
    if {[$candidate getName] eq $name} { set row $candidate }
  }
  if {$row eq {}} { error "no pad row $name" }
  set site [$row getSite]
  lassign [$row getOrigin] x y
  set orient [$row getOrient]
  set direction [$row getDirection]
  set count [$row getSiteCount]
  set spacing [$row getSpacing]
  set step [expr {$direction eq "VERTICAL" ? [$site getWidth] : $spacing}]
  if {$direction eq "VERTICAL"} {
    set y [expr {$y + [dbu $cut_start]}]
  } else {
    set x [expr {$x + [dbu $cut_start]}]
  }
  set count [expr {$count - round([dbu [expr {$cut_start + $cut_end}]] / double($spacing))}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [expr {$x + [dbu $dx]}] [expr {$y + [dbu $dy]}] $orient $direction $count $spacing
}
foreach edge [dict keys $pad_row_shift] {
  set shift [row_shift $edge]
  if {$shift == 0} continue
  switch $edge {
    north {
      remake_row IO_NORTH 0 [expr {-$shift}] 0 0
      remake_row IO_CORNER_NORTH_WEST 0 [expr {-$shift}] 0 0
      remake_row IO_CORNER_NORTH_EAST 0 [expr {-$shift}] 0 0
      remake_row IO_WEST 0 0 0 $shift
      remake_row IO_EAST 0 0 0 $shift
    }
    south {
      remake_row IO_SOUTH 0 $shift 0 0
      remake_row IO_CORNER_SOUTH_WEST 0 $shift 0 0
      remake_row IO_CORNER_SOUTH_EAST 0 $shift 0 0
      remake_row IO_WEST 0 0 $shift 0
      remake_row IO_EAST 0 0 $shift 0
    }
    west {
      remake_row IO_WEST $shift 0 0 0
      remake_row IO_CORNER_NORTH_WEST $shift 0 0 0
      remake_row IO_CORNER_SOUTH_WEST $shift 0 0 0
      remake_row IO_NORTH 0 0 $shift 0
      remake_row IO_SOUTH 0 0 $shift 0
    }
    east {
      remake_row IO_EAST [expr {-$shift}] 0 0 0
      remake_row IO_CORNER_NORTH_EAST [expr {-$shift}] 0 0 0
      remake_row IO_CORNER_SOUTH_EAST [expr {-$shift}] 0 0 0
      remake_row IO_NORTH 0 0 0 $shift
      remake_row IO_SOUTH 0 0 0 $shift
    }
  }
}

proc pad_instance {wrapper} {
  global block pad_pattern
  set found {}
  foreach inst [$block getInsts] {
    if {[string first "$wrapper." [plain_name $inst]] == 0 && [string match $pad_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} { error "pad $wrapper: [llength $found] pad cells found" }
  return [lindex $found 0]
}

# Pads are spread evenly along each edge in the listed order, so every gap takes a filler and no two pads abut. An
# edge with set end gaps keeps them and spreads its pads evenly between.
set ring_start [expr {$pad_ring_inset + $pad_depth}]
foreach {edge row start length} [list \
    west IO_WEST [expr {$ring_start + [row_shift south]}] \
      [expr {$die_height - 2 * $ring_start - [row_shift south] - [row_shift north]}] \
    east IO_EAST [expr {$ring_start + [row_shift south]}] \
      [expr {$die_height - 2 * $ring_start - [row_shift south] - [row_shift north]}] \
    north IO_NORTH [expr {$ring_start + [row_shift west]}] \
      [expr {$die_width - 2 * $ring_start - [row_shift west] - [row_shift east]}] \
    south IO_SOUTH [expr {$ring_start + [row_shift west]}] \
      [expr {$die_width - 2 * $ring_start - [row_shift west] - [row_shift east]}]] {
  set count [llength $pads($edge)]
  set pad_width [microns [[[pad_instance [lindex $pads($edge) 0]] getMaster] getWidth]]
  set spare [expr {$length - $count * $pad_width}]
  if {$spare < $count + 1} { error "$edge edge: $count pads do not fit in $length um" }
  if {[dict exists $pad_end_gaps $edge]} {
    lassign [dict get $pad_end_gaps $edge] first last
    set inner [expr {$spare - $first - $last}]
    if {$first < 1 || $last < 1 || $first != round($first) || $last != round($last) || $inner < $count - 1} {
      error "$edge edge: end gaps $first and $last um leave $inner um for [expr {$count - 1}] gaps"
    }
  }
  set index 0
  foreach wrapper $pads($edge) {
    if {[dict exists $pad_end_gaps $edge]} {
      set offset [expr {$first + round($index * $inner / ($count - 1)) + $index * $pad_width}]
    } else {
      set offset [expr {round(($index + 1) * $spare / ($count + 1)) + $index * $pad_width}]
    }
    place_pad -row $row -location [expr {$start + $offset}] [[pad_instance $wrapper] getName]
    incr index
  }
}
place_corners $pad_corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$pad_fillers
}
connect_by_abutment
place_bondpad -bond $bond_pad -offset $bond_pad_offset [lmap inst [$block getInsts] {
  if {![string match $pad_pattern [[$inst getMaster] getName]]} continue
  $inst getName
}]
remove_io_rows

set clock_box [[pad_instance $clock_pad] getBBox]
set clock_core_x [expr {([microns [$clock_box xMin]] + [microns [$clock_box xMax]]) / 2 - $core_x}]
if {$clock_core_x > $clock_pad_max_core_x} { error "clock pad at core x $clock_core_x um, east of $clock_pad_max_core_x" }

# sram column
set lanes 0
while {[$block findInst [format $lane_prefix $lanes][lindex $sram_names 0]] ne "NULL"} { incr lanes }
if {$lanes == 0} { error "no lane srams found" }
set column_x [expr {$core_right - $sram_width}]
set pair_height [expr {2 * $sram_height + $sram_channel}]
set south_lanes [expr {($lanes + 1) / 2}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {$lane < $south_lanes} {
    set pair_y [expr {$core_y + $lane * ($pair_height + $sram_pair_gap)}]
  } else {
    set from_top [expr {$lanes - 1 - $lane}]
    set pair_y [expr {$core_top - ($from_top + 1) * $pair_height - $from_top * $sram_pair_gap}]
  }
  set pair($lane) [list $pair_y [expr {$pair_y + $pair_height}]]

  # The lower sram is mirrored, so that both pin edges face the channel.
  lassign $sram_names lower upper
  place_macro -macro_name [format $lane_prefix $lane]$lower -location [list $column_x $pair_y] -orientation MX -exact
  place_macro -macro_name [format $lane_prefix $lane]$upper \
    -location [list $column_x [expr {$pair_y + $sram_height + $sram_channel}]] -orientation R0 -exact
}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $sram} { $inst setPlacementStatus FIRM }
}
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# The backs of two pairs face each other across the pair gap, which has no pins to serve, so it takes no cells.
for {set lane 0} {$lane < $lanes - 1} {incr lane} {
  if {$lane == $south_lanes - 1} continue
  set gap_bottom [lindex $pair($lane) 1]
  set gap_top [lindex $pair([expr {$lane + 1}]) 0]
  create_blockage -region [list $column_x $gap_bottom $core_right $gap_top]
}

# unit regions
proc make_region {name boxes prefixes} {
  global block
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  }
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {![string match CORE* [[$inst getMaster] getType]]} continue
    foreach prefix $prefixes {
      if {[string first $prefix [plain_name $inst]] == 0} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts "region $name: $members cells"
}

set strip_right [expr {$column_x - $free_corridor}]
set band_bottom [lindex $pair([expr {$south_lanes - 1}]) 1]
set band_top [lindex $pair($south_lanes) 0]
if {$lanes - $south_lanes < 2} {
  for {set lane 0} {$lane < $lanes} {incr lane} {
    lassign $pair($lane) pair_bottom pair_top
    set channel_bottom [expr {$pair_bottom + $sram_height}]
    set channel_top [expr {$channel_bottom + $sram_channel}]
    set strip_bottom [expr {max($core_y, $pair_bottom - $sram_pair_gap / 2)}]
    set strip_top [expr {min($core_top, $pair_top + $sram_pair_gap / 2)}]
    if {$lane == $south_lanes - 1} { set strip_top $band_bottom }
    if {$lane == $south_lanes} { set strip_bottom $band_top }
    set channel [list $column_x $channel_bottom $core_right $channel_top]
    if {$lane < $lanes - 1} {
      make_region lane_$lane [list [list $core_x $strip_bottom $strip_right $strip_top] $channel] [list [format $lane_prefix $lane]]
    } else {
      lassign $spi_corner spi_width spi_height
      set spi_right [expr {$core_x + $spi_width}]
      set spi_bottom [expr {$core_top - $spi_height}]
      make_region lane_$lane [list \
        [list $spi_right $strip_bottom $strip_right $strip_top] \
        [list $core_x $strip_bottom $spi_right $spi_bottom] $channel] [list [format $lane_prefix $lane]]
      make_region spi [list [list $core_x $spi_bottom $spi_right $core_top]] [dict get $unit_regions spi]
    }
  }

  set capture_right [expr {$core_x + $capture_strip_share * ($strip_right - $core_x)}]
  set control_bottom [expr {$band_top - $control_band_share * ($band_top - $band_bottom)}]
  make_region capture [list [list $core_x $band_bottom $capture_right $control_bottom]] [dict get $unit_regions capture]
  make_region control [list [list $core_x $control_bottom $strip_right $band_top]] [dict get $unit_regions control]
  make_region gap [list \
    [list $capture_right $band_bottom $strip_right $control_bottom] \
    [list $column_x $band_bottom $core_right $control_bottom] \
    [list $column_x $control_bottom $core_right $band_top]] [dict get $unit_regions gap]
} else {
  # With two pairs in the north stack the top pair takes the whole north side. The spi logic, the register file and
  # the lock state machine then get a band of their own along the north edge under their pads, and each lane a band
  # of the western strip sized from its cells, the south stack's lanes from the south edge up and the north stack's
  # from that band down. The middle of the strip is left to capture and the units of the gap.
  proc unit_area {prefixes} {
    global block scan_source_master
    set area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![string match CORE* [$master getType]]} continue
      foreach prefix $prefixes {
        if {[string first $prefix [plain_name $inst]] == 0} {
          set area [expr {$area + [master_area $master]}]
          if {[$master getName] eq $scan_source_master} { set area [expr {$area + [scan_growth $inst]}] }
          break
        }
      }
    }
    return $area
  }

  set strip_width [expr {$strip_right - $core_x}]
  if {![info exists lane_band_density]} { set lane_band_density $band_density }
  set north_prefixes [concat [dict get $unit_regions spi] [dict get $unit_regions control]]
  set north_height [snap_up [expr {[unit_area $north_prefixes] / ($strip_width * $band_density)}] $row_height]
  set north_bottom [expr {$core_top - $north_height}]
  set spi_right [expr {$core_x + [lindex $spi_corner 0]}]
  make_region spi [list [list $core_x $north_bottom $spi_right $core_top]] [dict get $unit_regions spi]
  make_region control [list [list $spi_right $north_bottom $strip_right $core_top]] [dict get $unit_regions control]

  for {set lane 0} {$lane < $lanes} {incr lane} {
    set height($lane) [snap_up [expr {[unit_area [list [format $lane_prefix $lane]]] / ($strip_width * $lane_band_density)}] $row_height]
    set channel_bottom [expr {[lindex $pair($lane) 0] + $sram_height}]
    set channel($lane) [list $column_x $channel_bottom $core_right [expr {$channel_bottom + $sram_channel}]]
  }
  set middle_bottom $core_y
  for {set lane 0} {$lane < $south_lanes} {incr lane} {
    set strip [list $core_x $middle_bottom $strip_right [expr {$middle_bottom + $height($lane)}]]
    make_region lane_$lane [list $strip $channel($lane)] [list [format $lane_prefix $lane]]
    set middle_bottom [lindex $strip 3]
  }
  set middle_top $north_bottom
  for {set lane [expr {$lanes - 1}]} {$lane >= $south_lanes} {incr lane -1} {
    set strip [list $core_x [expr {$middle_top - $height($lane)}] $strip_right $middle_top]
    make_region lane_$lane [list $strip $channel($lane)] [list [format $lane_prefix $lane]]
    set middle_top [lindex $strip 1]
  }
  if {$middle_top - $middle_bottom < 2 * $row_height} { error "the lane bands leave no middle band" }
  puts [format "bands: north %.1f um, middle %.1f to %.1f um" $north_height $middle_bottom $middle_top]

  set capture_right [expr {$core_x + $capture_strip_share * $strip_width}]
  make_region capture [list [list $core_x $middle_bottom $capture_right $middle_top]] [dict get $unit_regions capture]
  make_region gap [list \
    [list $capture_right $middle_bottom $strip_right $middle_top] \
    [list $column_x $band_bottom $core_right $band_top]] [dict get $unit_regions gap]
}

run_hook floorplan
save_stage floorplan
