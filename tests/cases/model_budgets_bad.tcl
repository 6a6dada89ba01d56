# Budgets that the top's timing model can't meet, for a failing run of scripts/model_timing.tcl:
# the DAC stream keeps 1 ns after the mean clock arrival (7.843 - 0.235 - 6.608), and one
# interface names a port that the top lacks.
dict set interfaces dac_out max 6.608
dict set interfaces ncr_strobe {clock clk_sample direction input max 3.1 min 0.0 ports {ncr_strobe}}
