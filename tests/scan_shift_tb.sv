// ============================================================================
// scan_shift_tb.sv         Shift test through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int  CHAINS = 8;
    localparam int  WINDOW = 64;
    localparam real PERIOD = 40.0;

    // ========================================================================
    // Chain lengths and polarities from the netlist
    // ========================================================================

    int unsigned length   [CHAINS];
    bit          inverting[CHAINS];
    int unsigned longest;

    initial begin
        longest = 0;
        for (int k = 0; k < CHAINS; k++) begin
            int value;
            if (!$value$plusargs($sformatf("chain_length%0d=%%d", k), value) || value <= 0)
                $fatal(1, "FAIL  chain %0d  no length given (+chain_length%0d)", k, k);
            length[k] = value;
            if (!$value$plusargs($sformatf("chain_invert%0d=%%d", k), value))
                value = 0;
            inverting[k] = value != 0;
            if (length[k] > longest)
                longest = length[k];
        end
    end

    // ========================================================================
    // Design in shift mode
    // ========================================================================

    logic              clock = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    logic [CHAINS-1:0] scan_out;

    always #(PERIOD / 2.0) clock = ~clock;

    // Every clock runs at the shift period in phase, and the resets are held
    // off, since scan_mode takes the reset synchronizers out of the path.
    navsari_dwp dut (
        .clk_core        (clock),
        .rst_core_n      (1'b1),
        .clk_pix         (clock),
        .rst_pix_n       (1'b1),
        .clk_reg         (clock),
        .rst_reg_n       (1'b1),
        .pix_data        (8'h00),
        .pix_line_valid  (1'b0),
        .pix_frame_valid (1'b0),
        .reg_req         (1'b0),
        .reg_we          (1'b0),
        .reg_addr        (12'h000),
        .reg_wdata       (32'h0),
        .reg_ack         (),
        .reg_rdata       (),
        .cell_tdata      (256'h0),
        .cell_tvalid     (1'b0),
        .cell_tready     (),
        .cell_tlast      (1'b0),
        .cell_tuser      (1'b0),
        .tile_tdata      (),
        .tile_tvalid     (),
        .tile_tready     (1'b0),
        .tile_tlast      (),
        .tile_tuser      (),
        .scan_en         (1'b1),
        .scan_mode       (1'b1),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    // ========================================================================
    // Patterns
    // ========================================================================

    // Each chain gets its own sequence: 0011 0101 first, then a 16-bit LFSR,
    // which never repeats within a chain, so a chain one flop too long or
    // too short cannot match.
    localparam bit [7:0] HEAD = 8'b0011_0101;

    bit history[CHAINS][$];

    // ========================================================================
    // Shift and compare
    // ========================================================================

    int unsigned mismatches[CHAINS];
    int unsigned unknowns  [CHAINS];
    int unsigned rises     [CHAINS];
    int unsigned falls     [CHAINS];
    int unsigned failures;

    initial begin
        #1;
        for (int k = 0; k < CHAINS; k++) begin
            bit [15:0] lfsr;
            lfsr = 16'hACE1 ^ (16'(k) << 4);
            for (int unsigned t = 0; t < length[k] + WINDOW; t++) begin
                if (t < 8) begin
                    history[k].push_back(HEAD[7 - t]);
                end else begin
                    lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
                    history[k].push_back(lfsr[0]);
                end
            end
        end

        // Data changes a quarter period after the rising edge and is
        // compared a quarter period before the next one.
        for (int unsigned cycle = 0; cycle < longest + WINDOW; cycle++) begin
            @(posedge clock);
            #(PERIOD / 4.0);
            for (int k = 0; k < CHAINS; k++)
                scan_in[k] = cycle < length[k] + WINDOW ? history[k][cycle] : 1'b0;
            #(PERIOD / 2.0);
            for (int k = 0; k < CHAINS; k++) begin
                int unsigned offset;
                bit          expected;
                if (cycle < length[k] || cycle >= length[k] + WINDOW)
                    continue;
                offset   = cycle - length[k];
                expected = history[k][offset] ^ inverting[k];
                if ($isunknown(scan_out[k]))
                    unknowns[k]++;
                else if (scan_out[k] !== expected)
                    mismatches[k]++;
                if (offset > 0 && history[k][offset - 1] == 1'b0 && history[k][offset] == 1'b1)
                    rises[k]++;
                if (offset > 0 && history[k][offset - 1] == 1'b1 && history[k][offset] == 1'b0)
                    falls[k]++;
            end
        end

        // One line per chain
        failures = 0;
        for (int k = 0; k < CHAINS; k++) begin
            bit passed;
            passed = mismatches[k] == 0 && unknowns[k] == 0 && rises[k] > 0 && falls[k] > 0;
            $display("%s  chain %0d  %0d flops, %0d bits compared (%0d rises, %0d falls), %0d wrong, %0d unknown",
                     passed ? "PASS" : "FAIL", k, length[k], WINDOW, rises[k], falls[k],
                     mismatches[k], unknowns[k]);
            failures += !passed;
        end
        if (failures != 0)
            $error("scan shift failed on %0d chains", failures);
        $finish;
    end

    // Watchdog
    initial begin
        #(PERIOD * 20000.0);
        $fatal(1, "FAIL  watchdog: the shift did not end");
    end

endmodule
