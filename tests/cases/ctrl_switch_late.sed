# Deliberate fault for the ctrl_switch test: SHIFT, SWAP_IQ and INVERT_Q go through one more register, so the port switches at t+4
s/^  localparam int PAIR_WIDTH .*$/&\n  logic [1:0] late_shift;\n  logic late_swap_iq;\n  logic late_invert_q;\n\n  always_ff @(posedge clk_port or negedge rst_n)\n    if (!rst_n) {late_shift, late_swap_iq, late_invert_q} <= '0;\n    else {late_shift, late_swap_iq, late_invert_q} <= {shift, swap_iq, invert_q};/
s/, shift);$/, late_shift);/
s/<= swap_iq;$/<= late_swap_iq;/
s/<= invert_q;$/<= late_invert_q;/
