# =============================================================================
# change.tcl               Revision 2 gate change from spare cells
# =============================================================================

# Register pins of the register block, as the routed database names them
proc register_pin { register pin } {
  regsub {\[(\d+)\]} $register {\\[\1\\]} register
  return "u_regs.$register\$_DFF_PP0_/$pin"
}
proc word { bit } {
  return [register_pin "word_q\[$bit\]" Q]
}
set write_enable   [register_pin we_q Q]
set request        [register_pin req_q Q]
set served         [register_pin served_q Q]
set ack_next       [register_pin ack_q D]
set register_clock [register_pin ack_q CLK]
set register_reset [register_pin ack_q RESET_B]
set config_enable  u_regs.u_config_gate.u_cell/GATE

# -----------------------------------------------------------------------------
# Buffers beside the sources
# -----------------------------------------------------------------------------
# The drivers of the acknowledge and of the clock gate enable, and the write
# data flops of the bits with three new loads, are drive-1 cells, so each
# gets one buffer and the new gates load the buffer. Gates are mapped in
# this order, so the buffers take the spares nearest their sources.
set buffered_bits {3 7 8 9}
proc data { bit } {
  if { $bit in $::buffered_bits } {
    return data_$bit
  }
  return [register_pin "wdata_q\[$bit\]" Q]
}
gate ack_buffer           buf_2   [list A $ack_next X ack_copy]
gate enable_buffer        buf_2   [list A $config_enable X enable_copy]
gate data_buffer_3        buf_2   [list A [register_pin "wdata_q\[3\]" Q] X data_3]
gate data_buffer_7        buf_2   [list A [register_pin "wdata_q\[7\]" Q] X data_7]
gate data_buffer_8        buf_4   [list A [register_pin "wdata_q\[8\]" Q] X data_8]
gate data_buffer_9        buf_4   [list A [register_pin "wdata_q\[9\]" Q] X data_9]

# -----------------------------------------------------------------------------
# Zero groups of the write data, shared by both fields
# -----------------------------------------------------------------------------
gate data_zero_987        nor3_2  [list A [data 9] B [data 8] C [data 7] Y data_zero_987]
gate data_zero_654        nor3_2  [list A [data 6] B [data 5] C [data 4] Y data_zero_654]
gate data_zero_32         nor2_2  [list A [data 3] B [data 2] Y data_zero_32]
gate data_zero_10         nor2_2  [list A [data 1] B [data 0] Y data_zero_10]

# -----------------------------------------------------------------------------
# Word decode
# -----------------------------------------------------------------------------
gate word_zero_987        nor3_2  [list A [word 9] B [word 8] C [word 7] Y word_zero_987]
gate word_zero_654        nor3_2  [list A [word 6] B [word 5] C [word 4] Y word_zero_654]
gate word_bit3_low        inv_2   [list A [word 3] Y word_bit3_low]
gate word_high_busy       nand3_2 [list A word_zero_987 B word_zero_654 C word_bit3_low Y word_high_busy]
gate word_upper_busy      or2_2   [list A word_high_busy B [word 2] X word_upper_busy]
gate word_bit1_low        inv_2   [list A [word 1] Y word_bit1_low]
gate geometry_word        nor2_2  [list A word_upper_busy B word_bit1_low Y geometry_word]
gate word_bit2_low        inv_2   [list A [word 2] Y word_bit2_low]
gate status_high          nor3_2  [list A word_high_busy B word_bit2_low C [word 1] Y status_high]
gate id_word              nor3_2  [list A word_upper_busy B [word 1] C [word 0] Y id_word]

# -----------------------------------------------------------------------------
# SRC_WIDTH field: a multiple of 4 from 8 to 1280
# -----------------------------------------------------------------------------
gate data_zero_10_3       nor2_2  [list A [data 10] B [data 3] Y data_zero_10_3]
gate width_at_least_8     nand3_2 [list A data_zero_987 B data_zero_654 C data_zero_10_3 Y width_at_least_8]
gate data_bit7_low        inv_2   [list A [data 7] Y data_bit7_low]
gate width_any_72         nand3_2 [list A data_bit7_low B data_zero_654 C data_zero_32 Y width_any_72]
gate width_over_256       and2_2  [list A [data 8] B width_any_72 X width_over_256]
gate width_at_most_1280   o21ai_2 [list A1 [data 9] A2 width_over_256 B1 [data 10] Y width_at_most_1280]
gate width_bad            nand3_2 [list A data_zero_10 B width_at_least_8 C width_at_most_1280 Y width_bad]

# -----------------------------------------------------------------------------
# SRC_HEIGHT field: from 2 to 960
# -----------------------------------------------------------------------------
gate data_zero_321        nor3_2  [list A [data 3] B [data 2] C [data 1] Y data_zero_321]
gate height_at_least_2    nand3_2 [list A data_zero_987 B data_zero_654 C data_zero_321 Y height_at_least_2]
gate data_zero_54         nor2_2  [list A [data 5] B [data 4] Y data_zero_54]
gate height_any_50        nand3_2 [list A data_zero_54 B data_zero_32 C data_zero_10 Y height_any_50]
gate height_top_98        and2_2  [list A [data 9] B [data 8] X height_top_98]
gate height_top_76        and2_2  [list A [data 7] B [data 6] X height_top_76]
gate height_at_most_960   nand3_2 [list A height_top_98 B height_top_76 C height_any_50 Y height_at_most_960]
gate height_bad           nand2_2 [list A height_at_least_2 B height_at_most_960 Y height_bad]

# -----------------------------------------------------------------------------
# Configuration clock gate held off for a rejected write
# -----------------------------------------------------------------------------
# The width and height registers share the configuration clock gate with
# CONTROL and FIRST_ROW. A rejected write is a geometry write, so holding
# the gate off for it leaves the other two registers as they were anyway.
gate geometry_bad         mux2_2  [list A0 width_bad A1 height_bad S [word 0] X geometry_bad]
gate geometry_keep        nand2_2 [list A geometry_word B geometry_bad Y geometry_keep]
gate config_write         and2_2  [list A enable_copy B geometry_keep X config_write]
move $config_enable config_write

# -----------------------------------------------------------------------------
# STATUS[3], geometry write rejected
# -----------------------------------------------------------------------------
# The flag is clocked by clk_reg and loads on every write to SRC_WIDTH or
# SRC_HEIGHT, since the gated configuration clock no longer ticks on a
# rejected write.
gate geometry_write       and2_2  [list A enable_copy B geometry_word X geometry_write]
gate rejected_next        mux2_2  [list A0 geometry_rejected A1 geometry_bad S geometry_write X rejected_next]
gate rejected_flag        dfrtp_2 [list CLK $register_clock D rejected_next RESET_B $register_reset Q geometry_rejected]

# -----------------------------------------------------------------------------
# Read data: STATUS[3] on every STATUS answer, ID 0x44575002
# -----------------------------------------------------------------------------
# The register block answers a STATUS read from its snapshot whatever
# reg_we shows by then, so a STATUS answer is an acknowledge that is not an
# accepted write. ID is answered only on the accepted read itself.
gate answer_low           inv_2   [list A ack_copy Y answer_low]
gate status_read          nor2_2  [list A answer_low B enable_copy Y status_read]
gate status_answer_low    nand3_2 [list A status_read B status_high C [word 0] Y status_answer_low]
gate rejected_low         inv_2   [list A geometry_rejected Y rejected_low]
gate status_bit3          nor2_2  [list A rejected_low B status_answer_low Y status_bit3]
gate rdata3_next          or2_2   [list A [register_pin "rdata_q\[3\]" D] B status_bit3 X rdata3_next]
move [register_pin "rdata_q\[3\]" D] rdata3_next

gate request_low          inv_2   [list A $request Y request_low]
gate accepted_read        nor3_2  [list A request_low B $served C $write_enable Y accepted_read]
gate id_answer_low        nand2_2 [list A accepted_read B id_word Y id_answer_low]
gate rdata0_next          and2_2  [list A [register_pin "rdata_q\[0\]" D] B id_answer_low X rdata0_next]
move [register_pin "rdata_q\[0\]" D] rdata0_next
gate id_answer            inv_2   [list A id_answer_low Y id_answer]
gate rdata1_next          or2_2   [list A [register_pin "rdata_q\[1\]" D] B id_answer X rdata1_next]
move [register_pin "rdata_q\[1\]" D] rdata1_next
