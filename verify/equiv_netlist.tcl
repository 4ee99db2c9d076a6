source [file dirname [info script]]/../flow/setup.tcl

read_timing
read_db $::env(EQUIV_LAYOUT)

# physical-only masters
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP)} [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)
