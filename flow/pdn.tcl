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
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps on free tracks
# Every third M7 track is reserved. Each strap is one wire wide and sits midway
# between two reserved tracks, 0.064 um from both, since the grid drops a strap
# that stands at the bare minimum spacing to a reserved track's blockage. Spacing
# and pitch are multiples of the 0.192 um between reserved tracks.
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.160 -pitch 5.376 -offset 0.064

# Upper straps, power only
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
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
# Their supply pins are M4 stripes, joined to the M5 straps above them and from
# there by the core's via stack up to M9.
define_pdn_grid -name macros -macro -voltage_domains CORE \
    -cells {fakeram7_128x64 fakeram_32x46 fakeregfile_32x46 fakeram7_256x32 volt_temp_sensor} \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}
