# ============================================================================
# pdn.tcl
# Power grid of smap from the rails to the M9 supply pins
# ============================================================================

# ---------------------------------------------------------------- nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
# Rails on M1 and M2 along the rows, straps on M5 and M6 over the cells and
# the macros, and sparse M7 straps that tie them to the M8 and M9 straps,
# which carry the supply to the pins on M9.
define_pdn_grid -name core -voltage_domains CORE -pins $routing(supply_pins)

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.80 -offset 1.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 3.800 -pitch 10.80 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 3.800 -pitch 10.80 -offset 2.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's via arrays on V6 stand closer than the deck allows, and those on
# V8 break the GDS check, so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------- macro grid
# The memories have their supply pins on M4 under the M5 straps.
define_pdn_grid -name memories -voltage_domains CORE -macro -default \
  -halo [list $macro(halo_x) $macro(halo_y)]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# Every shape and supply pin must reach the M9 pins.
check_power_grid -net VDD
check_power_grid -net VSS
