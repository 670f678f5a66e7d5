# Power grid
# Rails on M1 and M2, straps on M5 and M6, and a mesh on M8 and M9 that the
# bumps feed. M6 and M8 both run horizontally, so vertical M7 straps join
# them at crossings. A direct M6 to M8 stack drew M7 along the
# whole length of each M8 strap, which breaks the M7 width rule, and its
# cuts broke the V6 spacing.

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Mesh
# The chip's bumps stand on a 50 um array per rail, VSS 12.5 um east and
# 25 um north of VDD. M8 and M9 carry no signals, so they are as dense as
# their rules allow and both arrays land on crossings of their own rail: M9
# alternates VDD and VSS every 2.5 um (1.5 um straps, the 1.0 um spacing of
# wide metal) and M8 every 5 um (2.0 um, the widest allowed). With the
# sparse mesh of 25 um per rail the VSS bumps sat on M9 halfway between two
# M8 straps of their rail, which gave VSS 1.8 times the drop of VDD. M7
# has a strap of each rail every 6.25 um to join M8 to M6, since the M6
# straps are too thin to carry current far on their own.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.581 -pitch 6.25 -offset 5.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 2.5
add_pdn_stripe -grid core -layer M9 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 5.0

# Vias
# The default cut arrays stand 34 nm apart on V6 and V7, where the DRC deck
# wants 45, and break the M8 to M9 cut rules, so those get a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Register files
# Their supply pins are M4 rails across the macro. Each macro draws 2 mW, and
# with only the core's M5 straps over them the static drop reached 6.6%, so
# every macro gets M5 straps of its own every 1.2 um, tied to its rails and
# to the M6 straps above. They keep 0.3 um from both pin edges, where the
# router reaches the pins from M5.
define_pdn_grid -name register_files -voltage_domains CORE -macro \
    -cells fakeregfile_128x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid register_files -layer M5 -width 0.216 -spacing 0.384 -pitch 1.2 -offset 0.6
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
