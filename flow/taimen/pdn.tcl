# Power grid of the top: rails and M5/M6 straps in its own areas, an M7 to M9
# mesh over the whole die, and vias down to the partitions' M6 pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells and mesh
# M7 straps are sparse because M7 also carries the pixel path over the
# slices. M8 and M9 carry no signals.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.7
# M8 and M9 are as resistive as the layers below (0.4 ohm a square), and the
# partitions draw about 3 W/mm2, so the mesh is dense. With 1.6 um straps
# every 10.8 and 12.5 um, the middle of the die dropped 57 mV on VDD against
# bumps 50 um apart. Straps are at most 2 um wide on these layers.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 0.8 -pitch 5.6 -offset 2.7
# M9 pairs every 6.25 um, so that every bump of the 50 um array, 16 um wide,
# sits on a strap of its own rail
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 0.8 -pitch 6.25 -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cut pitches above M5 keep the deck's via spacing, which pdngen's default
# arrays break (V6 and V7 45 nm, V8 57 nm between cuts)
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions: their M6 pins take vias from the M7 straps that cross them
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {stripe_slice limiter} \
  -halo "$::env(PARTITION_GRID_HALO) $::env(PARTITION_GRID_HALO) $::env(PARTITION_GRID_HALO) $::env(PARTITION_GRID_HALO)"
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
