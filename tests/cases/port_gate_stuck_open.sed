# Deliberate fault for the long_idle test: the port gate toward each partition never closes
s/^    assign port_gate_enable = (desc_valid \& (desc_carrier == 2'(k))) | (wave_request \& wave_target\[k\])$/    assign port_gate_enable = 1'b1 | (desc_valid \& (desc_carrier == 2'(k))) | (wave_request \& wave_target[k])/
