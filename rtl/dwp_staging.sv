// ============================================================================
// dwp_staging.sv
// Same-word merge, staging write flops and macros
// ============================================================================

module dwp_staging
    import dwp_pkg::*;
#(
    parameter int N_LANES = 3
) (
    input  logic                                  clk,
    input  logic                                  rst_n,
    input  logic                                  scan_en,

    // cycle 6 from the lanes
    input  logic [N_LANES-1:0]                    result_valid,
    input  logic [N_LANES-1:0][7:0]               result_value,
    input  logic [N_LANES-1:0][3:0]               result_tile_x,
    input  logic [N_LANES-1:0][2:0]               result_tile_y,
    input  logic [N_LANES-1:0][5:0]               result_slot,

    // port 1, from the drain's read flops
    input  logic [STAGING_BANKS-1:0]              read_select_n,
    input  logic [STAGING_BANKS-1:0][8:0]         read_address,
    output logic [STAGING_BANKS-1:0][31:0]        read_data
);

    // ------------------------------------------------------------------------
    // Cycle 6: merge
    // ------------------------------------------------------------------------

    // The issue rule lets every lane of a group that meets in one bank agree
    // on its address, so the merge needs no address compare.
    logic [STAGING_BANKS-1:0]                     merge_enable;
    logic [STAGING_BANKS-1:0][8:0]                merge_address;
    logic [STAGING_BANKS-1:0][3:0]                merge_mask;
    logic [STAGING_BANKS-1:0][31:0]               merge_data;

    always_comb begin
        for (int b = 0; b < STAGING_BANKS; b++) begin
            merge_enable[b]  = 1'b0;
            merge_address[b] = 9'd0;
            merge_mask[b]    = 4'd0;
            merge_data[b]    = 32'd0;
            for (int i = 0; i < N_LANES; i++) begin
                if (result_valid[i] && (result_tile_x[i][3:2] == 2'(b))) begin
                    merge_enable[b]  = 1'b1;
                    merge_address[b] = {result_slot[i], result_tile_y[i]};
                    for (int k = 0; k < 4; k++) begin
                        if (result_tile_x[i][1:0] == 2'(k)) begin
                            merge_mask[b][k]        = 1'b1;
                            merge_data[b][8*k +: 8] = result_value[i];
                        end
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Cycle 7: write flops and macros
    // ------------------------------------------------------------------------

    for (genvar b = 0; b < STAGING_BANKS; b++) begin : g_bank
        logic        write_select_n_q;
        logic [8:0]  write_address_q;
        logic [3:0]  write_mask_q;
        logic [31:0] write_data_q;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                write_select_n_q <= 1'b1;
                write_address_q  <= 9'd0;
                write_mask_q     <= 4'd0;
                write_data_q     <= 32'd0;
            end else begin
                write_select_n_q <= !merge_enable[b];
                write_address_q  <= merge_address[b];
                write_mask_q     <= merge_mask[b];
                write_data_q     <= merge_data[b];
            end
        end

        dwp_sram_512x32 u_sram (
            .clk      (clk),
            .rst_n    (rst_n),
            .scan_en  (scan_en),
            .we_csb   (write_select_n_q),
            .we_web   (write_select_n_q),
            .we_mask  (write_mask_q),
            .we_addr  (write_address_q),
            .we_data  (write_data_q),
            .rd_csb   (read_select_n[b]),
            .rd_addr  (read_address[b]),
            .rd_data  (read_data[b])
        );
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    for (genvar i = 1; i < N_LANES; i++) begin : g_merge_check
        for (genvar j = 0; j < i; j++) begin : g_pair
            assert property (@(posedge clk) disable iff (!rst_n)
                             !(result_valid[i] && result_valid[j]
                               && (result_tile_x[i][3:2] == result_tile_x[j][3:2]))
                             || ((result_slot[i] == result_slot[j]) && (result_tile_y[i] == result_tile_y[j])))
            else $error("dwp_staging: lanes %0d and %0d disagree on a bank address", j, i);
        end
    end

endmodule
