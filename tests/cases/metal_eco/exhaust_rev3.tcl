# =============================================================================
# exhaust_rev3.tcl         Gate change that needs more flops than M1 left
# =============================================================================

# M1 took one of the pool's 88 reset flops, so a change on M1's database
# with 88 of them needs one more than is free. Each flop loads the
# acknowledge register's clock and reset, as in exhaust.tcl.
set free_flops 87
for {set index 0} {$index <= $free_flops} {incr index} {
  gate extra_flag_$index dfrtp_2 [list CLK u_regs.ack_q\$_DFF_PP0_/CLK D u_regs.ack_q\$_DFF_PP0_/Q \
    RESET_B u_regs.ack_q\$_DFF_PP0_/RESET_B Q extra_flag_$index]
}
