# a waiting access is never refused, so across a clk reset it waits for an ack that never comes
s/refuse_waiting <= req & flag_last\[2\] & flag_last\[1\];/refuse_waiting <= 1'b0;/
