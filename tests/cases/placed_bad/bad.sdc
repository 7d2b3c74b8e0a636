# Bad constraints: the real ones plus a port that does not exist
source $::env(GATE_REAL_SDC)
set_input_delay -clock clk -max 376 [get_ports win_row_parity*]
