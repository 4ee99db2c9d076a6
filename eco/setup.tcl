source [file dirname [info script]]/../flow/setup.tcl
# ECO_SETTINGS names another copy of the settings, for self-tests and trials.
source [expr {[info exists ::env(ECO_SETTINGS)] ? $::env(ECO_SETTINGS) : "[file dirname [info script]]/settings.tcl"}]
file mkdir $build_dir

read_physical
read_corner_views $corner_slow

# banned cells of the installed libraries
set banned {}
foreach pattern $banned_patterns {
  foreach cell [get_lib_cells -quiet */$pattern] {
    lappend banned [get_name $cell]
  }
}
set banned [lsort -unique $banned]
if {[llength $banned] == 0} {
  error "no library cell matches the banned patterns"
}
set stream [open $build_dir/banned.txt w]
puts $stream [join $banned "\n"]
close $stream

proc cell_parts {name} {
  if {![regexp {^(\w+?)(xp\d+|x\d+(?:p\d+)?f?)_ASAP7_75t_(L|R|SL)$} $name -> function size flavor]} {
    return {}
  }
  return [list $function $size $flavor]
}

proc drive {size} {
  return [string map {xp 0. p . x {} f {}} $size]
}

proc cell_width {name} {
  return [[[ord::get_db] findMaster $name] getWidth]
}

# inputs and the output function of a library cell, by pin name
proc cell_logic {name} {
  set inputs {}
  set output {}
  foreach pin [get_lib_pins -of_objects [lindex [get_lib_cells */$name] 0]] {
    if {[get_property $pin direction] eq "output"} {
      set output [list [get_name $pin] [get_property $pin function]]
    } else {
      lappend inputs [get_name $pin]
    }
  }
  return [list [lsort $inputs] $output]
}

# a Liberty function on the values in the array named by values
proc evaluate {function values} {
  upvar $values value
  set expression [string map {* && + ||} $function]
  regsub -all {[A-Za-z_]\w*} $expression {$value(&)} expression
  return [expr $expression]
}

# The cells of a replacement must give the banned cell's output for every input value.
proc check_replacement {banned cells} {
  lassign [cell_logic $banned] inputs output
  lassign $output output_pin function
  set count [llength $inputs]
  for {set code 0} {$code < (1 << $count)} {incr code} {
    array unset value
    for {set bit 0} {$bit < $count} {incr bit} {
      set value([lindex $inputs $bit]) [expr {($code >> $bit) & 1}]
    }
    set expected [evaluate $function value]
    foreach cell $cells {
      lassign $cell master pins
      lassign [cell_logic $master] cell_inputs cell_output
      array unset pin_value
      foreach pin $cell_inputs {
        if {![dict exists $pins $pin]} {
          error "$banned: pin $pin of $master is not connected"
        }
        set pin_value($pin) $value([dict get $pins $pin])
      }
      set value([dict get $pins [lindex $cell_output 0]]) [evaluate [lindex $cell_output 1] pin_value]
    }
    if {$value($output_pin) != $expected} {
      error "$banned: the replacement [join $cells { + }] differs at input code $code"
    }
  }
}

# replacement of each banned cell, checked against its function
# A banned function with no other size in the kit is remapped, and the others are swapped.
set replacements {}
set classes {}
foreach name $banned {
  lassign [cell_parts $name] function size flavor
  if {[string match SDF* $name]} {
    set twin [string map {_75t_SL _75t_L} $name]
    dict set replacements $name [list [list $twin {}]]
    dict set classes $name swap
    continue
  }
  dict set classes $name remap
  foreach cell [get_lib_cells */${function}*_ASAP7_75t_$flavor] {
    if {[lindex [cell_parts [get_name $cell]] 0] eq $function && [lsearch -exact $banned [get_name $cell]] < 0} {
      dict set classes $name swap
    }
  }
  if {[dict exists $eco_remaps $function]} {
    set cells {}
    foreach cell [dict get $eco_remaps $function] {
      lassign $cell base pins
      lappend cells [list ${base}_ASAP7_75t_$flavor $pins]
    }
  } else {
    set logic [cell_logic $name]
    set best {}
    foreach cell [get_lib_cells */${function}*_ASAP7_75t_$flavor] {
      set other [get_name $cell]
      lassign [cell_parts $other] other_function other_size
      if {$other_function ne $function || [lsearch -exact $banned $other] >= 0
          || [cell_width $other] != [cell_width $name] || [cell_logic $other] ne $logic} {
        continue
      }
      if {$best eq "" || [drive $other_size] < [drive [lindex [cell_parts $best] 1]]} {
        set best $other
      }
    }
    if {$best eq ""} {
      error "$name has no allowed cell of its width and no entry in eco_remaps"
    }
    set pins {}
    foreach pin [concat [lindex $logic 0] [lindex $logic 1 0]] {
      lappend pins $pin $pin
    }
    set cells [list [list $best $pins]]
  }
  check_replacement $name $cells
  dict set replacements $name $cells
}

set stream [open $build_dir/replacements.tcl w]
dict for {name cells} $replacements {
  puts $stream [list dict set replacements $name $cells]
  puts $stream [list dict set classes $name [dict get $classes $name]]
}
close $stream
puts "[llength $banned] banned cells, each with a replacement checked on every input value"

# extraction rules of the kit update
scaled_rules $platform_dir/rcx_patterns.rules $build_dir/kit_update.rules

# layer values of the kit update for estimates
set target [open $build_dir/kit_update_rc.tcl w]
puts $target [join [kit_update_layer_rc] "\n"]
close $target
puts [exec cat $build_dir/kit_update_rc.tcl]
