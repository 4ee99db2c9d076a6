source [file dirname [info script]]/setup.tcl

# The sign-off command writes final.odb with its own OpenROAD, whose schema the router may not read. The DEF
# that it writes beside it holds the same layout, so that is read with the kit's LEFs instead.
set layout $::env(POWER_ODB)
if {[catch {read_db $layout}]} {
  set layout [file rootname $layout].def
  read_physical
  read_def $layout
}
puts "LAYOUT $layout"
set block [ord::get_db_block]
set out [open $::env(POWER_FANOUT) w]

# each driver and what its net reaches, named as in the power table
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set drivers {}
  set sinks {}
  foreach iterm [$net getITerms] {
    set name [string map {\\ {}} [[$iterm getInst] getName]]
    if {[$iterm isOutputSignal]} {
      lappend drivers $name
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $name
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend sinks port:[$bterm getName]
    }
  }
  foreach driver $drivers {
    puts $out [join [list F $driver {*}$sinks] \t]
  }
  incr nets
}

# the driver of each macro input pin
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [string map {\\ {}} [$inst getName]].[[$iterm getMTerm] getName]
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        puts $out [join [list D $pin [string map {\\ {}} [[$other getInst] getName]].[[$other getMTerm] getName]] \t]
      }
    }
    foreach bterm [[$iterm getNet] getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        puts $out [join [list D $pin [$bterm getName]] \t]
      }
    }
  }
}
close $out
puts "FANOUT $nets nets, $macros macros"
