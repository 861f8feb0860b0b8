// ============================================================================
// dwp_lane.sv
// Neighborhood select and bilinear resolve
// ============================================================================

module dwp_lane
    import dwp_pkg::*;
(
    input  logic                          clk,
    input  logic                          rst_n,

    // cycle 1 from issue, cycle 2 from the slot CAM
    input  logic                          issue_valid,
    input  lane_control_t                 issue_control,
    input  logic [5:0]                    slot,

    // cycle 3 from the ring capture flops
    input  logic [RING_BANKS-1:0][31:0]   bank_word,

    // cycle 6 to the staging merge
    output logic                          result_valid,
    output logic [7:0]                    result_value,
    output logic [3:0]                    result_tile_x,
    output logic [2:0]                    result_tile_y,
    output logic [5:0]                    result_slot
);

    // ------------------------------------------------------------------------
    // Cycles 2 and 3: wait for the ring data
    // ------------------------------------------------------------------------

    logic                                 read_valid_q;
    lane_control_t                        read_control_q;
    logic                                 crossbar_valid_q;
    lane_control_t                        crossbar_control_q;
    logic [5:0]                           crossbar_slot_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid_q       <= 1'b0;
            read_control_q     <= '0;
            crossbar_valid_q   <= 1'b0;
            crossbar_control_q <= '0;
            crossbar_slot_q    <= 6'd0;
        end else begin
            read_valid_q       <= issue_valid;
            read_control_q     <= issue_control;
            crossbar_valid_q   <= read_valid_q;
            crossbar_control_q <= read_control_q;
            crossbar_slot_q    <= slot;
        end
    end

    // ------------------------------------------------------------------------
    // Cycle 3: crossbar
    // ------------------------------------------------------------------------

    function automatic logic [7:0] pick_byte(input logic [31:0] word, input logic [1:0] index);
        return word[8*index +: 8];
    endfunction

    logic [7:0]                           pixel_a;
    logic [7:0]                           pixel_b;
    logic [7:0]                           pixel_c;
    logic [7:0]                           pixel_d;

    logic [1:0]                           bank_a;
    logic [1:0]                           bank_b;
    logic [1:0]                           bank_c;
    logic [1:0]                           bank_d;

    assign bank_a = {crossbar_control_q.row_parity, crossbar_control_q.left_word_parity};
    assign bank_b = {crossbar_control_q.row_parity, crossbar_control_q.right_word_parity};
    assign bank_c = {crossbar_control_q.next_row_parity, crossbar_control_q.left_word_parity};
    assign bank_d = {crossbar_control_q.next_row_parity, crossbar_control_q.right_word_parity};

    always_comb begin
        pixel_a = pick_byte(bank_word[bank_a], crossbar_control_q.left_byte);
        pixel_b = pick_byte(bank_word[bank_b], crossbar_control_q.right_byte);
        pixel_c = pick_byte(bank_word[bank_c], crossbar_control_q.left_byte);
        pixel_d = pick_byte(bank_word[bank_d], crossbar_control_q.right_byte);
        // a dropped row reads as zero
        if (crossbar_control_q.row_zero) begin
            pixel_a = 8'd0;
            pixel_b = 8'd0;
        end
        if (crossbar_control_q.next_row_zero) begin
            pixel_c = 8'd0;
            pixel_d = 8'd0;
        end
    end

    logic                                 horizontal_valid_q;
    logic [7:0]                           horizontal_a_q;
    logic [7:0]                           horizontal_b_q;
    logic [7:0]                           horizontal_c_q;
    logic [7:0]                           horizontal_d_q;
    logic [3:0]                           horizontal_fraction_x_q;
    logic [3:0]                           horizontal_fraction_y_q;
    logic [3:0]                           horizontal_tile_x_q;
    logic [2:0]                           horizontal_tile_y_q;
    logic [5:0]                           horizontal_slot_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            horizontal_valid_q      <= 1'b0;
            horizontal_a_q          <= 8'd0;
            horizontal_b_q          <= 8'd0;
            horizontal_c_q          <= 8'd0;
            horizontal_d_q          <= 8'd0;
            horizontal_fraction_x_q <= 4'd0;
            horizontal_fraction_y_q <= 4'd0;
            horizontal_tile_x_q     <= 4'd0;
            horizontal_tile_y_q     <= 3'd0;
            horizontal_slot_q       <= 6'd0;
        end else begin
            horizontal_valid_q      <= crossbar_valid_q;
            horizontal_a_q          <= pixel_a;
            horizontal_b_q          <= pixel_b;
            horizontal_c_q          <= pixel_c;
            horizontal_d_q          <= pixel_d;
            horizontal_fraction_x_q <= crossbar_control_q.fraction_x;
            horizontal_fraction_y_q <= crossbar_control_q.fraction_y;
            horizontal_tile_x_q     <= crossbar_control_q.tile_x;
            horizontal_tile_y_q     <= crossbar_control_q.tile_y;
            horizontal_slot_q       <= crossbar_slot_q;
        end
    end

    // ------------------------------------------------------------------------
    // Cycle 4: horizontal interpolation
    // ------------------------------------------------------------------------

    logic [4:0]                           weight_x;
    logic [11:0]                          upper;
    logic [11:0]                          lower;

    assign weight_x = 5'd16 - {1'b0, horizontal_fraction_x_q};
    assign upper    = {4'd0, horizontal_a_q} * {7'd0, weight_x}
                    + {4'd0, horizontal_b_q} * {8'd0, horizontal_fraction_x_q};
    assign lower    = {4'd0, horizontal_c_q} * {7'd0, weight_x}
                    + {4'd0, horizontal_d_q} * {8'd0, horizontal_fraction_x_q};

    logic                                 vertical_valid_q;
    logic [11:0]                          vertical_upper_q;
    logic [11:0]                          vertical_lower_q;
    logic [3:0]                           vertical_fraction_y_q;
    logic [3:0]                           vertical_tile_x_q;
    logic [2:0]                           vertical_tile_y_q;
    logic [5:0]                           vertical_slot_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            vertical_valid_q      <= 1'b0;
            vertical_upper_q      <= 12'd0;
            vertical_lower_q      <= 12'd0;
            vertical_fraction_y_q <= 4'd0;
            vertical_tile_x_q     <= 4'd0;
            vertical_tile_y_q     <= 3'd0;
            vertical_slot_q       <= 6'd0;
        end else begin
            vertical_valid_q      <= horizontal_valid_q;
            vertical_upper_q      <= upper;
            vertical_lower_q      <= lower;
            vertical_fraction_y_q <= horizontal_fraction_y_q;
            vertical_tile_x_q     <= horizontal_tile_x_q;
            vertical_tile_y_q     <= horizontal_tile_y_q;
            vertical_slot_q       <= horizontal_slot_q;
        end
    end

    // ------------------------------------------------------------------------
    // Cycle 5: vertical interpolation and rounding
    // ------------------------------------------------------------------------

    logic [4:0]                           weight_y;
    // the low byte is the rounded-off fraction
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0]                          blended;
    /* verilator lint_on UNUSEDSIGNAL */

    // the weights add to 256, so the sum fits 16 bits without saturation
    assign weight_y = 5'd16 - {1'b0, vertical_fraction_y_q};
    assign blended  = {4'd0, vertical_upper_q} * {11'd0, weight_y}
                    + {4'd0, vertical_lower_q} * {12'd0, vertical_fraction_y_q}
                    + 16'd128;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid  <= 1'b0;
            result_value  <= 8'd0;
            result_tile_x <= 4'd0;
            result_tile_y <= 3'd0;
            result_slot   <= 6'd0;
        end else begin
            result_valid  <= vertical_valid_q;
            result_value  <= blended[15:8];
            result_tile_x <= vertical_tile_x_q;
            result_tile_y <= vertical_tile_y_q;
            result_slot   <= vertical_slot_q;
        end
    end

endmodule
