# Power grid. The M1/M2 rails climb on narrow M7 feeders to a mesh of wide M8 and M9 straps, which carry no
# signals. Each macro gets M5 straps across its M4 rails, joined up to the M8 straps.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Feeders. A feeder's via stack blocks M3 to M6 across its width at every rail, so the feeders are narrow: a row
# draws only a few microamps between two feeders of its net, 8 um apart.
add_pdn_stripe -grid core -layer M7 -width 0.16 -spacing 3.84 -pitch 8.0 -offset 0.6

# mesh: M8 and M9 straps of each net 8 um apart
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 1.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.4

# The cut pitches keep V6 and V8 cuts as far apart as the deck wants.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macros: M5 straps across the M4 rails, several cuts at each crossing, stacked up to the M8 straps. Each stack
# blocks M6, the only horizontal layer over a macro, so the straps stand 4.32 um apart: at 2.16 um the global route
# of place-05's placement overflowed by 1,913 units after three rounds, at 4.32 um by 1,438 (runs/place-06).
# The offset keeps two straps of each net over every macro in either orientation.
define_pdn_grid -name macros -macro -cells {fakeregfile_64x64 fakeregfile_128x64} -voltage_domains CORE \
  -orient {R0 MY} -halo {1.08 1.08 1.08 1.08} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.864 -pitch 4.32 -offset 1.3
add_pdn_connect -grid macros -layers {M4 M5}
# Each stack is one column of at most six cuts. M6 runs horizontally, and a stack across the whole 1.6 um M8 strap
# left M6 pads 1.574 um tall against the deck's 640 nm maximum width (route-04's M6.W.2); four rows of two cuts left
# M7 pads 0.192 um wide and under 641 nm tall, which M7.W.3 forbids (route-05). One column gives 0.032 um M7 pads
# and six rows 0.454 um M6 pads. On the floorplan database, streamed and run through the deck's M5 to M9 sections,
# this grid broke no width rule; its only markers were of via-width rules that the kit's own cells break too
# (runs/route-05). Six cuts where route-05 had eight: its worst drop, 13.9 mV on VDD at a macro, may grow.
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 6 -max_columns 1
