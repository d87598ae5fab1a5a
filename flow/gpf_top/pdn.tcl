# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMP GRID
# Bumps stand every 50 um from 25 um in from the die's corner, VDD and VSS alternating in
# a checkerboard. Under each column of bumps an M9 pair runs up the die (VSS west, VDD
# east of the bump's centre), and under each row an M8 pair (VSS south, VDD north), so a
# bump lands on the strap of its own net whatever its colour. M8 and M9 carry nothing
# else, and the kit caps their width at 2 um, so the pairs repeat every 6.25 um, eight to
# a bump pitch, and a 16 um pad lands on three straps of its net. With one 1.6 um pair
# every 25 um the whole die's current spread through straps that covered an eighth of
# the layer. The offsets place strap centres.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_west [ord::dbu_to_microns [$core xMin]]
set core_south [ord::dbu_to_microns [$core yMin]]
set bump_pitch 50.0
set bump_first 25.0
set top_width 2.0
set top_gap 1.0
set top_pitch [expr {$bump_pitch / 8}]
set pair_start [expr {$bump_first - ($top_gap + $top_width) / 2}]
set m9_offset [expr {fmod($pair_start - $core_west, $top_pitch)}]
set m8_offset [expr {fmod($pair_start - $core_south, $top_pitch)}]

# CORE GRID
# Rails on M1 and M2 under every row of the spine, M5 and M6 straps across them, M7
# straps over everything, which meet the partitions' M6 supply pins, and M8 and M9 under
# the bumps. Signals route up to M7 only. The M9 straps are the block's supply pins, on
# which the bumps land.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing $top_gap -pitch $top_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing $top_gap -pitch $top_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's via rules ask 45 nm between V6 cuts and more between V8 cuts than the
# default arrays leave, so both connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRID
# The partitions bring their supply on M6 straps, which the M7 straps cross.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells gpf_bank
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# SRAM GRID
# The SRAMs bring their supply on M4 bars across the whole macro. The M5 straps pass over
# them, and this grid drops vias onto the bars.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_64x256} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid srams -layers {M4 M5}
