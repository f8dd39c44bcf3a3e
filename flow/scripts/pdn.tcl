# ==========================================================================
# pdn.tcl : power grid from M1 rails to M9 block pins
# ==========================================================================

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# M1 and M2 follow the rows. M5 and M6 spread the current over the cells,
# M7 only carries it up to the M8 and M9 mesh, whose M9 straps are the
# block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch  5.40 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch  5.40 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.416 -pitch 10.80 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 2.000 -spacing 1.000 -pitch  6.00 -offset 1.000
add_pdn_stripe -grid core -layer M9 -width 2.000 -spacing 1.000 -pitch  6.00 -offset 1.000

# Via arrays above M6 keep the deck's cut spacing only at these pitches.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid
# Both macro kinds carry their supply as M4 stripes across the body; M5
# straps over each macro pick them up and reach the M6 straps above.
define_pdn_grid -name macros -voltage_domains CORE -macro \
    -cells {fakeregfile_128x64 fakeram_256x64} -halo {1.0 1.0 1.0 1.0}

add_pdn_stripe -grid macros -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 0.300

add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
