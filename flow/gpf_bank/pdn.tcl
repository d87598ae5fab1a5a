# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL GRID
# Rails on M1 and M2 under every row, M5 straps across them, and M6 straps that are also
# the partition's supply pins. The top joins those pins from its M7 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# The top's VSS straps cross these pins in the tag SRAMs' halos, up to 3.5 um from the
# tags' VSS straps, while its VDD straps cross right over the tags, so VSS dropped twice as
# much there. The pins are 0.544 um, the widest that M6 allows, and each pair widens away
# from its facing edges to keep every crossing of the top's straps on its pin.
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 0.385
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRIDS
# The SRAMs bring their supply on M4 bars across the whole macro. M5 straps pass over them,
# and these grids drop vias onto the bars.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

# The tag and byte-enable SRAMs are only 6 and 17 um wide, so the core's M5 straps reached
# each of their bars through one or two vias, and static IR drop at the tag SRAMs came to
# 1.5%. Their own M5 straps, one of each net every 1.08 um, multiply those vias. The
# worst drop then sat at a tag SRAM's far corner, up to 6 um along those straps from the
# nearest M6 strap, so they are 0.216 um wide, which nearly halves that path and its vias.
define_pdn_grid -name small_sram -voltage_domains CORE -macro -cells {fakeram_32x46 fakeram7_128x64} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid small_sram -layer M5 -width 0.216 -spacing 0.324 -pitch 1.08 -offset 0.3
add_pdn_connect -grid small_sram -layers {M4 M5}
add_pdn_connect -grid small_sram -layers {M5 M6}
