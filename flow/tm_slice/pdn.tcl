# ============================================================================
# pdn.tcl -- slice power grid, M8 and M9 mesh over the partitions
# ============================================================================

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Spine grid and the mesh above it. The M5 straps stand 3.08 um inside the
# west and east edges, because their via stacks met the M4 pins there on
# the 433.08 um die. The M6 to M7 and M8 to M9 cut pitches
# keep the vias apart as the deck wants. M8 and M9 carry no signals, so they
# are covered by straps of the deck's widest M8 and M9 with its least spacing
# between wide wires, since M9 has the same sheet resistance as M7 and the
# bump sites feed it at points.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 3.084
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32  -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.0   -pitch 6.0  -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 1.0   -pitch 6.0  -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions: M7 straps join their M6 pins to the mesh. The drop analysis
# feeds a partition's current in at the middle of each M6 pin, which carries
# 1.32 ohm/um, so one more pair stands over the partition's centre line
# (96.984 um), VDD 0.432 um west of it and VSS as far east.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells {tm_partition} -halo {0 0 0 0}
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.32 -pitch 193.968 -offset 96.552 \
  -starts_with POWER -number_of_straps 1
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid partition -layers {M7 M8}

# Link macros: M5 straps cross their M4 supply stripes
define_pdn_grid -name link -voltage_domains CORE -macro -cells {fakeregfile_128x64} -halo {0.216 0.27 0.216 0.27}
add_pdn_stripe -grid link -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid link -layers {M4 M5}
add_pdn_connect -grid link -layers {M5 M6}
