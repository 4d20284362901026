# patch synthesis
# the patch goes onto spread x1 spares, whose wires add about half again to every gate, so it is
# synthesized against a clock of half the period to keep its logic shallow
create_clock -name clk -period 350 [get_ports clk]
set_input_delay 150 -clock clk [all_inputs]
set_output_delay 50 -clock clk [all_outputs]
