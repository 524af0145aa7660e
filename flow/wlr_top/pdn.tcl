# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M6 and M7 cover the whole die, partitions included, and M7 is the layer fed
# from above. The spine's rows reach M6 through M5 straps, which stop at the
# partitions and SRAMs.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 offset sets the straps beside the keep-out. At 1.08 um the pair west
# of the box stood 0.81 um from its west edge (VDD 101.652 to 101.772 um,
# box from 102.585 um), with an M2 to M5 via stack on every rail, and the
# pair east of it 3.44 um from its east edge. After the ECO's full reroute,
# every marker of sign-off's DRC on run M11's swapped top (M4.S.1, M4.S.2,
# V3.S.1, V3.S.2, V4.S.1-2-3) and every short of its routing check lay
# within 4 um of the box's north-west corner, on the layers of those
# stacks. At 0.39 um the west pair stands 1.50 um from the box and the east
# pair 2.75 um.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 0.39
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504 -extend_to_boundary
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 8.64 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's own vias between M6 and M7 stand closer than the kit's V6 spacing
# rule, so the cut pitch is given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# PARTITIONS
# The partition's supply pins are its M5 straps. The top's M6 straps cross
# them and need only the vias.
define_pdn_grid -name partitions -macro -cells wlr_part -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partitions -layers {M5 M6}

# SRAMS
# The kit macros have their supply pins as M4 bars across their width, so M5
# straps over each macro carry them to the M6 grid.
define_pdn_grid -name memories -macro -cells {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} \
  -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
