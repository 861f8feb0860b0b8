// ============================================================================
// dwp_pix_ingress.sv
// Pixel stream packer into FIFO words
// ============================================================================

module dwp_pix_ingress (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [7:0]  pix_data,
    input  logic        pix_line_valid,
    input  logic        pix_frame_valid,
    output logic        wr_valid,
    output logic [33:0] wr_word,
    input  logic        wr_flush
);

    localparam logic [1:0] KIND_PIXELS      = 2'd0;
    localparam logic [1:0] KIND_ROW_END     = 2'd1;
    localparam logic [1:0] KIND_FRAME_START = 2'd2;
    localparam logic [1:0] KIND_FRAME_END   = 2'd3;

    logic [7:0]  data_q;
    logic        line_q;
    logic        frame_q;
    logic        armed_q;
    logic        in_frame_q;
    logic        row_active_q;
    logic [1:0]  count_q;
    logic [23:0] pack_q;
    logic        pending_row_end_q;
    logic        pending_frame_end_q;
    logic        pending_frame_start_q;
    logic        wr_valid_q;
    logic [33:0] wr_word_q;

    logic        frame_start;
    logic        accept;
    logic        row_end;
    logic        frame_end;
    logic        full_word;
    logic        partial_word;
    logic        emit;
    logic [33:0] emit_word;
    logic        take_row_end;
    logic        take_frame_end;
    logic        take_frame_start;
    logic        row_end_alone;

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------

    // frame_q resets high, so that only a sampled low level arms the ingress
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_q  <= 8'd0;
            line_q  <= 1'b0;
            frame_q <= 1'b1;
        end else begin
            data_q  <= pix_data;
            line_q  <= pix_line_valid;
            frame_q <= pix_frame_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Frame and row tracking
    // ------------------------------------------------------------------------

    assign frame_start  = armed_q && frame_q && !in_frame_q;
    assign accept       = line_q && frame_q && (in_frame_q || frame_start);
    assign row_end      = row_active_q && !accept;
    assign frame_end    = in_frame_q && !frame_q;
    assign full_word    = accept && (count_q == 2'd3);
    assign partial_word = row_end && (count_q != 2'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed_q      <= 1'b0;
            in_frame_q   <= 1'b0;
            row_active_q <= 1'b0;
        end else begin
            armed_q      <= !frame_q || (armed_q && !frame_start);
            in_frame_q   <= frame_q && (in_frame_q || frame_start);
            row_active_q <= accept;
        end
    end

    // pixel packing, first pixel in bits 7:0
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_q <= 2'd0;
            pack_q  <= 24'd0;
        end else begin
            if (full_word || row_end) begin
                count_q <= 2'd0;
                pack_q  <= 24'd0;
            end else if (accept) begin
                count_q <= count_q + 2'd1;
                for (int k = 0; k < 3; k++) begin
                    if (count_q == 2'(k)) begin
                        pack_q[8*k +: 8] <= data_q;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Word sequencing
    // ------------------------------------------------------------------------

    // A row end can bring a partial word and a frame-end word in one cycle.
    // The first goes out at once and the other waits here. A row that ends
    // as its frame ends gets no row-end word, because the core ends an open
    // row at the frame mark, and a frame start that meets a waiting frame-end
    // word takes its place. A frame boundary therefore sends at most two
    // words before the first word of the next frame, which leaves one cycle
    // after the earliest frame start, so a row 0 of any length keeps its
    // pixels.

    assign row_end_alone = row_end && !frame_end;

    always_comb begin
        emit             = 1'b1;
        emit_word        = {KIND_PIXELS, 32'd0};
        take_row_end     = 1'b0;
        take_frame_end   = 1'b0;
        take_frame_start = 1'b0;
        if (pending_row_end_q) begin
            emit_word    = {KIND_ROW_END, 32'd0};
            take_row_end = 1'b1;
        end else if (pending_frame_end_q) begin
            emit_word      = {KIND_FRAME_END, 32'd0};
            take_frame_end = 1'b1;
            if (frame_start) begin
                emit_word        = {KIND_FRAME_START, 32'd0};
                take_frame_start = 1'b1;
            end
        end else if (pending_frame_start_q) begin
            emit_word        = {KIND_FRAME_START, 32'd0};
            take_frame_start = 1'b1;
        end else if (partial_word) begin
            emit_word = {KIND_PIXELS, 8'd0, pack_q};
        end else if (row_end_alone) begin
            emit_word    = {KIND_ROW_END, 32'd0};
            take_row_end = 1'b1;
        end else if (frame_end) begin
            emit_word      = {KIND_FRAME_END, 32'd0};
            take_frame_end = 1'b1;
        end else if (frame_start) begin
            emit_word        = {KIND_FRAME_START, 32'd0};
            take_frame_start = 1'b1;
        end else if (full_word) begin
            emit_word = {KIND_PIXELS, data_q, pack_q};
        end else begin
            emit = 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_row_end_q     <= 1'b0;
            pending_frame_end_q   <= 1'b0;
            pending_frame_start_q <= 1'b0;
        end else begin
            pending_row_end_q     <= (pending_row_end_q || row_end_alone) && !take_row_end;
            pending_frame_end_q   <= (pending_frame_end_q || frame_end) && !take_frame_end;
            pending_frame_start_q <= (pending_frame_start_q || frame_start) && !take_frame_start;
        end
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_valid_q <= 1'b0;
            wr_word_q  <= 34'd0;
        end else begin
            wr_valid_q <= emit && !wr_flush;
            if (emit) begin
                wr_word_q <= emit_word;
            end
        end
    end

    assign wr_valid = wr_valid_q;
    assign wr_word  = wr_word_q;

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

`ifndef SYNTHESIS
    logic any_pending;

    assign any_pending = pending_row_end_q || pending_frame_end_q || pending_frame_start_q;

    // a new word behind a waiting one would leave out of order
    always @(posedge clk) begin
        if (any_pending) begin
            assert (!partial_word
                    && !full_word
                    && !(pending_row_end_q && row_end)
                    && !(pending_frame_end_q && frame_end)
                    && !(pending_frame_start_q && frame_start))
            else $error("dwp_pix_ingress: word formed while another waits");
        end
    end
`endif

endmodule
