set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
read_db $::env(VERIFY_ODB)

# physical-only cells stay out of the netlist
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    set name [$cell getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
      lappend physical $name
    }
  }
}
write_verilog -remove_cells $physical $::env(VERIFY_NETLIST)
puts "netlist $::env(VERIFY_NETLIST), [llength $physical] physical masters left out"
