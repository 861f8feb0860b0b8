// ============================================================================
// dwp_issue.sv
// Issue window, bank arbiter, binding and slot-full stall
// ============================================================================

module dwp_issue
    import dwp_pkg::*;
#(
    parameter int N_LANES = 3
) (
    input  logic                                    clk,
    input  logic                                    rst_n,
    input  logic                                    scan_en,

    // cell queue
    input  cell_t [N_LANES-1:0]                     queue_cell,
    input  logic [N_LANES-1:0]                      queue_valid,
    output logic [N_LANES:0]                        queue_take,

    // geometry of the current frame
    input  logic [10:0]                             cfg_width,
    input  logic [9:0]                              cfg_height,

    // ring state
    input  logic [FRAME_TAG_BITS-1:0]               receive_frame,
    input  logic                                    receive_ended,
    input  logic                                    receive_lost,
    input  logic [9:0]                              receive_row,
    input  logic                                    frame_start,
    input  logic [RING_ROWS-1:0]                    slot_present,
    input  logic [RING_ROWS-1:0][FRAME_TAG_BITS-1:0] slot_frame,
    input  logic [RING_ROWS-1:0][9:0]               slot_row,
    input  logic [RING_ROWS-1:0][2:0]               slot_base,

    // binding state for row release
    output logic                                    bind_valid,
    output logic                                    bind_counting,
    output logic                                    bind_active,
    output logic                                    bind_ahead,
    output logic [FRAME_TAG_BITS-1:0]               bind_frame,
    output logic                                    bind_waiting,
    output logic                                    head_valid,
    output logic [9:0]                              head_row,
    output logic [RING_ROWS-1:0]                    read_slots,

    // slot look-up
    output logic [N_LANES-1:0][10:0]                lookup_tile,
    output logic [N_LANES-1:0]                      lookup_sample,
    output logic [N_LANES-1:0]                      lookup_open,
    output logic [N_LANES-1:0]                      lookup_close,
    input  logic [N_LANES-1:0]                      needs_slot,
    input  logic [N_LANES-1:0]                      orphan,
    input  logic [2:0]                              free_available,
    output logic [N_LANES-1:0]                      issue,
    output logic                                    stall,

    // ring read port, to the flops beside each macro
    output logic [RING_BANKS-1:0]                   read_enable,
    output logic [RING_BANKS-1:0][8:0]              read_address,

    // lanes
    output logic [N_LANES-1:0]                      lane_valid,
    output lane_control_t [N_LANES-1:0]             lane_control,

    // events
    output logic [2:0]                              ev_orphans,
    output logic [2:0]                              ev_samples,
    output logic                                    ev_stall,
    output logic                                    ev_active,
    output logic                                    ev_skipped,
    output logic                                    st_bound
);

    typedef enum logic [1:0] {
        BIND_IDLE,
        BIND_WAIT,
        BIND_ACTIVE
    } bind_state_t;

    // Frames from the bound frame to the receiver's. The decisions need only
    // -1 to 2, so the lead saturates at 3 (3 or more) and at -4, which only
    // an illegal table of no valid cell reaches. The frames passed over at a
    // binding are counted apart, modulo 2^32 like SKIPPED_FRAMES.
    localparam int LEAD_BITS = 3;
    localparam logic signed [LEAD_BITS-1:0] LEAD_ONE = 3'sd1;
    localparam logic signed [LEAD_BITS-1:0] LEAD_MAX = 3'sd3;
    localparam logic signed [LEAD_BITS-1:0] LEAD_MIN = -3'sd4;
    localparam int PASSED_BITS = 32;

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    cell_t [N_LANES-1:0]                window_q;
    logic [N_LANES-1:0]                 window_valid_q;

    bind_state_t                        bind_state_q;
    logic                               bind_valid_q;
    logic [FRAME_TAG_BITS-1:0]          bind_frame_q;
    logic                               first_pending_q;
    logic [PASSED_BITS-1:0]             skip_remaining_q;

    logic                               active;

    assign active = (bind_state_q == BIND_ACTIVE);

    // ------------------------------------------------------------------------
    // Clamp at the last column and row
    // ------------------------------------------------------------------------

    logic [10:0]                        width_last_q;
    logic [9:0]                         height_last_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            width_last_q  <= 11'd0;
            height_last_q <= 10'd0;
        end else begin
            width_last_q  <= cfg_width - 11'd1;
            height_last_q <= cfg_height - 10'd1;
        end
    end

    logic [N_LANES-1:0][9:0]            next_row;
    logic [N_LANES-1:0]                 right_word_parity;
    logic [N_LANES-1:0][1:0]            right_byte;
    logic [N_LANES-1:0][RING_BANKS-1:0] bank_use;

    always_comb begin
        for (int i = 0; i < N_LANES; i++) begin
            logic column_clamp;
            logic row_clamp;

            column_clamp = ({window_q[i].left_word, window_q[i].left_byte} == width_last_q);
            row_clamp    = (window_q[i].row == height_last_q);

            next_row[i]          = row_clamp ? window_q[i].row : window_q[i].next_row;
            right_word_parity[i] = column_clamp ? window_q[i].left_word[0] : window_q[i].right_word_parity;
            right_byte[i]        = column_clamp ? window_q[i].left_byte : window_q[i].right_byte;

            // a clamped cell drops the banks of the word or row it no longer reads
            for (int b = 0; b < RING_BANKS; b++) begin
                bank_use[i][b] = window_q[i].bank_use[b]
                                 && ((b / 2 == int'(window_q[i].row[0])) || (b / 2 == int'(next_row[i][0])))
                                 && ((b % 2 == int'(window_q[i].left_word[0])) || (b % 2 == int'(right_word_parity[i])));
            end
        end
    end

    // ------------------------------------------------------------------------
    // Row presence
    // ------------------------------------------------------------------------

    // The receiver's lead over the bound frame is counted rather than taken
    // from the 8-bit tags, so that it stays right however many frames pass.
    // A tag handed out at the last edge shows as a change of receive_frame.
    logic signed [LEAD_BITS-1:0]        receive_lead;
    logic signed [LEAD_BITS-1:0]        lead_q;
    logic [PASSED_BITS-1:0]             receive_passed;
    logic [PASSED_BITS-1:0]             passed_q;
    logic [FRAME_TAG_BITS-1:0]          receive_seen_q;
    logic                               frame_tagged;
    logic [FRAME_TAG_BITS-1:0]          bind_frame_next;
    logic                               bind_advance;
    logic                               bind_start;
    logic                               frame_passed_q;
    logic                               frame_current_q;
    logic [RING_ROWS-1:0]               slot_bound;

    assign frame_tagged   = (receive_frame != receive_seen_q);
    assign receive_lead   = (frame_tagged && (lead_q != LEAD_MAX)) ? lead_q + LEAD_ONE : lead_q;
    assign receive_passed = passed_q + PASSED_BITS'(frame_tagged);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            receive_seen_q <= '0;
            lead_q         <= '0;
            passed_q       <= '0;
        end else begin
            receive_seen_q <= receive_frame;
            if (bind_start) begin
                lead_q   <= '0;
                passed_q <= '0;
            end else if (bind_advance) begin
                lead_q   <= (receive_lead == LEAD_MIN) ? LEAD_MIN : receive_lead - LEAD_ONE;
                passed_q <= receive_passed - 1'b1;
            end else begin
                lead_q   <= receive_lead;
                passed_q <= receive_passed;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_passed_q  <= 1'b0;
            frame_current_q <= 1'b0;
        end else if (bind_start) begin
            frame_passed_q  <= receive_ended;
            frame_current_q <= !receive_ended;
        end else if (bind_advance) begin
            frame_passed_q  <= (receive_lead > 1) || ((receive_lead == 1) && receive_ended);
            frame_current_q <= (receive_lead == 1) && !receive_ended;
        end else begin
            frame_passed_q  <= (receive_lead > 0) || ((receive_lead == 0) && receive_ended);
            frame_current_q <= (receive_lead == 0) && !receive_ended;
        end
    end

    // Row r of a frame with slot base B lies in slot (r + B) mod 6, and every
    // bound slot carries the same base.
    logic [2:0]                         bound_base;

    always_comb begin
        bound_base = 3'd0;
        for (int s = 0; s < RING_ROWS; s++) begin
            slot_bound[s] = slot_present[s] && (slot_frame[s] == bind_frame_q);
            if (slot_bound[s]) begin
                bound_base = bound_base | slot_base[s];
            end
        end
    end

    logic [N_LANES-1:0]                 sample;
    logic [N_LANES-1:0]                 rows_passed;
    logic [N_LANES-1:0]                 row_zero;
    logic [N_LANES-1:0]                 next_row_zero;
    logic [N_LANES-1:0][RING_ROWS-1:0]  row_hit;
    logic [N_LANES-1:0][RING_ROWS-1:0]  next_row_hit;

    always_comb begin
        for (int i = 0; i < N_LANES; i++) begin
            logic row_done;
            logic next_row_done;

            sample[i]        = window_valid_q[i] && !window_q[i].marker;
            row_done         = frame_passed_q || (frame_current_q && (window_q[i].row < receive_row));
            next_row_done    = frame_passed_q || (frame_current_q && (next_row[i] < receive_row));
            rows_passed[i]   = window_q[i].marker || (row_done && next_row_done);
            // next_row wraps to 0 only for a cell on row 1023, which no table holds
            for (int s = 0; s < RING_ROWS; s++) begin
                row_hit[i][s]      = slot_bound[s] && (slot_row[s] == window_q[i].row);
                next_row_hit[i][s] = slot_bound[s] && (slot_row[s] == next_row[i]) && (next_row[i] != 10'd0);
            end
            row_zero[i]      = (row_hit[i] == '0);
            next_row_zero[i] = (next_row_hit[i] == '0);
        end
    end

    // ------------------------------------------------------------------------
    // Pairwise compares
    // ------------------------------------------------------------------------

    // Orphans keep their banks and wait for their rows here, so an orphan can
    // end a group earlier than once discarded.  This keeps the CAM result off
    // these compares and changes no output.
    logic [N_LANES-1:0]                 conflict;
    logic [N_LANES-1:0]                 table_edge;

    always_comb begin
        for (int i = 0; i < N_LANES; i++) begin
            conflict[i]   = 1'b0;
            table_edge[i] = (i == 0) ? (window_q[i].first && !first_pending_q) : window_q[i].first;
            for (int j = 0; j < i; j++) begin
                for (int b = 0; b < RING_BANKS; b++) begin
                    if (bank_use[i][b] && bank_use[j][b]
                        && ((window_q[i].ring_half[b/2] != window_q[j].ring_half[b/2])
                            || (window_q[i].half_word[b%2] != window_q[j].half_word[b%2]))) begin
                        conflict[i] = 1'b1;
                    end
                end
                if (sample[i] && sample[j]
                    && (window_q[i].tile_x[3:2] == window_q[j].tile_x[3:2])
                    && ((window_q[i].tile != window_q[j].tile) || (window_q[i].tile_y != window_q[j].tile_y))) begin
                    conflict[i] = 1'b1;
                end
                if (window_q[j].last) begin
                    table_edge[i] = 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Issue prefix and stall
    // ------------------------------------------------------------------------

    logic [N_LANES-1:0]                 base_ok;
    logic [N_LANES-1:0]                 lane_ok;
    logic [N_LANES-1:0]                 issue_unstalled;
    logic [N_LANES:0]                   group_size;

    always_comb begin
        logic [2:0] slots_needed;
        slots_needed = 3'd0;
        for (int i = 0; i < N_LANES; i++) begin
            base_ok[i]   = window_valid_q[i] && active && rows_passed[i] && !conflict[i] && !table_edge[i];
            slots_needed = slots_needed + {2'd0, needs_slot[i]};
            lane_ok[i]   = base_ok[i] && ((i == 0) || (slots_needed <= free_available));
        end

        for (int i = 0; i < N_LANES; i++) begin
            issue_unstalled[i] = lane_ok[i];
            if (i > 0) begin
                issue_unstalled[i] = lane_ok[i] && issue_unstalled[i-1];
            end
        end

        // the prefix is a thermometer, so its size is where it ends
        group_size[0] = !issue_unstalled[0];
        for (int k = 1; k < N_LANES; k++) begin
            group_size[k] = issue_unstalled[k-1] && !issue_unstalled[k];
        end
        group_size[N_LANES] = issue_unstalled[N_LANES-1];
    end

    // the head needs a new slot and none is free
    assign stall = base_ok[0] && needs_slot[0] && (free_available == 3'd0);

    assign issue = stall ? '0 : issue_unstalled;

    always_comb begin
        for (int i = 0; i < N_LANES; i++) begin
            lookup_tile[i]   = window_q[i].tile;
            lookup_sample[i] = sample[i];
            lookup_open[i]   = window_q[i].open;
            lookup_close[i]  = window_q[i].close;
        end
    end

    // ------------------------------------------------------------------------
    // Window refill
    // ------------------------------------------------------------------------

    // The window sits behind clock gates opened by the stall's inverse, so
    // its next value is computed as if no stall were raised.
    localparam int CANDIDATES = 2 * N_LANES;

    logic [2:0]                         occupancy;
    logic [2:0]                         queue_available;
    cell_t [CANDIDATES-1:0]             candidate;
    logic [CANDIDATES-1:0]              candidate_valid;
    cell_t [N_LANES-1:0]                window_next;
    logic [N_LANES-1:0]                 window_valid_next;
    logic [N_LANES:0][2:0]              take_for_count;

    always_comb begin
        occupancy       = 3'd0;
        queue_available = 3'd0;
        for (int i = 0; i < N_LANES; i++) begin
            occupancy       = occupancy + {2'd0, window_valid_q[i]};
            queue_available = queue_available + {2'd0, queue_valid[i]};
        end

        // remaining window cells followed by the queue outputs
        for (int j = 0; j < CANDIDATES; j++) begin
            candidate[j]       = '0;
            candidate_valid[j] = 1'b0;
            if ((j < N_LANES) && (3'(j) < occupancy)) begin
                candidate[j]       = window_q[j];
                candidate_valid[j] = 1'b1;
            end else begin
                for (int o = 0; o <= N_LANES; o++) begin
                    if ((3'(o) == occupancy) && (j >= o) && (j - o < N_LANES)) begin
                        candidate[j]       = queue_cell[j-o];
                        candidate_valid[j] = queue_valid[j-o];
                    end
                end
            end
        end

        for (int i = 0; i < N_LANES; i++) begin
            window_next[i]       = '0;
            window_valid_next[i] = 1'b0;
            for (int k = 0; k <= N_LANES; k++) begin
                if (group_size[k]) begin
                    window_next[i]       = candidate[i+k];
                    window_valid_next[i] = candidate_valid[i+k];
                end
            end
        end

        // queue cells taken into the window, ready for every group size
        for (int k = 0; k <= N_LANES; k++) begin
            take_for_count[k] = 3'(N_LANES + k) - occupancy;
            if (queue_available < take_for_count[k]) begin
                take_for_count[k] = queue_available;
            end
        end
    end

    // one-hot number of queue cells taken, none while stalled
    always_comb begin
        for (int t = 0; t <= N_LANES; t++) begin
            queue_take[t] = stall && (t == 0);
            for (int k = 0; k <= N_LANES; k++) begin
                if (!stall && group_size[k] && (take_for_count[k] == 3'(t))) begin
                    queue_take[t] = 1'b1;
                end
            end
        end
    end

    logic [N_LANES-1:0]                 window_clock;

    for (genvar i = 0; i < N_LANES; i++) begin : g_window
        dwp_clock_gate u_gate (
            .clk     (clk),
            .enable  (!stall),
            .scan_en (scan_en),
            .gclk    (window_clock[i])
        );

        cell_t entry_q;
        logic  entry_valid_q;

        always_ff @(posedge window_clock[i] or negedge rst_n) begin
            if (!rst_n) begin
                entry_q       <= '0;
                entry_valid_q <= 1'b0;
            end else begin
                entry_q       <= window_next[i];
                entry_valid_q <= window_valid_next[i];
            end
        end

        assign window_q[i]       = entry_q;
        assign window_valid_q[i] = entry_valid_q;
    end

    // ------------------------------------------------------------------------
    // Table binding
    // ------------------------------------------------------------------------

    logic                               group_last;
    logic                               bind_now;
    logic                               bind_next_frame;

    // a frame start in this cycle is settled before the decision
    assign bind_now        = (bind_state_q == BIND_IDLE) && window_valid_q[0] && !frame_start;
    assign bind_next_frame = (receive_lead <= 0) || ((receive_lead == 1) && !receive_ended && !receive_lost);

    always_comb begin
        group_last = 1'b0;
        for (int i = 0; i < N_LANES; i++) begin
            if (issue[i] && window_q[i].last) begin
                group_last = 1'b1;
            end
        end

        bind_advance    = bind_now && bind_valid_q && bind_next_frame;
        bind_start      = (bind_state_q == BIND_WAIT) && frame_start;
        bind_frame_next = bind_frame_q;
        if (bind_advance) begin
            bind_frame_next = bind_frame_q + 1'b1;
        end
        if (bind_start) begin
            bind_frame_next = receive_frame;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bind_state_q     <= BIND_IDLE;
            bind_valid_q     <= 1'b0;
            bind_frame_q     <= '0;
            first_pending_q  <= 1'b0;
            skip_remaining_q <= '0;
        end else begin
            if (skip_remaining_q != '0) begin
                skip_remaining_q <= skip_remaining_q - 1'b1;
            end

            bind_frame_q <= bind_frame_next;

            case (bind_state_q)
                BIND_IDLE: begin
                    if (bind_now) begin
                        if (!bind_valid_q) begin
                            bind_state_q <= BIND_WAIT;
                        end else if (bind_next_frame) begin
                            bind_state_q    <= BIND_ACTIVE;
                            first_pending_q <= 1'b1;
                        end else begin
                            bind_state_q     <= BIND_WAIT;
                            skip_remaining_q <= skip_remaining_q - PASSED_BITS'(skip_remaining_q != '0)
                                                + receive_passed;
                        end
                    end
                end

                BIND_WAIT: begin
                    if (frame_start) begin
                        bind_state_q    <= BIND_ACTIVE;
                        bind_valid_q    <= 1'b1;
                        first_pending_q <= 1'b1;
                    end
                end

                default: begin
                    if (issue[0]) begin
                        first_pending_q <= 1'b0;
                    end
                    // a table start without a table end closes the table
                    if (group_last || (window_valid_q[0] && table_edge[0])) begin
                        bind_state_q <= BIND_IDLE;
                    end
                end
            endcase
        end
    end

    assign bind_valid  = bind_valid_q;
    // a table that waits counts as bound from its frame start on
    assign bind_counting = bind_start || (bind_valid_q && ((receive_lead == 0) || (receive_lead == 1)));
    assign bind_active = active;
    // the bound frame has not started yet, so every stored row is older
    assign bind_ahead  = bind_valid_q && (receive_lead < 0);
    assign bind_frame  = bind_frame_q;
    assign bind_waiting = (bind_state_q == BIND_WAIT);
    assign head_valid  = active && sample[0] && !table_edge[0];
    assign head_row    = window_q[0].row;
    assign st_bound    = active;

    // ------------------------------------------------------------------------
    // Ring read enables and addresses
    // ------------------------------------------------------------------------

    // A row that reads as zero leaves its banks idle, because the ring may be
    // writing a new row at the same address. Banks are chosen by row parity
    // in the window and by slot parity at the macros, which differ by the
    // bound base's parity.
    logic [N_LANES-1:0][RING_BANKS-1:0] window_read_use;
    logic [N_LANES-1:0][RING_BANKS-1:0] read_use;
    logic [RING_BANKS-1:0][1:0]         window_half;
    logic [RING_BANKS-1:0][7:0]         window_word;
    logic [RING_BANKS-1:0][8:0]         slot_read_address;

    always_comb begin
        for (int i = 0; i < N_LANES; i++) begin
            for (int b = 0; b < RING_BANKS; b++) begin
                window_read_use[i][b] = bank_use[i][b]
                                        && (((b / 2 == int'(window_q[i].row[0])) && !row_zero[i])
                                            || ((b / 2 == int'(next_row[i][0])) && !next_row_zero[i]));
            end
            for (int b = 0; b < RING_BANKS; b++) begin
                read_use[i][b] = window_read_use[i][b ^ {bound_base[0], 1'b0}];
            end
        end
    end

    always_comb begin
        for (int b = 0; b < RING_BANKS; b++) begin
            logic [3:0] slot_sum;
            logic [2:0] slot;

            window_half[b] = 2'd0;
            window_word[b] = 8'd0;
            for (int i = N_LANES - 1; i >= 0; i--) begin
                if (window_valid_q[i] && bank_use[i][b]) begin
                    window_half[b] = window_q[i].ring_half[b/2];
                    window_word[b] = window_q[i].half_word[b%2];
                end
            end

            // slot of the row in window slot 2 * half + parity
            slot_sum = {1'b0, window_half[b], 1'(b / 2)} + {1'b0, bound_base};
            slot     = (slot_sum >= 4'd6) ? 3'(slot_sum - 4'd6) : slot_sum[2:0];
            case (slot[2:1])
                2'd1:    slot_read_address[b] = 9'd160 + {1'b0, window_word[b]};
                2'd2:    slot_read_address[b] = 9'd320 + {1'b0, window_word[b]};
                default: slot_read_address[b] = {1'b0, window_word[b]};
            endcase
        end

        for (int b = 0; b < RING_BANKS; b++) begin
            read_enable[b]  = 1'b0;
            read_address[b] = slot_read_address[b ^ {bound_base[0], 1'b0}];
            for (int i = 0; i < N_LANES; i++) begin
                if (issue[i] && read_use[i][b]) begin
                    read_enable[b] = 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Cycle 1 registers
    // ------------------------------------------------------------------------

    logic [RING_ROWS-1:0]               read_slots_next;
    logic [2:0]                         orphan_count;
    logic [2:0]                         sample_count;

    always_comb begin
        read_slots_next = '0;
        orphan_count    = 3'd0;
        sample_count    = 3'd0;
        for (int i = 0; i < N_LANES; i++) begin
            if (issue[i] && sample[i]) begin
                read_slots_next = read_slots_next | row_hit[i] | next_row_hit[i];
            end
            orphan_count = orphan_count + {2'd0, issue[i] && orphan[i]};
            sample_count = sample_count + {2'd0, issue[i] && sample[i] && !orphan[i]};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_valid   <= '0;
            lane_control <= '0;
            read_slots   <= '0;
            ev_orphans   <= 3'd0;
            ev_samples   <= 3'd0;
            ev_stall     <= 1'b0;
            ev_active    <= 1'b0;
        end else begin
            for (int i = 0; i < N_LANES; i++) begin
                lane_valid[i]                     <= issue[i] && sample[i] && !orphan[i];
                lane_control[i].row_parity        <= window_q[i].row[0] ^ bound_base[0];
                lane_control[i].next_row_parity   <= next_row[i][0] ^ bound_base[0];
                lane_control[i].left_word_parity  <= window_q[i].left_word[0];
                lane_control[i].right_word_parity <= right_word_parity[i];
                lane_control[i].left_byte         <= window_q[i].left_byte;
                lane_control[i].right_byte        <= right_byte[i];
                lane_control[i].row_zero          <= row_zero[i];
                lane_control[i].next_row_zero     <= next_row_zero[i];
                lane_control[i].fraction_x        <= window_q[i].fraction_x;
                lane_control[i].fraction_y        <= window_q[i].fraction_y;
                lane_control[i].tile_x            <= window_q[i].tile_x;
                lane_control[i].tile_y            <= window_q[i].tile_y;
            end
            read_slots <= read_slots_next;
            ev_orphans <= orphan_count;
            ev_samples <= sample_count;
            ev_stall   <= stall;
            ev_active  <= active && sample[0] && !table_edge[0] && rows_passed[0];
        end
    end

    assign ev_skipped = (skip_remaining_q != '0);

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    assert property (@(posedge clk) disable iff (!rst_n) ((window_valid_q + 1'b1) & window_valid_q) == '0)
    else $error("dwp_issue: window not compact");

    assert property (@(posedge clk) disable iff (!rst_n) ((issue + 1'b1) & issue) == '0)
    else $error("dwp_issue: issue group is not a prefix");

    // The count of passed frames agrees with the frame tags, and with the
    // lead wherever the lead is not saturated.
    assert property (@(posedge clk) disable iff (!rst_n)
                     receive_passed[FRAME_TAG_BITS-1:0] == receive_frame - bind_frame_q)
    else $error("dwp_issue: counted frames differ from the frame tags");

    assert property (@(posedge clk) disable iff (!rst_n)
                     (receive_lead == LEAD_MAX) || (receive_lead == LEAD_MIN)
                     || (receive_passed == PASSED_BITS'(receive_lead)))
    else $error("dwp_issue: lead differs from the counted frames");

    for (genvar s = 0; s < RING_ROWS; s++) begin : g_base_check
        assert property (@(posedge clk) disable iff (!rst_n) !slot_bound[s] || (slot_base[s] == bound_base))
        else $error("dwp_issue: bound rows with different slot bases");
    end

endmodule
