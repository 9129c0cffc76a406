# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$}

global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# strap sizes
# Each rail carries about 42 mA (ten stores at 5 mW and 25 mW of logic, at 1.8 V),
# fed only from the west and east ends of the met5 straps, and may drop 54 mV.
# A strap of width w and length L fed at both ends with its share I/n spread evenly
# drops (I/n)(0.0285 L/w)/8 at its middle: 39 straps per rail, 3.2 um wide over
# 1.85 mm, give 42/39 mA * 16.6 ohm / 8 = 2.2 mV, and the met4 straps and met1
# rails between them add about 1 mV. The rest of the budget is left to the chip
# grid that feeds the block, and to the stores' own rings. The met4 straps stand
# 108.8 um apart, because each one with its via stacks takes five to six of the
# vertical tracks that the channels between the macro rows need for signals.
set met5_width 3.2
set met5_pitch 60.0
set met4_width 1.6
set met4_pitch 108.8

# core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width -pitch $met4_pitch -offset [expr {$met4_pitch / 4}]
add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch $met5_pitch -offset [expr {$met5_pitch / 4}] \
  -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# store grid
# The stores' rings have their vertical sides on met4. The met5 straps pass over
# every store and join those sides through via4.
define_pdn_grid -name stores -voltage_domains CORE -macro -cells $::env(SRAM_MASTER) \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid stores -layers {met4 met5}
