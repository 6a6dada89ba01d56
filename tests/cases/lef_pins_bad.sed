# Deliberate bad case for check_lef_pins.py: ahb_haddr[0] moved one track along the top edge, dac_valid turned into an input and scan_out[19] renamed scan_out[20]
/^  PIN ahb_haddr\[0\]$/,/^  END ahb_haddr\[0\]$/s/RECT  1348\.22 2671\.74 1348\.42 2672\.46 ;/RECT  1348.7 2671.74 1348.9 2672.46 ;/
/^  PIN dac_valid$/,/^  END dac_valid$/s/DIRECTION OUTPUT ;/DIRECTION INPUT ;/
s/^\(  [A-Z]* \)scan_out\[19\]$/\1scan_out[20]/
