# The one-lane top's west terminal SRAM moved to 2 um from the spine's west edge, as release
# 1.4 places it, where its keep-out lies in front of u_carrier0's pins.
s/^\(    - u_term_ram0\.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( \)[0-9]* /\1806480 /
