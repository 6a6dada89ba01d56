# STATUS.SAT_SEEN on release 1.2's spare cells: instance, pin, net
# Names are as the database holds them. A net that the released layout lacks is made,
# if its name starts with sat_. Every net named here is routed again.

# clamp of either saturated sum, in the combiner
spare_u_combiner_6_nor2_1       A     _16099_
spare_u_combiner_6_nor2_1       B     _16100_
spare_u_combiner_6_nor2_1       Y     sat_clamp_i_n
spare_u_combiner_6_mux2_1       S     _15967_
spare_u_combiner_6_mux2_1       A0    _15970_
spare_u_combiner_6_mux2_1       X     sat_clamp_q_n
spare_u_combiner_6_nand2_1      A     sat_clamp_i_n
spare_u_combiner_6_nand2_1      B     sat_clamp_q_n
spare_u_combiner_6_nand2_1      Y     sat_clamp

# clearing write, in the register block, driven south to the flag
spare_u_regs_2_nand2_1          A     _00854_
spare_u_regs_2_nand2_1          B     _00972_
spare_u_regs_2_nand2_1          Y     sat_status_write_n
spare_u_regs_2_nor2_1           A     sat_status_write_n
spare_u_regs_2_nor2_1           B     _01471_
spare_u_regs_2_nor2_1           Y     sat_clear_local
spare_u_regs_2_buf_4            A     sat_clear_local
spare_u_regs_2_buf_4            X     sat_clear

# the flag, on a free-running leaf beside the DAC port registers: kept unless cleared,
# set by a clamp
spare_u_combiner_2_mux2_1       S     sat_clear
spare_u_combiner_2_mux2_1       A0    sat_seen
spare_u_combiner_2_mux2_1       X     sat_kept
spare_u_combiner_2_nor2_1       A     sat_clamp
spare_u_combiner_2_nor2_1       B     sat_kept
spare_u_combiner_2_nor2_1       Y     sat_next_n
spare_u_combiner_2_inv_2        A     sat_next_n
spare_u_combiner_2_inv_2        Y     sat_next
spare_u_combiner_2_sdfrbp_1     D     sat_next
spare_u_combiner_2_sdfrbp_1     CLK   clknet_leaf_63_clk_sample
spare_u_combiner_2_sdfrbp_1     RESET_B reset_sample_tree_0_23255
spare_u_combiner_2_sdfrbp_1     SCE   net2451
spare_u_combiner_2_sdfrbp_1     SCD   net196
spare_u_combiner_2_sdfrbp_1     Q     sat_seen

# the chain on scan_in[16] goes on through the flag
u_combiner.dac_q[6]$_DFF_PN0_   SCD   sat_seen

# read-back into access_rdata[17], the flag driven north
spare_u_combiner_2_buf_4        A     sat_seen
spare_u_combiner_2_buf_4        X     sat_seen_far
spare_u_regs_1_nand2_1          A     net6554
spare_u_regs_1_nand2_1          B     _00972_
spare_u_regs_1_nand2_1          Y     sat_read_n
spare_u_regs_1_mux2_1           S     sat_read_n
spare_u_regs_1_mux2_1           A0    sat_seen_far
spare_u_regs_1_mux2_1           A1    _01307_
spare_u_regs_1_mux2_1           X     sat_rdata
u_regs.access_rdata[17]$_SDFFE_PP0P_  D  sat_rdata
