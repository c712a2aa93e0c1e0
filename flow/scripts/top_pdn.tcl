# Top power grid: M1 and M2 rails, M5 and M6 straps in the spine, M7 straps over the whole
# die, and an M8 and M9 mesh; the partitions' M6 pins join the M7 straps
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Straps
# M5 and M6 as in the partitions, for the spine's own cells. M7 crosses every partition's
# M6 pins at 5.4 um, and the mesh above it carries the current along the die.
# The M6 pair lies where neither row keeps an M6 band free for the chip's buses: from 3.748
# to 4.420 um in each 5.4 um of the die's height. The north row's bands cover 1.57 to
# 3.66 um of each period and the south row's 4.51 to 1.22 um, so a pair elsewhere is cut
# across one row, and that row's channels and ends keep no M6 to join their M5 straps to
# M7. At the offset 0.513 the pair fell in the north row's bands, and the cells in the
# north channels dropped 4.7% (run clean-3).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.812
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias above M6 keep the spacing of the kit's rules only at these cut pitches
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 straps are their supply pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells tcd_port -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# SRAMs
# Their M4 supply bars take the M5 straps of a grid of their own at a fifth of the core's
# pitch. On the core's 5.4 um pitch only one or two straps crossed an 8.36 um macro, and
# the SRAM row dropped 2.9% against the 2% budget of this level.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
