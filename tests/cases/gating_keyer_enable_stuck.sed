# Load term of port_load stuck at 1 in line_control.v: busy never clears, so the keyer clock runs with ENABLE low
s/port_load\( *\)<= stage_valid\[K-2\] | stage_valid\[K-1\];/port_load\1<= 1'b1;/
