// ============================================================================
// dwp_slot_cam.sv
// Tile-slot CAM, free list and drain order queue
// ============================================================================

module dwp_slot_cam
    import dwp_pkg::*;
#(
    parameter int N_LANES = 3
) (
    input  logic                          clk,
    input  logic                          rst_n,
    input  logic                          scan_en,

    // look-up in the issue cycle
    input  logic [N_LANES-1:0][10:0]      lookup_tile,
    input  logic [N_LANES-1:0]            lookup_sample,
    input  logic [N_LANES-1:0]            lookup_open,
    input  logic [N_LANES-1:0]            lookup_close,
    output logic [N_LANES-1:0]            needs_slot,
    output logic [N_LANES-1:0]            orphan,
    output logic [2:0]                    free_available,
    input  logic [N_LANES-1:0]            issue,
    input  logic                          stall,

    // slot of each lane, two cycles after issue
    output logic [N_LANES-1:0][5:0]       lane_slot,

    // drain
    output logic                          drain_valid,
    output logic [5:0]                    drain_slot,
    output logic [10:0]                   drain_tile,
    output logic                          drain_partial,
    input  logic                          drain_take,
    input  logic                          free_valid,
    input  logic [5:0]                    free_slot,

    output logic                          ev_overflow
);

    // A close issued in cycle t is encoded in t+1 and enqueued in t+2.  The
    // drain may take the slot in t+L, since its read flops add one cycle.
    localparam int ENQUEUE     = 2;
    localparam int READY_DELAY = LATENCY - ENQUEUE - 1;
    localparam int CLOSERS     = N_LANES + 1;

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    logic [SLOTS-1:0]                     open_q;
    logic [SLOTS-1:0][10:0]               tag_q;
    logic [SLOTS-1:0][STAMP_BITS-1:0]     stamp_q;
    logic [STAMP_BITS-1:0]                open_counter_q;

    // ------------------------------------------------------------------------
    // Free list
    // ------------------------------------------------------------------------

    // The next N_LANES free slots are kept in registers, read one cycle
    // ahead for every possible number of allocations, so that the issue cycle
    // only decodes them.
    localparam int AHEAD = 2 * N_LANES;

    logic [SLOTS-1:0][5:0]                free_list_q;
    logic [5:0]                           free_head_q;
    logic [5:0]                           free_tail_q;
    logic [6:0]                           free_count_q;
    logic [N_LANES-1:0][5:0]              free_window_q;
    logic [AHEAD-1:0][5:0]                free_ahead;
    logic [N_LANES-1:0][SLOTS-1:0]        free_onehot;

    // The list is read as four rows of sixteen: each column first picks the
    // row that the window needs from it, then the window picks columns.
    localparam int COLUMNS = 16;

    logic [COLUMNS-1:0][5:0]              column_pick;

    always_comb begin
        for (int c = 0; c < COLUMNS; c++) begin
            logic [1:0] row;
            row = free_head_q[5:4] + {1'b0, (4'(c) < free_head_q[3:0])};
            column_pick[c] = free_list_q[{row, 4'(c)}];
        end
        for (int j = 0; j < AHEAD; j++) begin
            free_ahead[j] = column_pick[free_head_q[3:0] + 4'(j)];
            // a slot freed in this cycle lands at the tail
            if (free_valid && (7'(j) == free_count_q)) begin
                free_ahead[j] = free_slot;
            end
        end
        for (int a = 0; a < N_LANES; a++) begin
            free_onehot[a] = '0;
            free_onehot[a][free_window_q[a]] = 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Look-up
    // ------------------------------------------------------------------------

    logic [N_LANES-1:0][SLOTS-1:0]        match;
    logic [N_LANES-1:0]                   hit;
    logic [N_LANES-1:0]                   missed_open;
    logic [N_LANES-1:0]                   forward;
    logic [N_LANES-1:0][2:0]              allocation_index;
    logic [N_LANES-1:0][SLOTS-1:0]        lane_onehot;

    always_comb begin
        for (int i = 0; i < N_LANES; i++) begin
            for (int e = 0; e < SLOTS; e++) begin
                match[i][e] = open_q[e] && (tag_q[e] == lookup_tile[i]);
            end
            hit[i]         = |match[i];
            missed_open[i] = lookup_sample[i] && lookup_open[i] && !hit[i];
        end

        // a later cell of a tile opened in this group takes that slot
        for (int i = 0; i < N_LANES; i++) begin
            forward[i] = 1'b0;
            for (int j = 0; j < i; j++) begin
                if (missed_open[j] && (lookup_tile[j] == lookup_tile[i])) begin
                    forward[i] = 1'b1;
                end
            end
            needs_slot[i] = missed_open[i] && !forward[i];
            orphan[i]     = lookup_sample[i] && !lookup_open[i] && !hit[i] && !forward[i];
        end

        for (int i = 0; i < N_LANES; i++) begin
            allocation_index[i] = 3'd0;
            for (int j = 0; j < i; j++) begin
                allocation_index[i] = allocation_index[i] + {2'd0, needs_slot[j]};
            end
        end

        for (int i = 0; i < N_LANES; i++) begin
            lane_onehot[i] = '0;
            if (hit[i]) begin
                lane_onehot[i] = match[i];
            end else if (needs_slot[i]) begin
                for (int a = 0; a < N_LANES; a++) begin
                    if (allocation_index[i] == 3'(a)) begin
                        lane_onehot[i] = free_onehot[a];
                    end
                end
            end else begin
                for (int j = 0; j < i; j++) begin
                    if (needs_slot[j] && (lookup_tile[j] == lookup_tile[i])) begin
                        for (int a = 0; a < N_LANES; a++) begin
                            if (allocation_index[j] == 3'(a)) begin
                                lane_onehot[i] = free_onehot[a];
                            end
                        end
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Forced close
    // ------------------------------------------------------------------------

    // Every slot open and the head needs another: the oldest open slot by
    // opening order is found by a scan of one entry a cycle, in three steps
    // (read the stamp, form the age, compare).  Issue is held throughout, so
    // no entry changes during the scan.
    typedef enum logic [1:0] {
        SCAN_IDLE,
        SCAN_RUN,
        SCAN_CLOSE
    } scan_state_t;

    scan_state_t                          scan_state_q;
    logic [6:0]                           scan_index_q;
    logic [5:0]                           scan_best_q;
    logic [STAMP_BITS-1:0]                scan_age_q;
    logic                                 stamp_valid_q;
    logic [5:0]                           stamp_index_q;
    logic [STAMP_BITS-1:0]                stamp_read_q;
    logic                                 age_valid_q;
    logic [5:0]                           age_index_q;
    logic [STAMP_BITS-1:0]                age_q;
    logic                                 all_open;
    logic                                 force_close;
    logic [SLOTS-1:0]                     force_onehot;

    assign all_open    = &open_q;
    assign force_close = (scan_state_q == SCAN_CLOSE) && stall && all_open;

    always_comb begin
        force_onehot = '0;
        force_onehot[scan_best_q] = force_close;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_state_q  <= SCAN_IDLE;
            scan_index_q  <= 7'd0;
            scan_best_q   <= 6'd0;
            scan_age_q    <= '0;
            stamp_valid_q <= 1'b0;
            stamp_index_q <= 6'd0;
            stamp_read_q  <= '0;
            age_valid_q   <= 1'b0;
            age_index_q   <= 6'd0;
            age_q         <= '0;
        end else begin
            stamp_valid_q <= (scan_state_q == SCAN_RUN) && !scan_index_q[6];
            stamp_index_q <= scan_index_q[5:0];
            stamp_read_q  <= stamp_q[scan_index_q[5:0]];
            age_valid_q   <= stamp_valid_q;
            age_index_q   <= stamp_index_q;
            age_q         <= open_counter_q - stamp_read_q;

            case (scan_state_q)
                SCAN_IDLE: begin
                    if (stall && all_open) begin
                        scan_state_q <= SCAN_RUN;
                    end
                    scan_index_q <= 7'd0;
                    scan_best_q  <= 6'd0;
                    scan_age_q   <= '0;
                end

                SCAN_RUN: begin
                    if (!scan_index_q[6]) begin
                        scan_index_q <= scan_index_q + 7'd1;
                    end
                    if (age_valid_q && (age_q >= scan_age_q)) begin
                        scan_best_q <= age_index_q;
                        scan_age_q  <= age_q;
                    end
                    // the last entry leaves the compare two cycles after its read
                    if (age_valid_q && (age_index_q == 6'(SLOTS - 1))) begin
                        scan_state_q <= SCAN_CLOSE;
                    end
                end

                default: begin
                    scan_state_q <= SCAN_IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Entry and free-list update
    // ------------------------------------------------------------------------

    // Tag and stamp of a free slot are unused, so each free slot of the
    // window that a lane asks for is written whether or not the lane issues.
    // Only the open bits wait for the issue decision.  Window entries past
    // the free count are stale and are never written.
    logic [N_LANES-1:0][10:0]             window_tile;
    logic [N_LANES-1:0][STAMP_BITS-1:0]   window_stamp;
    logic [N_LANES-1:0]                   window_wanted;
    logic [N_LANES-1:0]                   window_taken;
    logic [SLOTS-1:0]                     allocate_mask;
    logic [SLOTS-1:0]                     prepare_mask;
    logic [SLOTS-1:0][10:0]               allocate_tile;
    logic [SLOTS-1:0][STAMP_BITS-1:0]     allocate_stamp;
    logic [SLOTS-1:0]                     close_mask;
    logic [2:0]                           pops;

    always_comb begin
        for (int a = 0; a < N_LANES; a++) begin
            window_tile[a]   = '0;
            window_stamp[a]  = open_counter_q + STAMP_BITS'(a);
            window_wanted[a] = 1'b0;
            window_taken[a]  = 1'b0;
            for (int i = 0; i < N_LANES; i++) begin
                if (needs_slot[i] && (allocation_index[i] == 3'(a))) begin
                    window_tile[a]   = lookup_tile[i];
                    window_wanted[a] = (3'(a) < free_available);
                    window_taken[a]  = issue[i];
                end
            end
        end

        allocate_mask  = '0;
        prepare_mask   = '0;
        allocate_tile  = '0;
        allocate_stamp = '0;
        for (int e = 0; e < SLOTS; e++) begin
            for (int a = 0; a < N_LANES; a++) begin
                if (free_onehot[a][e] && (3'(a) < free_available)) begin
                    allocate_mask[e]  = window_taken[a];
                    prepare_mask[e]   = window_wanted[a];
                    allocate_tile[e]  = window_tile[a];
                    allocate_stamp[e] = window_stamp[a];
                end
            end
        end

        close_mask = force_onehot;
        pops       = 3'd0;
        for (int i = 0; i < N_LANES; i++) begin
            pops = pops + {2'd0, issue[i] && needs_slot[i]};
            if (issue[i] && lookup_close[i] && lookup_sample[i] && !orphan[i]) begin
                close_mask = close_mask | lane_onehot[i];
            end
        end
    end

    // pointers and counts for every number of allocations, picked late
    logic [N_LANES:0][5:0]                head_for_pops;
    logic [N_LANES:0][6:0]                count_for_pops;
    logic [N_LANES:0][2:0]                available_for_pops;
    logic [N_LANES:0][STAMP_BITS-1:0]     counter_for_pops;
    logic [N_LANES:0][N_LANES-1:0][5:0]   window_for_pops;
    logic [5:0]                           free_head_next;
    logic [6:0]                           free_count_next;
    logic [2:0]                           free_available_next;
    logic [STAMP_BITS-1:0]                open_counter_next;
    logic [N_LANES-1:0][5:0]              free_window_next;

    always_comb begin
        for (int p = 0; p <= N_LANES; p++) begin
            head_for_pops[p]    = free_head_q + 6'(p);
            count_for_pops[p]   = free_count_q + {6'd0, free_valid} - 7'(p);
            available_for_pops[p] = (count_for_pops[p] < 7'(N_LANES)) ? count_for_pops[p][2:0] : 3'(N_LANES);
            counter_for_pops[p] = open_counter_q + STAMP_BITS'(p);
            for (int a = 0; a < N_LANES; a++) begin
                window_for_pops[p][a] = free_ahead[p+a];
            end
        end

        free_head_next      = head_for_pops[0];
        free_count_next     = count_for_pops[0];
        free_available_next = available_for_pops[0];
        open_counter_next   = counter_for_pops[0];
        free_window_next    = window_for_pops[0];
        for (int p = 1; p <= N_LANES; p++) begin
            if (pops == 3'(p)) begin
                free_head_next      = head_for_pops[p];
                free_count_next     = count_for_pops[p];
                free_available_next = available_for_pops[p];
                open_counter_next   = counter_for_pops[p];
                free_window_next    = window_for_pops[p];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open_q         <= '0;
            open_counter_q <= '0;
            free_head_q    <= 6'd0;
            free_tail_q    <= 6'd0;
            free_count_q   <= 7'(SLOTS);
            free_available <= 3'(N_LANES);
            for (int a = 0; a < N_LANES; a++) begin
                free_window_q[a] <= 6'(a);
            end
        end else begin
            open_q         <= (open_q | allocate_mask) & ~close_mask;
            open_counter_q <= open_counter_next;

            if (free_valid) begin
                free_tail_q <= free_tail_q + 6'd1;
            end
            free_head_q    <= free_head_next;
            free_count_q   <= free_count_next;
            free_available <= free_available_next;
            free_window_q  <= free_window_next;
        end
    end

    // tags and stamps
    // These stay on the free clock. Behind gates their clock trees crossed
    // the CAM's compare logic and raised the global-route overflow there by
    // some 50 tracks.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_q   <= '0;
            stamp_q <= '0;
        end else begin
            for (int e = 0; e < SLOTS; e++) begin
                if (prepare_mask[e]) begin
                    tag_q[e]   <= allocate_tile[e];
                    stamp_q[e] <= allocate_stamp[e];
                end
            end
        end
    end

    // free list
    logic                                 free_list_clock;

    dwp_clock_gate u_free_list_gate (
        .clk     (clk),
        .enable  (free_valid),
        .scan_en (scan_en),
        .gclk    (free_list_clock)
    );

    always_ff @(posedge free_list_clock or negedge rst_n) begin
        if (!rst_n) begin
            for (int e = 0; e < SLOTS; e++) begin
                free_list_q[e] <= 6'(e);
            end
        end else begin
            free_list_q[free_tail_q] <= free_slot;
        end
    end

    // ------------------------------------------------------------------------
    // Cycle 1: slot numbers and closes
    // ------------------------------------------------------------------------

    logic [CLOSERS-1:0][SLOTS-1:0]        closer_onehot_q;
    logic [CLOSERS-1:0]                   closer_valid_q;
    logic [CLOSERS-1:0][5:0]              closer_slot;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            closer_onehot_q <= '0;
            closer_valid_q  <= '0;
        end else begin
            for (int i = 0; i < N_LANES; i++) begin
                closer_onehot_q[i] <= lane_onehot[i];
                closer_valid_q[i]  <= issue[i] && lookup_close[i] && lookup_sample[i] && !orphan[i];
            end
            closer_onehot_q[N_LANES] <= force_onehot;
            closer_valid_q[N_LANES]  <= force_close;
        end
    end

    always_comb begin
        for (int i = 0; i < CLOSERS; i++) begin
            closer_slot[i] = 6'd0;
            for (int e = 0; e < SLOTS; e++) begin
                if (closer_onehot_q[i][e]) begin
                    closer_slot[i] = closer_slot[i] | 6'(e);
                end
            end
        end
    end

    // Queue positions are formed here, one cycle before the write.
    logic [CLOSERS-1:0][5:0]              closer_slot_q;
    logic [CLOSERS-1:0]                   push_valid_q;
    logic [CLOSERS-1:0][5:0]              order_position_q;
    logic [CLOSERS-1:0][5:0]              order_position_next;
    logic [6:0]                           order_tail_next;

    always_comb begin
        for (int i = 0; i < CLOSERS; i++) begin
            logic [2:0] earlier;
            earlier = 3'd0;
            for (int j = 0; j < i; j++) begin
                earlier = earlier + {2'd0, closer_valid_q[j]};
            end
            order_position_next[i] = order_tail_next[5:0] + {3'd0, earlier};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            closer_slot_q    <= '0;
            push_valid_q     <= '0;
            order_position_q <= '0;
        end else begin
            closer_slot_q    <= closer_slot;
            push_valid_q     <= closer_valid_q;
            order_position_q <= order_position_next;
        end
    end

    always_comb begin
        for (int i = 0; i < N_LANES; i++) begin
            lane_slot[i] = closer_slot_q[i];
        end
    end

    // ------------------------------------------------------------------------
    // Cycle 2: drain order queue
    // ------------------------------------------------------------------------

    logic [SLOTS-1:0][5:0]                order_slot_q;
    logic [SLOTS-1:0]                     order_partial_q;
    logic [6:0]                           order_head_q;
    logic [6:0]                           order_tail_q;
    logic [READY_DELAY-1:0][6:0]          ready_tail_q;
    logic [2:0]                           pushes;

    always_comb begin
        pushes = 3'd0;
        for (int i = 0; i < CLOSERS; i++) begin
            pushes = pushes + {2'd0, push_valid_q[i]};
        end
        order_tail_next = order_tail_q + {4'd0, pushes};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            order_head_q <= 7'd0;
            order_tail_q <= 7'd0;
            ready_tail_q <= '0;
        end else begin
            order_tail_q <= order_tail_next;
            if (drain_take) begin
                order_head_q <= order_head_q + 7'd1;
            end
            ready_tail_q[0] <= order_tail_q;
            for (int k = 1; k < READY_DELAY; k++) begin
                ready_tail_q[k] <= ready_tail_q[k-1];
            end
        end
    end

    // queue entries
    logic                                 order_clock;

    dwp_clock_gate u_order_gate (
        .clk     (clk),
        .enable  (|push_valid_q),
        .scan_en (scan_en),
        .gclk    (order_clock)
    );

    always_ff @(posedge order_clock or negedge rst_n) begin
        if (!rst_n) begin
            order_slot_q    <= '0;
            order_partial_q <= '0;
        end else begin
            for (int i = 0; i < CLOSERS; i++) begin
                if (push_valid_q[i]) begin
                    order_slot_q[order_position_q[i]]    <= closer_slot_q[i];
                    order_partial_q[order_position_q[i]] <= (i == N_LANES);
                end
            end
        end
    end

    assign drain_valid   = (order_head_q != ready_tail_q[READY_DELAY-1]);
    assign drain_slot    = order_slot_q[order_head_q[5:0]];
    assign drain_partial = order_partial_q[order_head_q[5:0]];
    assign drain_tile    = tag_q[drain_slot];

    // ------------------------------------------------------------------------
    // Events
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ev_overflow <= 1'b0;
        end else begin
            ev_overflow <= force_close;
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    // The drain takes a slot one cycle before its first read, so no close of
    // that slot may fall in the last L cycles.
    assert property (@(posedge clk) disable iff (!rst_n) !(drain_take && close_mask[drain_slot]))
    else $error("dwp_slot_cam: slot %0d drained in its close cycle", drain_slot);

    for (genvar k = 1; k < LATENCY; k++) begin : g_drain_check
        assert property (@(posedge clk) disable iff (!rst_n) !(drain_take && $past(close_mask, k)[drain_slot]))
        else $error("dwp_slot_cam: slot %0d drained %0d cycles after its close", drain_slot, k);
    end

    assert property (@(posedge clk) disable iff (!rst_n) free_count_q + {6'd0, free_valid} <= 7'(SLOTS))
    else $error("dwp_slot_cam: free list overflow");

    assert property (@(posedge clk) disable iff (!rst_n) {4'd0, pops} <= free_count_q)
    else $error("dwp_slot_cam: allocation from an empty free list");

    for (genvar i = 0; i < N_LANES; i++) begin : g_slot_check
        assert property (@(posedge clk) disable iff (!rst_n)
                         !(issue[i] && lookup_sample[i] && !orphan[i])
                         || ((lane_onehot[i] != '0) && ((lane_onehot[i] & (lane_onehot[i] - 1'b1)) == '0)))
        else $error("dwp_slot_cam: lane %0d issued without exactly one slot", i);
    end

endmodule
