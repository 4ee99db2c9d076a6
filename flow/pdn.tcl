source [file dirname [info script]]/setup.tcl
load_stage 2_4_taps

proc stripe {grid layer values args} {
  add_pdn_stripe -grid $grid -layer $layer -width [dict get $values width] -spacing [dict get $values spacing] \
    -pitch [dict get $values pitch] -offset [dict get $values offset] {*}$args
}

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid, with the block's supply pins on its M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins $supply_top_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
stripe core M5 $strap_m5
stripe core M6 $strap_m6

# M6 and M8 both run east-west, so sparse M7 straps under the M9 straps join them
stripe core M7 $strap_m7
stripe core M8 $strap_m8
stripe core M9 $strap_m9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays of V6 and V8 break their cut spacing rules, so their cuts are spread
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grid on M5 over the SRAMs' M4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters -orient {R0 MY} -halo {0.3 0.3 0.3 0.3}
stripe sram M5 $macro_strap_m5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

save_stage 2_5_pdn
