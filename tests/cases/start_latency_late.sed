# Deliberate fault for the long_idle and after_reset tests: one more register ahead of the carrier sums, so every burst starts at 25
s/^  localparam int PAIR_WIDTH .*$/&\n  logic [CARRIERS-1:0][SUM_WIDTH-1:0] late_sum_i;\n  logic [CARRIERS-1:0][SUM_WIDTH-1:0] late_sum_q;\n\n  always_ff @(posedge clk_port) {late_sum_i, late_sum_q} <= {sum_i, sum_q};/
s/in_i <= sum_i;/in_i <= late_sum_i;/
s/in_q <= sum_q;/in_q <= late_sum_q;/
