# Top power grid: M1 and M2 rails with M5 and M6 straps for the top's own
# cells, M7 down onto the quads' M6 pins and the SRAMs' M5 straps, and M8
# and M9 carrying power alone
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE -pins M9

# rails and lower straps, as in the quad
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Upper straps: M7 every 10.8 um crosses each quad's M6 pins twice per
# pair; M8 and M9 spread the bump current. At a 16.2 um pitch the current
# of an SRAM ran up to 7 um along M8 to the nearest M9 pair, the larger part
# of its drop; the pitch is halved.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 8.1 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 8.1 -offset 4.0

# The kit's via rules need wider cut pitches between the upper straps than
# the grid generator takes by default.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# quads: their M6 supply pins join the M7 straps above them
define_pdn_grid -name quads -voltage_domains CORE -macro -cells $::env(QUAD_MASTER) \
  -halo {0 0 0 0}
add_pdn_connect -grid quads -layers {M6 M7} -cut_pitch 0.078

# SRAMs: their M4 supply bars join the M5 straps that cross them. Each
# draws about 14 mA, which the core grid's two-cut M5 to M6 vias and M6
# straps out to the nearest M7 pair dropped by 19 mV; over the SRAMs the M6
# straps come every 4.32 um and an M7 pair every 5.4 um. M6 is the only
# horizontal layer that crosses an SRAM, and at a 2.16 um pitch the straps
# took a third of its tracks there, where the write and read buses cross
# the columns (154 tracks over at the columns' pin edges).
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $::env(SRAM_MASTER) \
  -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.513
add_pdn_stripe -grid srams -layer M7 -width 0.544 -spacing 0.224 -pitch 5.4 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid srams -layers {M7 M8}
