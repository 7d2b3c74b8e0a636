# Shift constraints with the scan enable held at its port
source $::env(GATE_REAL_SDC)

# Hold every clock gate's SE at 1 too, which stops the clock at the gates
set_case_analysis 1 [get_ports scan_en]
