# Deliberate fault for the dac_controls test, with the port controls taken straight from CTRL a sample ahead of SHIFT
s/assign port_q = port_invert_q ?/assign port_q = invert_q ?/
s/<= port_swap_iq ? /<= swap_iq ? /
