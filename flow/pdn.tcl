# Power grid of intra_pred, fed over its M9 pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Lower straps
# VSS and VDD straps on M6 stand half a pitch apart, so that each M8 strap can lie
# over an M6 strap of its own net.
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 0.513

# M7 straps on free tracks
# Every third M7 track is reserved. Each strap is one wire wide and sits midway
# between two reserved tracks, 0.064 um from both, since the grid drops a strap
# that stands at the bare minimum spacing to a reserved track's blockage. Spacing
# and pitch are multiples of the 0.192 um between reserved tracks. A pair every
# seven such gaps takes 4 of every 14 free tracks, and gives the via stacks from
# M8 down to M6 one landing every 1.344 um. The straps run to the die's edge,
# since a strap that ends at the outer M8 strap leaves its last V7 cut without
# the M7 end enclosure.
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.160 -pitch 1.344 -offset 0.064 -extend_to_boundary

# Upper straps, power only
# Each M8 strap lies over an M6 strap of its net, so that the current from M8 goes
# straight down through the via stacks at every M7 strap. The one-track M7 straps
# are too thin to carry it sideways: with M8 at four times the M6 pitch, sign-off
# read up to 2.8 mA in single M7 segments and 12.5% of drop.
add_pdn_stripe -grid core -layer M8 -width 1.2 -spacing 1.5 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0

# Vias
# The stock via arrays from M6 to M7 and from M8 to M9 break the cut spacing, so
# both connections take a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macros and the sensor
# Their supply pins are M4 stripes. A register file draws about 8 mW, so its grid
# has M5 and M6 straps of its own, four pairs to a core pitch, which join every pin
# stripe many times over and meet the core's M7 straps.
define_pdn_grid -name macros -macro -voltage_domains CORE \
    -cells {fakeram7_128x64 fakeram_32x46 fakeregfile_32x46 fakeram7_256x32 volt_temp_sensor} \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.216 -pitch 1.35 -offset 0.3
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.387 -pitch 1.35 -offset 0.513
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.078 0.078}
