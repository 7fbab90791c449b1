# the rev B patch is mapped for depth: its inputs come late from the base's subtraction and
# compare, so every path through it is held to one short virtual period
create_clock -name patch -period 1.0
set_input_delay 0 -clock patch [all_inputs]
set_output_delay 0 -clock patch [all_outputs]
