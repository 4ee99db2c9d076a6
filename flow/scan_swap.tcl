source [file dirname [info script]]/setup.tcl
load_stage 2_5_pdn

set db [ord::get_db]
set enable_net [[[block] findBTerm $scan_enable] getNet]

proc excluded {name} {
  global scan_excluded
  foreach pattern $scan_excluded {
    if {[string match $pattern $name]} {
      return $pattern
    }
  }
  return {}
}

proc connect {inst pin net} {
  if {$net ne "NULL" && $net ne ""} {
    [$inst findITerm $pin] connect $net
  }
}

# ASAP7 scan flops have only QN, so a flop with Q keeps its output net through an inverter.
set swapped [dict create]
set skipped [dict create]
set inverters 0
foreach inst [[block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])Q(N?)(x\d)_ASAP7_75t_(\w+)$} $master_name -> edge inverted drive flavor]} {
    continue
  }
  set name [$inst getName]
  set pattern [excluded $name]
  if {$pattern ne ""} {
    dict incr skipped $pattern
    continue
  }
  set scan_master [$db findMaster SDF${edge}${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }

  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm [expr {$inverted eq "N" ? "QN" : "Q"}]] getNet]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create [block] $scan_master $name]
  connect $scan D $data
  connect $scan CLK $clock
  connect $scan SE $enable_net
  if {$inverted eq "N"} {
    connect $scan QN $output
  } elseif {$output ne "NULL"} {
    set inverted_net [odb::dbNet_create [block] ${name}_qn]
    set inverter [odb::dbInst_create [block] [$db findMaster INVx2_ASAP7_75t_$flavor] ${name}_q]
    connect $scan QN $inverted_net
    connect $inverter A $inverted_net
    connect $inverter Y $output
    incr inverters
  }
  dict incr swapped "$master_name -> [$scan_master getName]"
}

# clock gates open to scan_en
# Synthesis ties the test enable of the gates it infers low, which would stop the clock of every flop behind
# them in shift. Ties left without a load are removed.
set gates 0
set ties {}
foreach inst [[block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $enable_net} {
    continue
  }
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        error "test enable of [$inst getName] is driven by [[$iterm getInst] getName], not a tie"
      }
    }
    $test_enable disconnect
    if {[llength [$net getITerms]] == 1} {
      lappend ties [[lindex [$net getITerms] 0] getInst]
      odb::dbNet_destroy $net
    }
  }
  $test_enable connect $enable_net
  incr gates
}
foreach tie [lsort -unique $ties] {
  odb::dbInst_destroy $tie
}

set report [open $build_dir/scan_swap.txt w]
puts $report "clock_gates_on_scan_en $gates"
puts $report "ties_removed [llength [lsort -unique $ties]]"

dict for {kind count} $swapped {
  puts $report "swapped $count $kind"
}
foreach pattern $scan_excluded {
  set count [expr {[dict exists $skipped $pattern] ? [dict get $skipped $pattern] : 0}]
  puts $report "excluded $count $pattern"
}
puts $report "inverters $inverters"
close $report
puts [exec cat $build_dir/scan_swap.txt]

global_connect
save_stage 2_6_scan
