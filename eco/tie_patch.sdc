# the patch lies between the correlator's registers and the peak select
# its inputs leave registers at about 315 ps at SS and the select must reach the OR at 650 ps or earlier,
# so the patch is built for a delay well under that window, since the estimate that synthesis makes
# read 12 ps short of the routed delay at a 250 ps bound
create_clock -name patch -period 200
set_input_delay 0 -clock patch [all_inputs]
set_output_delay 0 -clock patch [all_outputs]
