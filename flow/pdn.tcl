# Power grid

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. The rails and the M5 and M6 straps are the platform's. M7 to M9
# are sized for 2% static drop per rail, 14 mV at 0.7 V. With the SRAMs at
# 6 mW each and about 150 mW of cells, each rail carries about 0.3 A, or
# 4.3 A/mm2. The M9 straps are the block's supply pins, so the current enters
# along them. Between two M9 straps 21.6 um apart, an M8 strap of 1.6 um at
# 0.4 ohm a square gathers about 2 mA and drops about 1.4 mV at its middle.
# Each layer below has straps at half the pitch above, and drops under 0.01 mV
# (M7 0.544 um at 10.8 um, M6 0.288 um and M5 0.12 um at 5.4 um). The via
# stacks and the SRAM bars are left to the sign-off drop analysis.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0

# Stacks between the straps. The via arrays get explicit cut pitches on V6
# and V8 because pdngen's default arrays break the deck's cut spacing there.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The SRAMs' supply bars run across them on M4. M5 straps over each macro
# drop onto every bar and meet the core's M6 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_256x256 -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
