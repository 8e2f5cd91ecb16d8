# Writes the supply nets' special wires and vias for check_current.py, in um: NET.wires.csv
# (layer, box) and NET.vias.csv (cut layer, box, cuts), and the outline of every instance (instances.csv).
# Usage: openroad -exit scripts/supply_geometry.tcl, with LEF_FILES, DEF and GEOMETRY_DIR set.
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]
set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]
file mkdir $::env(GEOMETRY_DIR)

proc um {value} {
  global scale
  format %.4f [expr {$value * $scale}]
}

# cut shapes of a via, whether the block or the technology defines it
proc cuts {via} {
  if {[$via hasParams]} {
    set params [$via getViaParams]
    return [list [[$params getCutLayer] getName] [expr {[$params getNumCutRows] * [$params getNumCutCols]}]]
  }
  set layer ""
  set count 0
  foreach box [$via getBoxes] {
    set shape_layer [$box getTechLayer]
    if {$shape_layer ne "NULL" && [$shape_layer getType] eq "CUT"} {
      set layer [$shape_layer getName]
      incr count
    }
  }
  list $layer $count
}

set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set wires [open [file join $::env(GEOMETRY_DIR) [$net getName].wires.csv] w]
  set vias [open [file join $::env(GEOMETRY_DIR) [$net getName].vias.csv] w]
  puts $wires "layer,x0,y0,x1,y1"
  puts $vias "layer,x0,y0,x1,y1,cuts"
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set corners "[um [$box xMin]],[um [$box yMin]],[um [$box xMax]],[um [$box yMax]]"
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} { set via [$box getTechVia] }
        lassign [cuts $via] layer count
        puts $vias "$layer,$corners,$count"
      } else {
        puts $wires "[[$box getTechLayer] getName],$corners"
      }
    }
  }
  close $wires
  close $vias
  incr nets
}
# outlines, since the static analysis also runs through the pins inside cells, srams and pads
set outlines [open [file join $::env(GEOMETRY_DIR) instances.csv] w]
puts $outlines "kind,x0,y0,x1,y1"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $outlines "[[$inst getMaster] getType],[um [$box xMin]],[um [$box yMin]],[um [$box xMax]],[um [$box yMax]]"
}
close $outlines

puts "supply_geometry: $nets supply nets written"
if {!$nets} { exit 1 }
