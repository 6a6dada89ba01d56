# port of the read-back patch, then what it reads or drives in the released top
rst_n pin u_reset_sample_sync.u_bypass X
strobe pin u_bridge.strobe$_SDFF_PP0_ Q
strobe_addr[2] pin u_bridge.held_addr[2]$_DFFE_PP_ Q
strobe_addr[3] pin u_bridge.held_addr[3]$_DFFE_PP_ Q
strobe_addr[4] pin u_bridge.held_addr[4]$_DFFE_PP_ Q
strobe_addr[5] pin u_bridge.held_addr[5]$_DFFE_PP_ Q
strobe_addr[6] pin u_bridge.held_addr[6]$_DFFE_PP_ Q
strobe_addr[7] pin u_bridge.held_addr[7]$_DFFE_PP_ Q
strobe_addr[14] pin u_bridge.held_addr[14]$_DFFE_PP_ Q
strobe_addr[15] pin u_bridge.held_addr[15]$_DFFE_PP_ Q
strobe_addr[16] pin u_bridge.held_addr[16]$_DFFE_PP_ Q
control[0] pin u_regs.ctrl_swap_iq$_SDFFE_PP0P_ Q
control[1] pin u_regs.ctrl_invert_q$_SDFFE_PP0P_ Q
released_data[0] data u_regs.access_rdata[8]$_SDFFE_PP0P_ D
released_data[1] data u_regs.access_rdata[9]$_SDFFE_PP0P_ D
patched_data[0] register u_regs.access_rdata[8]$_SDFFE_PP0P_ D
patched_data[1] register u_regs.access_rdata[9]$_SDFFE_PP0P_ D
