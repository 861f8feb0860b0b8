// ============================================================================
// dwp_reset_sync.sv
// Reset synchronizer with scan bypass
// ============================================================================

module dwp_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic scan_mode,
    output logic rst_sync_n
);

    logic stage1_q;
    logic stage2_q;

    // asynchronous assert, synchronous release
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_q <= 1'b0;
            stage2_q <= 1'b0;
        end else begin
            stage1_q <= 1'b1;
            stage2_q <= stage1_q;
        end
    end

    // test mode drives the flops from the raw reset
    assign rst_sync_n = scan_mode ? rst_n : stage2_q;

endmodule
