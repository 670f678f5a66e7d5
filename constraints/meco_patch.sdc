# Groups of the metal-only patch, built as one stage of clk
# Inputs come from registers and cut points, partly over long wires from
# the configuration registers, and outputs feed a cut point and a flop.
create_clock -name patch -period 1176
set_input_delay 400 -clock patch [all_inputs]
set_output_delay 300 -clock patch [all_outputs]
