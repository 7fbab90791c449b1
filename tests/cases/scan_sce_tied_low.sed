# one pclk chain flop loses its scan enable, so it captures its functional input while shifting
/ack_low_count\[1\]\$_DFFE_PP0P_ /,/;$/s/\.SCE([^)]*)/.SCE(1'b0)/
