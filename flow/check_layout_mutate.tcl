source [file dirname [info script]]/setup.tcl

# a copy of the routed layout with one fault of each kind, for the layout check's self-test
read_db $build_dir/6_final.odb

# a bank turned onto its neighbour
set banks [instances_of fakeram_256x128]
set moved [lindex $banks 0]
lassign [[lindex $banks 1] getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + [dbu 1.0]}] $y
$moved setPlacementStatus FIRM

# a cell off its supply
foreach inst [[block] getInsts] {
  if {[string match NAND2* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "POWER"} {
        $iterm disconnect
      }
    }
    puts "off the supply: [$inst getName]"
    break
  }
}

# a net without its wire
foreach net [[block] getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] >= 2 && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    puts "unrouted: [$net getName]"
    break
  }
}

# an output port that no constraint reaches
foreach net [[block] getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] >= 2} {
    set port [odb::dbBTerm_create $net selftest_out]
    $port setIoType OUTPUT
    puts "unconstrained output: selftest_out on [$net getName]"
    break
  }
}

write_db $build_dir/selftest/6_final_bad.odb
