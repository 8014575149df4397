# Power grid of a partition: M1 and M2 rails, M5 and M6 straps, pins on M6

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps every 2.7 um: at 5.4 um, a clock buffer at the end of a row beside
# a macro drew from one strap alone, 3 to 5 um away over the 0.018 um rails,
# and dropped 7.2 to 7.7 mV against the 7 mV limit (runs/r12_hold_eco_and_straps.rst)
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The register files draw about 6 mW each in the workload, twice a state
# bank, under only one pair of core straps, which left 18 mV of drop on their
# rails. They get M5 straps of their own, 1.08 um apart.
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells fakeregfile_32x46 -orient {R0 R180 MX MY} \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

# The M4 rails of the other macros take vias from the M5 straps that cross them.
# Even the narrowest macro (6.08 um) is crossed by a pair of straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -orient {R0 R180 MX MY} \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid macros -layers {M4 M5}
