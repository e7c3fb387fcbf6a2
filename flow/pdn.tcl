set_thread_count 8
read_db build/flow/floorplan.odb

# SUPPLIES

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
# M8 and M9 carry the current from the bumps across the block. At 0.4 ohm a square they need
# a third of their area for each rail (2 um straps, the widest the layers allow, every 6 um): with 1.6 um straps at 21.6 um the drop was 18.7% of the
# supply at 164 mW on the first routed database.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The stock via arrays between M6 and M7 and above stand closer than the V6, V7 and V8 spacing rules allow.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRIDS

# Both memories have horizontal M4 supply bars across their whole width. M5 straps cross them
# and reach the M6 straps of the core grid above the macro.
define_pdn_grid -name srams -macro -cells fakeram7_256x256 -halo {2 2 2 2} -voltage_domains CORE
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

# The specification takes 3 mW for each register file, which the IR analysis adds to the macro's
# own Liberty power (about 8.3 mW in all). That current enters an 8.4 um wide footprint at the
# west edge, and one M7 strap of each rail over it left 7 mV of the drop in the stack from M7
# down to its bars. Its grid
# doubles the M5 straps and adds M7 straps every 2.7 um, which reach the M8 mesh directly.
define_pdn_grid -name register_files -macro -cells fakeregfile_64x64 -halo {2 2 2 2} -voltage_domains CORE
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.46
add_pdn_stripe -grid register_files -layer M7 -width 0.544 -spacing 0.256 -pitch 2.7 -offset 0.5
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
add_pdn_connect -grid register_files -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid register_files -layers {M7 M8} -cut_pitch {0.114 0.114}

pdngen

# Each supply must reach every macro and standard cell.
check_power_grid -net VDD
check_power_grid -net VSS

write_db build/flow/pdn.odb
