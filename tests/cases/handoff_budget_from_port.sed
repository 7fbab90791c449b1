s/^\(set_output_delay -clock clk -max \)[-0-9.]*\( \[get_ports {slm_valid\)/\14.0\2/
