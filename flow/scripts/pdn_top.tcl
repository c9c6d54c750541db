# Top power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps of the spine and channels
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M7 straps over everything
# M7 pairs stand every 6 um, because with 12 um the drop at the partitions'
# far corners was 2.8% against 1.92%.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.456 -pitch 6.0 -offset 3.0

# M8 and M9 mesh
# Each net's straps stand in pairs, 2 um wide (the kit's maximum) and 1 um
# apart, because with single straps every 12 um the mesh alone lost 2.1% of
# the supply, out of 2.46% in all. The pairs keep a strap under each bump of
# signoff/sdm.toml. A second add_pdn_stripe on one layer is dropped without a
# message, so the pairs come from repeating the nets.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 12.0 -offset 2.0 \
  -nets {VSS VDD VDD VSS}
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 12.0 -offset 2.0 \
  -nets {VSS VDD VDD VSS}
# Default V6 arrays break the via spacing rule, and V8 arrays the wire rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: the M7 straps land on their M6 supply pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells sdm_partition
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# State store SRAMs
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
