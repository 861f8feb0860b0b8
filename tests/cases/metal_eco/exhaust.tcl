# =============================================================================
# exhaust.tcl              Gate change that needs more flops than the pool
# =============================================================================

# One flop with a reset for every spare of that type and one more, each
# loading the acknowledge register's clock and reset, so that the mapping
# runs out of dfrtp_2 spares.
set pool_flops 88
for {set index 0} {$index <= $pool_flops} {incr index} {
  gate extra_flag_$index dfrtp_2 [list CLK u_regs.ack_q\$_DFF_PP0_/CLK D u_regs.ack_q\$_DFF_PP0_/Q \
    RESET_B u_regs.ack_q\$_DFF_PP0_/RESET_B Q extra_flag_$index]
}
