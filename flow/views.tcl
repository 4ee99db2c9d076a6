source [file dirname [info script]]/setup.tcl

set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
read_timing
read_db $::env(VIEWS_DB)

# abstract
write_abstract_lef -bloat_occupied_layers $views_dir/awa.lef

# netlist without taps and fill
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $views_dir/awa.v

# pin order
# One tab-separated row a signal port, under a row of column names. Sides run west, north, east, south, and each
# side by rising position of the pin centre, which is y on the west and east edges and x on the others, in um.
set die [[block] getDieArea]
set rows {}
foreach bterm [[block] getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set gaps [list \
    west [expr {[$box xMin] - [$die xMin]}] \
    north [expr {[$die yMax] - [$box yMax]}] \
    east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}]]
  set side [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
  set position [expr {$side in {west east} ? $y : $x}]
  lappend rows [list [lsearch {west north east south} $side] $position $side [[$box getTechLayer] getName] [$bterm getName]]
}
set pins [open $views_dir/awa_pins.tsv w]
puts $pins "side\tposition_um\tlayer\tport"
foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
  lassign $row -> position side layer port
  puts $pins [format "%s\t%.3f\t%s\t%s" $side $position $layer $port]
}
close $pins
puts "pin order: [llength $rows] ports"
