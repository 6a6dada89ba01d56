# Deliberate fault for the dac_controls test, with SWAP_IQ applied ahead of INVERT_Q
s/assign port_q = port_invert_q ? negate(out_q) : out_q;/assign port_q = port_invert_q ? negate(port_swap_iq ? out_i : out_q) : (port_swap_iq ? out_i : out_q);/
s/dac_i     <= port_swap_iq ? port_q : out_i;/dac_i     <= port_swap_iq ? out_q : out_i;/
s/dac_q     <= port_swap_iq ? out_i : port_q;/dac_q     <= port_q;/
