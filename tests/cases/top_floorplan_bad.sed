# The one-lane top's placed DEF with the west terminal SRAM 2 um from the spine's west edge, as
# release 1.4 places it, where its keep-out lies in front of u_carrier0's pins, and with the
# pin ahb_haddr[0] moved to x = 1000 um, out of release 1.1's order on the north edge.
s/^\(    - u_term_ram0\.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( \)[0-9]* /\1806480 /
/^    - ahb_haddr\[0\] + NET/,/FIXED/s/FIXED ( [0-9]* /FIXED ( 1000000 /
