# Power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid with M7 block pins
# The top's M8 and M9 grid lands on the M7 straps, so nothing of this grid goes above M7.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.416 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 arrays put cuts 34 nm apart where the rules want 45, so the M6 to M7 vias get an explicit pitch
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# SRAM grid
# The SRAM supply pins are M4 rails across the macro, taken by M5 and M6 straps over it. The M5 offset keeps every
# strap clear of the rails' ends, where a strap that hangs over the macro edge gets no via.
set sram_cells {fakeram7_64x256 fakeram_256x128 fakeram_256x64}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_cells -halo {2.0 2.0 2.0 2.0} \
    -grid_over_pg_pins
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.08 0.08}
