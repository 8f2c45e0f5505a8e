# The flow runs pdngen after this file. A second pdngen runs for over 28 minutes at 14 GB.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# M7 to M9 cover the whole L. M8 and M9 carry no signals, so their straps are dense: 1.7 um
# wide (the deck's limit is 2 um) with 1.0 um between them, a VDD and VSS pair every 5.4 um.
# At sign-off's 0.4 ohm a square, 1.6 um straps every 21.6 um drop 6.7% at the partitions
# (placement estimate), and these 1.5%. The supply enters at the power sources of the
# sign-off configuration, on the centre lines of the M9 straps: x = 4.24 + 5.4k um for VDD
# and 1.54 + 5.4k um for VSS. They move with these offsets and with the core margin.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.3 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 1.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Default V6 arrays stand 34 nm apart, and the deck wants 45.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}

# Default V8 arrays break the GDS wire check.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# M6 supply pins, joined from the M7 straps above
define_pdn_grid -name partitions -macro -cells dsk_part -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMS
# M4 supply pins crossed by M5 straps, joined to M7 through M6
define_pdn_grid -name rams -macro -cells fakeram7_64x256 -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid rams -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}
add_pdn_connect -grid rams -layers {M6 M7} -cut_pitch {0.34 0.08}

