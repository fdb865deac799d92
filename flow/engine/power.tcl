# Engine power grid

# Join the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, M5 straps in the top's own rows, and M6 and M7 straps
# over the whole L. The M6-M7 vias are bars of 0.288 x 0.032 um, and the
# default arrays leave 34 nm between them where the rule deck wants 45, so
# they get a cut pitch of 0.34 x 0.08 um.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.5

# Close the east edge of the corner region with one more M5 and M7 pair.
# The regular pitch leaves its last M5 pair 4.9 um and its last M7 pair
# 9 um short of the core edge, and the cells there drew 15 mV through the
# rails alone in the first IR run.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 539.4 -number_of_straps 1
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 538.8 -number_of_straps 1

# Cross each partition row's middle with three more M6 pairs, 1.08 um apart.
# The sign-off's drop analysis feeds a partition's current in at the middle
# of each of its M5 supply pins, and the regular pitch left those points up
# to 4.3 um of 0.12 um M5 away from the nearest via, which read 3.4% there.
set strap_width 0.288
set strap_spacing 0.096
set middle [expr {$south_row + $partition_height / 2 - $margin}]
foreach step {-1.08 0.0 1.08} {
  add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing $strap_spacing -pitch $partition_height \
    -offset [expr {$middle - $strap_width - $strap_spacing / 2 + $step}] -number_of_straps 2
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Join the partitions' M5 supply pins from the M6 straps above them
define_pdn_grid -name partition -voltage_domains CORE -macro -cells nnp_partition
add_pdn_connect -grid partition -layers {M5 M6}

# Join the SRAMs' M4 supply pins to the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram7_128x64 fakeregfile_128x64} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
