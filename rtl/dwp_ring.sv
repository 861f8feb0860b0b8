// ============================================================================
// dwp_ring.sv
// Source row writer, row tags, release and frames
// ============================================================================

module dwp_ring
    import dwp_pkg::*;
(
    input  logic                                    clk,
    input  logic                                    rst_n,

    // pixel FIFO read side
    input  logic                                    rd_valid,
    input  logic [33:0]                             rd_word,
    output logic                                    rd_ready,
    input  logic                                    rd_flush,

    // configuration copy
    output logic                                    cfg_load,
    input  logic                                    cfg_busy,
    input  logic                                    cfg_reuse,
    input  logic                                    cfg_enable,
    input  logic [10:0]                             cfg_width,
    input  logic [9:0]                              cfg_height,
    input  logic [9:0]                              cfg_first_row,

    // binding state from issue
    input  logic                                    bind_valid,
    input  logic                                    bind_counting,
    input  logic                                    bind_active,
    input  logic                                    bind_ahead,
    input  logic [FRAME_TAG_BITS-1:0]               bind_frame,
    input  logic                                    bind_waiting,
    input  logic                                    head_valid,
    input  logic [9:0]                              head_row,
    input  logic [RING_ROWS-1:0]                    read_slots,

    // receive state to issue
    output logic [FRAME_TAG_BITS-1:0]               receive_frame,
    output logic                                    receive_ended,
    output logic                                    receive_lost,
    output logic [9:0]                              receive_row,
    output logic                                    frame_start,
    output logic [RING_ROWS-1:0]                    slot_present,
    output logic [RING_ROWS-1:0][FRAME_TAG_BITS-1:0] slot_frame,
    output logic [RING_ROWS-1:0][9:0]               slot_row,
    output logic [RING_ROWS-1:0][2:0]               slot_base,

    // ring port 0, to the flops beside each macro
    output logic [RING_BANKS-1:0]                   write_enable,
    output logic [8:0]                              write_address,
    output logic [31:0]                             write_data,

    output logic [9:0]                              ev_dropped_rows,
    output logic                                    st_enable
);

    typedef enum logic [1:0] {
        MODE_DISCARD,
        MODE_RUN,
        MODE_REQUEST,
        MODE_CONFIG
    } mode_t;

    // ------------------------------------------------------------------------
    // FIFO word register
    // ------------------------------------------------------------------------

    logic                                   word_valid_q;
    logic [1:0]                             word_kind_q;
    logic [31:0]                            word_data_q;
    logic                                   flush_seen_q;
    logic                                   flush_rise;
    logic                                   row_open_q;
    logic                                   word_ready;
    logic                                   word_take;
    logic                                   end_hold;
    logic                                   end_insert;
    mode_t                                  mode_q;

    // A frame mark that follows a pixel word directly ends an open row, so a
    // row end is put in front of it here. The mark stays in the FIFO's output
    // register for the next cycle. A frame start that takes the last copy
    // again is settled in its own cycle, so reading goes on behind it.
    assign word_ready = ((mode_q == MODE_RUN) || (mode_q == MODE_DISCARD))
                        && !(word_valid_q && (word_kind_q == KIND_FRAME_START) && !cfg_reuse);
    assign word_take  = rd_valid && word_ready;
    assign end_hold   = rd_valid && rd_word[33] && row_open_q;
    assign end_insert = word_take && end_hold;
    assign rd_ready   = word_ready && !end_hold;
    assign flush_rise = rd_flush && !flush_seen_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid_q <= 1'b0;
            word_kind_q  <= KIND_PIXELS;
            word_data_q  <= 32'd0;
            flush_seen_q <= 1'b0;
            row_open_q   <= 1'b0;
        end else begin
            word_valid_q <= word_take;
            if (word_take) begin
                word_kind_q <= end_insert ? KIND_ROW_END : rd_word[33:32];
                word_data_q <= rd_word[31:0];
                row_open_q  <= (rd_word[33:32] == KIND_PIXELS);
            end
            flush_seen_q <= rd_flush;
        end
    end

    // ------------------------------------------------------------------------
    // Receive state
    // ------------------------------------------------------------------------

    logic [FRAME_TAG_BITS-1:0]              receive_frame_q;
    logic                                   receiving_q;
    logic                                   receive_ended_q;
    logic                                   receive_lost_q;
    logic [9:0]                             receive_row_q;
    logic [2:0]                             row_slot_q;
    logic [2:0]                             frame_base_q;
    logic [8:0]                             word_index_q;
    logic [8:0]                             row_address_q;
    logic                                   row_store_q;
    logic                                   row_counted_q;
    logic [1:0]                             config_wait_q;
    logic                                   cfg_load_q;
    logic                                   frame_start_q;
    logic                                   enable_q;

    logic [RING_ROWS-1:0]                   slot_occupied_q;
    logic [RING_ROWS-1:0]                   slot_old_q;
    logic                                   receive_alias_q;
    logic [RING_ROWS-1:0]                   slot_complete_q;
    logic [RING_ROWS-1:0][FRAME_TAG_BITS-1:0] slot_frame_q;
    logic [RING_ROWS-1:0][9:0]              slot_row_q;
    logic [RING_ROWS-1:0][2:0]              slot_base_q;
    logic [RING_ROWS-1:0]                   released_q;
    logic [RING_ROWS-1:0]                   release_held_q;
    logic                                   waiting_q;

    // ------------------------------------------------------------------------
    // Row release
    // ------------------------------------------------------------------------

    // Registered, so it reflects the head of the previous cycle.  The head
    // and the binding only move forward, so a release seen late is never
    // wrong, and one seen once holds until the slot takes a new row. The
    // head term lapses in any cycle without a valid cell at the head.
    //
    // The order of frames is never taken from the 8-bit tags. A row is older
    // than the frame being received once a frame has started after it was
    // stored (slot_old_q), and every row is older than a bound frame that has
    // not started (bind_ahead). The tags are only compared for equality, and
    // an occupied row carries the bound frame's tag only if it is a row of
    // that frame or was released before: a frame start removes the rows that
    // carry the tag it hands out, and a frame that gets the tag of a frame a
    // table is still bound to stores no row (receive_alias_q). No table can
    // bind to such a frame, since a table binds to the successor of the
    // bound frame or to a frame that starts after its binding moment.
    logic [RING_ROWS-1:0]                   released;
    logic [RING_ROWS-1:0]                   slot_stored;

    always_comb begin
        for (int s = 0; s < RING_ROWS; s++) begin
            logic same_bound;

            same_bound  = bind_valid && (slot_frame_q[s] == bind_frame);
            released[s] = !slot_occupied_q[s]
                          || bind_ahead
                          || (same_bound && (!bind_active || (head_valid && (head_row > slot_row_q[s]))))
                          || (slot_old_q[s] && !same_bound);
        end
    end

    // reads issued in the last R-1 cycles block a new row in that slot
    localparam int READ_HISTORY = (RING_READ > 1) ? RING_READ - 1 : 1;

    logic [READ_HISTORY-1:0][RING_ROWS-1:0] read_history_q;
    logic [RING_ROWS-1:0]                   in_flight;

    always_comb begin
        in_flight = read_slots;
        for (int k = 0; k < READ_HISTORY; k++) begin
            in_flight = in_flight | read_history_q[k];
        end
    end

    // ------------------------------------------------------------------------
    // Word decode
    // ------------------------------------------------------------------------

    logic                                   countable;
    logic                                   below_height;
    logic                                   in_range;
    logic                                   pixel_word;
    logic                                   row_end_word;
    logic                                   frame_end_word;
    logic                                   frame_start_word;
    logic                                   row_first_word;
    logic                                   store_now;
    logic                                   storing;
    logic                                   write_word;
    logic                                   early_end;
    logic [2:0]                             next_slot;
    logic [RING_ROWS-1:0]                   slot_select;
    logic [8:0]                             next_base;
    logic                                   slot_close;
    logic [2:0]                             start_slot;
    logic [8:0]                             start_address;
    logic                                   start_now;

    assign countable        = bind_counting;
    assign below_height     = (receive_row_q < cfg_height);
    assign in_range         = (receive_row_q >= cfg_first_row) && below_height;

    assign pixel_word       = word_valid_q && (mode_q == MODE_RUN) && !flush_rise
                              && receiving_q && (word_kind_q == KIND_PIXELS);
    assign row_end_word     = word_valid_q && (mode_q == MODE_RUN) && !flush_rise
                              && receiving_q && (word_kind_q == KIND_ROW_END);
    assign frame_end_word   = word_valid_q && (mode_q == MODE_RUN) && !flush_rise
                              && (word_kind_q == KIND_FRAME_END);
    assign frame_start_word = word_valid_q && ((mode_q == MODE_RUN) || (mode_q == MODE_DISCARD))
                              && !flush_rise && (word_kind_q == KIND_FRAME_START);

    assign row_first_word   = pixel_word && (word_index_q == 9'd0);
    assign slot_stored      = {RING_ROWS{row_first_word && store_now}} & slot_select;
    // A table that waits for its frame reads no row stored before that frame
    // starts, so every slot counts as released while it waits. The flag is
    // registered like the release, so it also covers the cycle after the
    // frame start, in which row 0's first word can come.
    assign store_now        = in_range && !receive_alias_q
                              && |((released_q | {RING_ROWS{waiting_q}}) & ~in_flight & slot_select);
    assign storing          = row_first_word ? store_now : row_store_q;
    assign write_word       = pixel_word && storing && ({word_index_q, 2'b00} < cfg_width);

    // a frame that ends before its last row, by either route
    assign early_end        = receiving_q && (frame_end_word || frame_start_word || flush_rise);

    assign start_now        = (frame_start_word && cfg_reuse)
                              || ((mode_q == MODE_CONFIG) && !flush_rise && (config_wait_q == 2'd0) && !cfg_busy);

    assign next_slot        = (row_slot_q == 3'd5) ? 3'd0 : row_slot_q + 3'd1;

    // A frame starts in the slot after the last row of the frame before,
    // counting a row that its end cut short.
    assign slot_close       = early_end && (word_index_q != 9'd0) && below_height;
    assign start_slot       = slot_close ? next_slot : row_slot_q;

    // The frame that starts gets the tag of the frame that an active table
    // is bound to, and is later than it.
    logic                                   start_alias;

    assign start_alias      = bind_valid && bind_active && !bind_ahead
                              && (bind_frame == receive_frame_q + 1'b1);

    always_comb begin
        for (int s = 0; s < RING_ROWS; s++) begin
            slot_select[s] = (row_slot_q == 3'(s));
        end
    end

    function automatic logic [8:0] slot_address(input logic [2:0] slot);
        case (slot[2:1])
            2'd1:    return 9'd160;
            2'd2:    return 9'd320;
            default: return 9'd0;
        endcase
    endfunction

    assign next_base     = slot_address(next_slot);
    assign start_address = slot_address(start_slot);

    // ------------------------------------------------------------------------
    // Ring write
    // ------------------------------------------------------------------------

    always_comb begin
        write_enable = '0;
        write_enable[{row_slot_q[0], word_index_q[0]}] = write_word;
    end

    assign write_address = row_address_q;
    assign write_data    = word_data_q;

    // ------------------------------------------------------------------------
    // Sequencing
    // ------------------------------------------------------------------------

    logic                                   row_drop;

    assign row_drop = row_first_word && in_range && !store_now && countable;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode_q          <= MODE_DISCARD;
            receive_frame_q <= '0;
            receiving_q     <= 1'b0;
            receive_ended_q <= 1'b1;
            receive_lost_q  <= 1'b0;
            receive_row_q   <= 10'd0;
            row_slot_q      <= 3'd0;
            frame_base_q    <= 3'd0;
            word_index_q    <= 9'd0;
            row_address_q   <= 9'd0;
            row_store_q     <= 1'b0;
            row_counted_q   <= 1'b0;
            config_wait_q   <= 2'd0;
            cfg_load_q      <= 1'b0;
            frame_start_q   <= 1'b0;
            enable_q        <= 1'b0;
            slot_occupied_q <= '0;
            slot_old_q      <= '1;
            receive_alias_q <= 1'b0;
            slot_complete_q <= '0;
            slot_frame_q    <= '0;
            slot_row_q      <= '0;
            slot_base_q     <= '0;
            released_q      <= '1;
            release_held_q  <= '1;
            waiting_q       <= 1'b0;
            read_history_q  <= '0;
        end else begin
            cfg_load_q     <= 1'b0;
            frame_start_q  <= 1'b0;
            released_q     <= (released | release_held_q) & ~slot_stored;
            release_held_q <= (released | release_held_q) & ~slot_stored;
            waiting_q      <= bind_waiting;
            read_history_q[0] <= read_slots;
            for (int k = 1; k < READ_HISTORY; k++) begin
                read_history_q[k] <= read_history_q[k-1];
            end

            // pixels
            if (pixel_word) begin
                if (row_first_word) begin
                    row_store_q   <= store_now;
                    row_counted_q <= row_drop;
                    if (store_now) begin
                        slot_occupied_q[row_slot_q] <= 1'b1;
                        slot_old_q[row_slot_q]      <= 1'b0;
                        slot_complete_q[row_slot_q] <= 1'b0;
                        slot_frame_q[row_slot_q]    <= receive_frame_q;
                        slot_row_q[row_slot_q]      <= receive_row_q;
                        slot_base_q[row_slot_q]     <= frame_base_q;
                    end
                    if (row_drop) begin
                        receive_lost_q <= 1'b1;
                    end
                end
                if (word_index_q != 9'h1ff) begin
                    word_index_q <= word_index_q + 9'd1;
                end
                if (word_index_q[0]) begin
                    row_address_q <= row_address_q + 9'd1;
                end
            end

            // row end
            if (row_end_word) begin
                if (row_store_q && (word_index_q != 9'd0)) begin
                    slot_complete_q[row_slot_q] <= 1'b1;
                end
                if (receive_row_q != 10'h3ff) begin
                    receive_row_q <= receive_row_q + 10'd1;
                end
                if (below_height) begin
                    row_slot_q    <= next_slot;
                    row_address_q <= next_base;
                end
                word_index_q  <= 9'd0;
                row_store_q   <= 1'b0;
                row_counted_q <= 1'b0;
            end

            // frame end, early or not
            if (early_end) begin
                receiving_q     <= 1'b0;
                receive_ended_q <= 1'b1;
                row_slot_q      <= start_slot;
            end

            // mode
            case (mode_q)
                MODE_DISCARD,
                MODE_RUN: begin
                    if (flush_rise) begin
                        mode_q <= MODE_DISCARD;
                    end else if (frame_start_word && cfg_reuse) begin
                        mode_q <= MODE_RUN;
                    end else if (frame_start_word) begin
                        mode_q <= MODE_REQUEST;
                    end
                end

                // the previous copy must finish before a new one is asked for
                MODE_REQUEST: begin
                    if (flush_rise) begin
                        mode_q <= MODE_DISCARD;
                    end else if (!cfg_busy) begin
                        cfg_load_q    <= 1'b1;
                        config_wait_q <= 2'd3;
                        mode_q        <= MODE_CONFIG;
                    end
                end

                default: begin
                    if (config_wait_q != 2'd0) begin
                        config_wait_q <= config_wait_q - 2'd1;
                    end
                    if (flush_rise) begin
                        mode_q <= MODE_DISCARD;
                    end else if ((config_wait_q == 2'd0) && !cfg_busy) begin
                        mode_q <= MODE_RUN;
                    end
                end
            endcase

            // frame start with the configuration just loaded or kept
            if (start_now) begin
                enable_q <= cfg_enable;
                if (cfg_enable) begin
                    receive_frame_q <= receive_frame_q + 1'b1;
                    receiving_q     <= 1'b1;
                    receive_ended_q <= 1'b0;
                    receive_lost_q  <= 1'b0;
                    receive_row_q   <= 10'd0;
                    frame_base_q    <= start_slot;
                    word_index_q    <= 9'd0;
                    row_address_q   <= start_address;
                    row_store_q     <= 1'b0;
                    row_counted_q   <= 1'b0;
                    frame_start_q   <= 1'b1;
                    receive_alias_q <= start_alias;
                    slot_old_q      <= '1;
                    for (int s = 0; s < RING_ROWS; s++) begin
                        if (!start_alias && (slot_frame_q[s] == receive_frame_q + 1'b1)) begin
                            slot_occupied_q[s] <= 1'b0;
                        end
                    end
                end
            end
        end
    end

    assign cfg_load = cfg_load_q;

    // ------------------------------------------------------------------------
    // Rows lost at an early end
    // ------------------------------------------------------------------------

    // Counted over three cycles: the first missing row, then the first that
    // counts, then the rows from there to the last one. A frame that starts
    // with the kept configuration in the cycle of the end can drop its row 0
    // in the third cycle, which is added there.
    logic                                   end_from_valid_q;
    logic [10:0]                            end_from_q;
    logic                                   end_start_valid_q;
    logic [10:0]                            end_start_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            end_from_valid_q  <= 1'b0;
            end_from_q        <= 11'd0;
            end_start_valid_q <= 1'b0;
            end_start_q       <= 11'd0;
            ev_dropped_rows   <= 10'd0;
        end else begin
            end_from_valid_q  <= early_end && countable;
            end_from_q        <= {1'b0, receive_row_q} + {10'd0, row_counted_q};
            end_start_valid_q <= end_from_valid_q && (end_from_q < {1'b0, cfg_height});
            end_start_q       <= (end_from_q > {1'b0, cfg_first_row}) ? end_from_q : {1'b0, cfg_first_row};
            if (end_start_valid_q && (end_start_q < {1'b0, cfg_height})) begin
                ev_dropped_rows <= (cfg_height - end_start_q[9:0]) + {9'd0, row_drop};
            end else begin
                ev_dropped_rows <= {9'd0, row_drop};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    assign receive_frame = receive_frame_q;
    assign receive_ended = receive_ended_q;
    assign receive_lost  = receive_lost_q;
    assign receive_row   = receive_row_q;
    assign frame_start   = frame_start_q;
    assign slot_present  = slot_occupied_q & slot_complete_q;
    assign slot_frame    = slot_frame_q;
    assign slot_row      = slot_row_q;
    assign slot_base     = slot_base_q;
    assign st_enable     = enable_q;

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    // A new row's first write reaches the pins one cycle after the store
    // decision and must come R+1 cycles or more after the issue of the last
    // read of the row it replaces.  A read issued k+1 cycles before the write
    // shows in read_slots k cycles before it.
    assert property (@(posedge clk) disable iff (!rst_n)
                     !($past(row_first_word && store_now) && read_slots[$past(row_slot_q)]))
    else $error("dwp_ring: row slot overwritten one cycle after a read");

    for (genvar k = 1; k < RING_READ; k++) begin : g_overwrite_check
        assert property (@(posedge clk) disable iff (!rst_n)
                         !($past(row_first_word && store_now) && $past(read_slots, k)[$past(row_slot_q)]))
        else $error("dwp_ring: row slot overwritten %0d cycles after a read", k + 1);
    end

    assert property (@(posedge clk) disable iff (!rst_n)
                     !(word_valid_q && ((mode_q == MODE_CONFIG) || (mode_q == MODE_REQUEST))))
    else $error("dwp_ring: FIFO word read during a configuration copy");

endmodule
