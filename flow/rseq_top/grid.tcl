# Top power grid, M1 to M9

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The chip feeds each rail from bumps 50 um apart on M9. The M8 and M9 straps
# repeat every 10 um with VDD at 5 um and VSS at 0 um in the pitch, so every
# bump of either rail lands on a strap of its own net. Offsets give the
# centre line of the first (VDD) strap.
# M6 and M7 repeat every 5 um, a strap of either rail each 2.5 um, so that
# every small memory of the control island is crossed by both rails away from
# its edge rows, and its current runs at most 2.5 um along M6 to an M7 strap.
# With 10 um, each rail met the seed and link macros at one edge only, where
# few of the macro grid's M5 straps reached it, and their current ran along
# the macros' M4 pins (45 mV of drop at the seed table). With M6 alone at
# 5 um, the seed table still dropped 21 mV, most of it along M6.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.212 -pitch 5.0 -offset 2.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.956 -pitch 5.0 -offset 2.5
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 and V8 arrays break the deck's cut spacing, so both
# connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions
# A partition brings its own rails and M5 straps, with its supply pins on M5.
# The top's M6 straps cross them.
define_pdn_grid -name partitions -macro -cells rseq_plane -voltage_domains CORE -halo 1.0
add_pdn_connect -grid partitions -layers {M5 M6}

# Memory macros
# The memories' supply pins run east-west on M4 across the whole macro. M5
# straps over each macro join them to the core grid's M6. The control
# island's memories are narrow (5.5 um for a link table) and draw up to
# 3.3 mW each, so their straps come twice as dense as over the buffers.
define_pdn_grid -name buffer_memories -macro -cells {fakeram7_64x256} -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid buffer_memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid buffer_memories -layers {M4 M5}
add_pdn_connect -grid buffer_memories -layers {M5 M6}

define_pdn_grid -name control_memories -macro -cells {fakeram7_64x28 fakeregfile_64x64} -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid control_memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid control_memories -layers {M4 M5}
add_pdn_connect -grid control_memories -layers {M5 M6}

pdngen
