# Darwen-BEM carrier partition, synthesis

source constraints/bem_carrier.func.sdc

# Synthesis builds the sample clock's logic 0.54 ns inside the period. The later revision of the
# cell library is 0.34 ns slower on the longest multiply, and the layout departs from the
# synthesis estimate by up to 0.2 ns.
set_clock_uncertainty -setup 0.775 [get_clocks clk_sample]
