# =============================================================================
# change.tcl               Revision 3 gate change from spare cells
# =============================================================================

# Register pins, as the routed database names them
proc register_pin { register kind pin } {
  regsub -all {\[(\d+)\]} $register {\\[\1\\]} register
  return "$register\$_${kind}_/$pin"
}
proc ingress { register pin } {
  return [register_pin u_pix_ingress.$register DFF_PP0 $pin]
}

set frame_q        [register_pin u_pix_ingress.frame_q DFF_PP1 Q]
set in_frame       [ingress in_frame_q Q]
set armed          [ingress armed_q Q]
set row_active     [ingress row_active_q Q]
set count_0        [register_pin u_pix_ingress.count_q\[0\] DFFE_PP0P Q]
set count_1        [register_pin u_pix_ingress.count_q\[1\] DFFE_PP0P Q]
set row_end_wait   [ingress pending_row_end_q Q]
set frame_end_wait [ingress pending_frame_end_q Q]
set start_wait     [ingress pending_frame_start_q Q]
set kind_0_next    [register_pin u_pix_ingress.wr_word_q\[32\] DFFE_PP0P D]
set kind_1_next    [register_pin u_pix_ingress.wr_word_q\[33\] DFFE_PP0P D]

# -----------------------------------------------------------------------------
# Pixel ingress: no row-end word for a row that ends with its frame
# -----------------------------------------------------------------------------
gate frame_low            inv_2   [list A $frame_q Y frame_low]
gate frame_end_low        nand2_2 [list A $in_frame B frame_low Y frame_end_low]
gate row_end_wait_next    and2_2  [list A [ingress pending_row_end_q D] B frame_end_low X row_end_wait_next]
move [ingress pending_row_end_q D] row_end_wait_next

# The frame-end word goes out at once for such a row when nothing waits and
# no partial word is due, where the frozen logic sent a row-end word first.
gate count_frame_low      nor3_2  [list A $count_0 B $count_1 C $frame_q Y count_frame_low]
gate nothing_waits        nor3_2  [list A $row_end_wait B $frame_end_wait C $start_wait Y nothing_waits]
gate row_in_frame         and2_2  [list A $row_active B $in_frame X row_in_frame]
gate frame_end_now_low    nand3_2 [list A row_in_frame B count_frame_low C nothing_waits Y frame_end_now_low]
gate frame_end_now        inv_2   [list A frame_end_now_low Y frame_end_now]
gate frame_end_wait_next  and2_2  [list A [ingress pending_frame_end_q D] B frame_end_now_low X frame_end_wait_next]
move [ingress pending_frame_end_q D] frame_end_wait_next
gate kind_1_word          or2_2   [list A $kind_1_next B frame_end_now X kind_1_word]
move [register_pin u_pix_ingress.wr_word_q\[33\] DFFE_PP0P D] kind_1_word

# -----------------------------------------------------------------------------
# Pixel ingress: a frame start replaces a waiting frame-end word
# -----------------------------------------------------------------------------
gate start_blocked        or2_2   [list A $row_end_wait B $in_frame X start_blocked]
gate start_armed_low      nand3_2 [list A $armed B $frame_q C $frame_end_wait Y start_armed_low]
gate replace_low          or2_2   [list A start_blocked B start_armed_low X replace_low]
gate start_wait_next      and2_2  [list A [ingress pending_frame_start_q D] B replace_low X start_wait_next]
move [ingress pending_frame_start_q D] start_wait_next
gate kind_0_word          and2_2  [list A $kind_0_next B replace_low X kind_0_word]
move [register_pin u_pix_ingress.wr_word_q\[32\] DFFE_PP0P D] kind_0_word

# -----------------------------------------------------------------------------
# Ring: a row end in front of a frame mark that ends an open row
# -----------------------------------------------------------------------------
# The word register loads a row end in place of the mark and holds the FIFO,
# whose output register keeps the mark for the next cycle. The FIFO's load
# term is late in the cycle, so its hold is formed from registers alone and
# joins it in one gate, while the word register keeps the unchanged load
# term on word_valid_q's D pin.
proc ring { register kind pin } {
  return [register_pin u_ring.$register $kind $pin]
}
set word_take   [ring word_valid_q DFF_PP0 D]
set mark_valid  [register_pin u_pix_fifo.out_valid_q DFF_PP0 Q]
set mark_bit    [register_pin u_pix_fifo.out_word_q\[33\] DFFE_PP0P Q]
set pixel_bit   [register_pin u_pix_fifo.out_word_q\[32\] DFFE_PP0P Q]
set ready_low   _52836_/A

gate pixel_word           nor2_2  [list A $mark_bit B $pixel_bit Y pixel_word]
gate row_open_next        mux2_2  [list A0 row_open A1 pixel_word S $word_take X row_open_next]
# The flag takes the clk_core leaf nearest the spare flop that the mapping
# takes (spare_77, 41 um from the leaf buffer), and the ring's reset.
gate row_open_flag        dfrtp_2 [list CLK clknet_leaf_161_clk_core_trunk_w_e_e_out D row_open_next \
                                        RESET_B [ring word_kind_q\[0\] DFFE_PP0P RESET_B] Q row_open]
gate end_hold_low         nand3_2 [list A $mark_valid B $mark_bit C row_open Y end_hold_low]
gate end_hold             inv_2   [list A end_hold_low Y end_hold]
gate fifo_ready_low       or2_2   [list A $ready_low B end_hold X fifo_ready_low]
move $ready_low fifo_ready_low
gate end_insert_low       nand2_2 [list A $word_take B end_hold Y end_insert_low]
gate end_insert           inv_2   [list A end_insert_low Y end_insert]
gate kind_0_taken         or2_2   [list A [ring word_kind_q\[0\] DFFE_PP0P D] B end_insert X kind_0_taken]
move [ring word_kind_q\[0\] DFFE_PP0P D] kind_0_taken
gate kind_1_taken         and2_2  [list A [ring word_kind_q\[1\] DFFE_PP0P D] B end_insert_low X kind_1_taken]
move [ring word_kind_q\[1\] DFFE_PP0P D] kind_1_taken

# -----------------------------------------------------------------------------
# Ring: every slot released while a table waits for its frame
# -----------------------------------------------------------------------------
# bind_state_q holds 1 while the table waits (0 idle, 2 bound). The release
# is added behind each released_q flop, at its one functional load, because
# the path into the flop has no room for another gate. The scan chain keeps
# the flop's own output.
# The flag is registered, as the release is, and takes the clk_core leaf
# nearest the spare flop (spare_67, 27 um from the leaf buffer).
gate state_1_low          inv_2   [list A [register_pin u_issue.bind_state_q\[1\] DFFE_PP0P Q] Y state_1_low]
gate table_waits          and2_2  [list A [register_pin u_issue.bind_state_q\[0\] DFFE_PP0P Q] B state_1_low X table_waits]
gate waiting_flag         dfrtp_2 [list CLK clknet_leaf_123_clk_core_trunk_w_e_e_out D table_waits \
                                        RESET_B [register_pin u_issue.bind_state_q\[0\] DFFE_PP0P RESET_B] Q table_waited]
foreach slot {0 1 2 3 4 5} {
  set flop [ring released_q\[$slot\] DFF_PP1 Q]
  gate release_$slot      or2_2   [list A $flop B table_waited X release_$slot]
  set flop_inst [$::block findInst [file dirname $flop]]
  foreach iterm [[[$flop_inst findITerm Q] getNet] getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { [$iterm isInputSignal] && $pin ne "SCD" } {
      move [[$iterm getInst] getName]/$pin release_$slot
    }
  }
}

# -----------------------------------------------------------------------------
# ID 0x44575003
# -----------------------------------------------------------------------------
# Revision 2 clears bit 0 on the ID answer, and revision 3 sets it again.
set rdata_0 [register_pin u_regs.rdata_q\[0\] DFF_PP0 D]
gate rdata0_id            or2_2   [list A $rdata_0 B eco_id_answer X rdata0_id]
move $rdata_0 rdata0_id
