# Lose the reset of the DAC valid register, so it stays unknown through reset
s/dac_valid <= 1'b0;/dac_valid <= dac_valid;/
