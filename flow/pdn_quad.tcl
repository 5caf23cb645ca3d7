# Quad power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The M6 straps are the quad's supply pins. The top's M7 straps cross them
# at any pitch, so the quad needs no grid of the top's.
define_pdn_grid -name quad -voltage_domains CORE -pins M6

# rails
add_pdn_stripe -grid quad -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid quad -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps: one M5 pair every 2.7 um reaches every rail within 1.35 um, and
# M6 pairs every 5.4 um, twice as wide, carry the current to the pins.
add_pdn_stripe -grid quad -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid quad -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid quad -layers {M1 M2}
add_pdn_connect -grid quad -layers {M2 M5}
add_pdn_connect -grid quad -layers {M5 M6}
