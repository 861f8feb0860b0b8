// ============================================================================
// dwp_drain.sv
// Closed tile read-out onto the tile stream
// ============================================================================

module dwp_drain
    import dwp_pkg::*;
(
    input  logic                                  clk,
    input  logic                                  rst_n,
    input  logic                                  scan_en,

    // drain order queue
    input  logic                                  drain_valid,
    input  logic [5:0]                            drain_slot,
    input  logic [10:0]                           drain_tile,
    input  logic                                  drain_partial,
    output logic                                  drain_take,
    output logic                                  free_valid,
    output logic [5:0]                            free_slot,

    // staging port 1
    output logic [STAGING_BANKS-1:0]              read_select_n,
    output logic [STAGING_BANKS-1:0][8:0]         read_address,
    input  logic [STAGING_BANKS-1:0][31:0]        read_data,

    // tile stream
    output logic [31:0]                           tile_tdata,
    output logic                                  tile_tvalid,
    input  logic                                  tile_tready,
    output logic                                  tile_tlast,
    output logic [12:0]                           tile_tuser
);

    // three reads in flight and one beat queued still leave room for the next
    localparam int DEPTH = 8;

    typedef struct packed {
        logic                 valid;
        logic [1:0]           bank;
        logic                 last;
        logic [12:0]          user;
    } beat_info_t;

    typedef struct packed {
        logic                 last;
        logic [12:0]          user;
        logic [31:0]          data;
    } beat_t;

    // ------------------------------------------------------------------------
    // Read sequencing
    // ------------------------------------------------------------------------

    logic                                 busy_q;
    logic [4:0]                           beat_q;
    logic [5:0]                           slot_q;
    logic [10:0]                          tile_q;
    logic                                 partial_q;
    logic [3:0]                           fifo_count_q;
    beat_info_t                           pins_q;
    beat_info_t                           capture_q;
    beat_info_t                           push_q;
    logic [3:0]                           in_flight;
    logic                                 credit;
    logic                                 start;
    logic                                 read_now;
    logic [4:0]                           beat;
    logic [5:0]                           slot;
    logic [10:0]                          tile;
    logic                                 partial;

    assign in_flight  = {3'd0, pins_q.valid} + {3'd0, capture_q.valid} + {3'd0, push_q.valid};
    assign credit     = (fifo_count_q + in_flight) < 4'(DEPTH);
    assign start      = !busy_q && drain_valid && credit;
    assign read_now   = (busy_q && credit) || start;
    assign drain_take = start;

    // the first beat is read in the cycle the slot is taken
    assign beat    = busy_q ? beat_q : 5'd0;
    assign slot    = busy_q ? slot_q : drain_slot;
    assign tile    = busy_q ? tile_q : drain_tile;
    assign partial = busy_q ? partial_q : drain_partial;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_q     <= 1'b0;
            beat_q     <= 5'd0;
            slot_q     <= 6'd0;
            tile_q     <= 11'd0;
            partial_q  <= 1'b0;
            free_valid <= 1'b0;
            free_slot  <= 6'd0;
        end else begin
            free_valid <= 1'b0;
            if (start) begin
                slot_q    <= drain_slot;
                tile_q    <= drain_tile;
                partial_q <= drain_partial;
            end
            if (read_now) begin
                beat_q <= beat + 5'd1;
                busy_q <= (beat != 5'd31);
                // every read of the slot is issued, so it may be reused
                if (beat == 5'd31) begin
                    free_valid <= 1'b1;
                    free_slot  <= slot;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read flops, capture and beat pipeline
    // ------------------------------------------------------------------------

    logic [STAGING_BANKS-1:0][31:0]       captured_q;
    logic                                 capture_clock;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_select_n <= '1;
            read_address  <= '0;
            pins_q        <= '0;
            capture_q     <= '0;
            push_q        <= '0;
        end else begin
            for (int b = 0; b < STAGING_BANKS; b++) begin
                read_select_n[b] <= !(read_now && (beat[1:0] == 2'(b)));
                read_address[b]  <= {slot, beat[4:2]};
            end
            pins_q.valid <= read_now;
            pins_q.bank  <= beat[1:0];
            pins_q.last  <= (beat == 5'd31);
            pins_q.user  <= {beat == 5'd0, partial, tile};
            capture_q    <= pins_q;
            push_q       <= capture_q;
        end
    end

    // captured words
    // The four capture words share one gate, and the FIFO entries another,
    // so that each gate drives a tree about as deep as a tap's.
    dwp_clock_gate u_capture_gate (
        .clk     (clk),
        .enable  (capture_q.valid),
        .scan_en (scan_en),
        .gclk    (capture_clock)
    );

    always_ff @(posedge capture_clock or negedge rst_n) begin
        if (!rst_n) begin
            captured_q <= '0;
        end else begin
            for (int b = 0; b < STAGING_BANKS; b++) begin
                if (capture_q.bank == 2'(b)) begin
                    captured_q[b] <= read_data[b];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Beat FIFO
    // ------------------------------------------------------------------------

    beat_t                                fifo_q [DEPTH];
    logic [2:0]                           fifo_head_q;
    logic [2:0]                           fifo_tail_q;
    logic                                 fifo_pop;
    logic                                 output_load;
    logic                                 fifo_clock;

    // tile_tready drives the output hold and the FIFO pop before any flop, the
    // only input port to do so, because AXI4-Stream requires a registered
    // master to hold its payload in the cycle that tready is low.
    assign output_load = !tile_tvalid || tile_tready;
    assign fifo_pop    = output_load && (fifo_count_q != 4'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_head_q  <= 3'd0;
            fifo_tail_q  <= 3'd0;
            fifo_count_q <= 4'd0;
        end else begin
            if (push_q.valid) begin
                fifo_tail_q <= fifo_tail_q + 3'd1;
            end
            if (fifo_pop) begin
                fifo_head_q <= fifo_head_q + 3'd1;
            end
            fifo_count_q <= fifo_count_q + {3'd0, push_q.valid} - {3'd0, fifo_pop};
        end
    end

    // FIFO entries
    dwp_clock_gate u_fifo_gate (
        .clk     (clk),
        .enable  (push_q.valid),
        .scan_en (scan_en),
        .gclk    (fifo_clock)
    );

    always_ff @(posedge fifo_clock or negedge rst_n) begin
        if (!rst_n) begin
            for (int e = 0; e < DEPTH; e++) begin
                fifo_q[e] <= '0;
            end
        end else begin
            fifo_q[fifo_tail_q].last <= push_q.last;
            fifo_q[fifo_tail_q].user <= push_q.user;
            fifo_q[fifo_tail_q].data <= captured_q[push_q.bank];
        end
    end

    // ------------------------------------------------------------------------
    // Output flops
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tile_tvalid <= 1'b0;
            tile_tdata  <= 32'd0;
            tile_tlast  <= 1'b0;
            tile_tuser  <= 13'd0;
        end else if (output_load) begin
            tile_tvalid <= (fifo_count_q != 4'd0);
            tile_tdata  <= fifo_q[fifo_head_q].data;
            tile_tlast  <= fifo_q[fifo_head_q].last;
            tile_tuser  <= fifo_q[fifo_head_q].user;
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    assert property (@(posedge clk) disable iff (!rst_n)
                     !(push_q.valid && (fifo_count_q == 4'(DEPTH)) && !fifo_pop))
    else $error("dwp_drain: beat FIFO overflow");

endmodule
