// ============================================================================
// dwp_pix_fifo.sv
// Pixel to core asynchronous FIFO
// ============================================================================

module dwp_pix_fifo (
    input  logic        wr_clk,
    input  logic        wr_rst_n,
    input  logic        wr_valid,
    input  logic [33:0] wr_word,
    output logic        wr_flush,
    input  logic        rd_clk,
    input  logic        rd_rst_n,
    output logic        rd_valid,
    output logic [33:0] rd_word,
    input  logic        rd_ready,
    output logic        rd_flush
);

    localparam int DEPTH = 16;

    typedef enum logic [1:0] {
        READ_RUN,
        READ_CLEAR,
        READ_ZERO,
        READ_RELEASE
    } read_state_t;

    logic [33:0] memory [DEPTH];
    logic [4:0]  wr_binary_q;
    logic [4:0]  wr_gray_q;
    logic [4:0]  wr_binary_next;
    logic [4:0]  rd_gray_at_wr;
    logic        wr_reset_q;
    logic        wr_clear_q;
    logic        wr_flush_q;
    logic        rd_clear_at_wr;
    logic        wr_running;
    logic        wr_full;
    logic        wr_enable;
    logic        wr_zero;

    read_state_t rd_state_q;
    read_state_t rd_state_next;
    logic [4:0]  rd_binary_q;
    logic [4:0]  rd_gray_q;
    logic [4:0]  rd_binary_next;
    logic [4:0]  wr_gray_at_rd;
    logic        rd_clear_q;
    logic        rd_flush_q;
    logic        wr_reset_at_rd;
    logic        wr_clear_at_rd;
    logic        rd_running;
    logic        rd_empty;
    logic        rd_load;
    logic        rd_zero;
    logic        out_valid_q;
    logic [33:0] out_word_q;

    // Clear handshake. The read side leads: it raises rd_clear_q, the write
    // side clears and answers with wr_clear_q, the read side drops its
    // request and runs once the answer has fallen. A write-side reset raises
    // wr_reset_q, which asks the read side to start the same sequence. Every
    // level is held until the other side has answered it, so a reset pulse
    // shorter than the other clock's period is never missed.

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    dwp_sync #(
        .WIDTH (1)
    ) u_rd_clear_sync (
        .clk   (wr_clk),
        .rst_n (wr_rst_n),
        .d     (rd_clear_q),
        .q     (rd_clear_at_wr)
    );

    dwp_sync #(
        .WIDTH (5)
    ) u_rd_gray_sync (
        .clk   (wr_clk),
        .rst_n (wr_rst_n),
        .d     (rd_gray_q),
        .q     (rd_gray_at_wr)
    );

    assign wr_running     = !wr_reset_q && !wr_clear_q;
    assign wr_full        = (wr_gray_q == {~rd_gray_at_wr[4:3], rd_gray_at_wr[2:0]});
    assign wr_enable      = wr_valid && wr_running && !wr_full;
    assign wr_zero        = !wr_clear_q && rd_clear_at_wr;
    assign wr_binary_next = wr_binary_q + 5'd1;

    // clear state
    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_reset_q <= 1'b1;
            wr_clear_q <= 1'b0;
            wr_flush_q <= 1'b1;
        end else begin
            if (wr_zero) begin
                wr_reset_q <= 1'b0;
                wr_clear_q <= 1'b1;
                wr_flush_q <= 1'b1;
            end else if (wr_clear_q && !rd_clear_at_wr) begin
                wr_clear_q <= 1'b0;
                wr_flush_q <= 1'b0;
            end
        end
    end

    // The pointers have no asynchronous reset. They are cleared only once the
    // read side is known to be held, so a reset never moves a Gray pointer
    // under a running reader or writer.
    always_ff @(posedge wr_clk) begin
        if (wr_zero) begin
            wr_binary_q <= 5'd0;
            wr_gray_q   <= 5'd0;
        end else if (wr_enable) begin
            wr_binary_q <= wr_binary_next;
            wr_gray_q   <= wr_binary_next ^ (wr_binary_next >> 1);
        end
    end

    // storage
    always_ff @(posedge wr_clk) begin
        if (wr_enable) begin
            memory[wr_binary_q[3:0]] <= wr_word;
        end
    end

    assign wr_flush = wr_flush_q;

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    dwp_sync #(
        .WIDTH (2)
    ) u_wr_state_sync (
        .clk   (rd_clk),
        .rst_n (rd_rst_n),
        .d     ({wr_reset_q, wr_clear_q}),
        .q     ({wr_reset_at_rd, wr_clear_at_rd})
    );

    dwp_sync #(
        .WIDTH (5)
    ) u_wr_gray_sync (
        .clk   (rd_clk),
        .rst_n (rd_rst_n),
        .d     (wr_gray_q),
        .q     (wr_gray_at_rd)
    );

    // next clear state
    always_comb begin
        rd_state_next = rd_state_q;
        case (rd_state_q)
            READ_RUN: begin
                if (wr_reset_at_rd || wr_clear_at_rd) begin
                    rd_state_next = READ_CLEAR;
                end
            end
            READ_CLEAR: begin
                if (wr_clear_at_rd) begin
                    rd_state_next = READ_ZERO;
                end
            end
            READ_ZERO: begin
                rd_state_next = READ_RELEASE;
            end
            default: begin
                if (wr_reset_at_rd) begin
                    rd_state_next = READ_CLEAR;
                end else if (!wr_clear_at_rd) begin
                    rd_state_next = READ_RUN;
                end
            end
        endcase
    end

    // clear state
    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_state_q <= READ_CLEAR;
            rd_clear_q <= 1'b1;
            rd_flush_q <= 1'b0;
        end else begin
            rd_state_q <= rd_state_next;
            rd_clear_q <= (rd_state_next == READ_CLEAR) || (rd_state_next == READ_ZERO);
            rd_flush_q <= (rd_state_next != READ_RUN) && (rd_flush_q || wr_reset_at_rd);
        end
    end

    assign rd_running     = (rd_state_q == READ_RUN) && (rd_state_next == READ_RUN);
    assign rd_zero        = (rd_state_q == READ_CLEAR) && wr_clear_at_rd;
    assign rd_empty       = (rd_gray_q == wr_gray_at_rd);
    assign rd_load        = rd_running && !rd_empty && (!out_valid_q || rd_ready);
    assign rd_binary_next = rd_binary_q + 5'd1;

    // The read pointer is cleared only once the write side has answered, and
    // rd_clear_q falls one cycle later, so the write side sees the cleared
    // pointer before it runs again.
    always_ff @(posedge rd_clk) begin
        if (rd_zero) begin
            rd_binary_q <= 5'd0;
            rd_gray_q   <= 5'd0;
        end else if (rd_load) begin
            rd_binary_q <= rd_binary_next;
            rd_gray_q   <= rd_binary_next ^ (rd_binary_next >> 1);
        end
    end

    // output register, loaded under the synchronized write pointer
    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            out_valid_q <= 1'b0;
            out_word_q  <= 34'd0;
        end else begin
            if (!rd_running) begin
                out_valid_q <= 1'b0;
            end else if (rd_load) begin
                out_valid_q <= 1'b1;
                out_word_q  <= memory[rd_binary_q[3:0]];
            end else if (rd_ready) begin
                out_valid_q <= 1'b0;
            end
        end
    end

    assign rd_valid = out_valid_q;
    assign rd_word  = out_word_q;
    assign rd_flush = rd_flush_q;

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

`ifndef SYNTHESIS
    // write into a full FIFO
    always @(posedge wr_clk) begin
        if (wr_valid && wr_running) begin
            assert (!wr_full)
            else $error("dwp_pix_fifo: write into a full FIFO");
        end
    end
`endif

endmodule
