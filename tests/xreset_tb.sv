// ============================================================================
// xreset_tb.sv             Known control outputs after each reset
// ============================================================================

`timescale 1ns/1ps

module xreset_tb;

    localparam real CORE_PERIOD = 12.345;
    localparam real PIX_PERIOD  = 24.691;
    localparam real REG_PERIOD  = 40.0;
    localparam int  HOLD_CYCLES = 8;
    localparam int  SAMPLES     = 400;
    localparam int  OUTPUTS     = 5;

    localparam string OUTPUT_NAMES[OUTPUTS] = '{"cell_tready", "tile_tvalid", "tile_tlast", "tile_tuser", "reg_ack"};

    // ========================================================================
    // Clocks and idle inputs
    // ========================================================================

    logic clk_core = 1'b0;
    logic clk_pix  = 1'b0;
    logic clk_reg  = 1'b0;

    // The clocks start apart, so that no two domains share an edge.
    initial begin
        #1.3;
        forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
    end

    initial begin
        #2.9;
        forever #(PIX_PERIOD / 2.0) clk_pix = ~clk_pix;
    end

    initial begin
        #4.7;
        forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
    end

    logic rst_core_n = 1'b0;
    logic rst_pix_n  = 1'b0;
    logic rst_reg_n  = 1'b0;

    logic        reg_ack;
    logic [31:0] reg_rdata;
    logic        cell_tready;
    logic [31:0] tile_tdata;
    logic        tile_tvalid;
    logic        tile_tlast;
    logic [12:0] tile_tuser;
    logic [7:0]  scan_out;

    navsari_dwp dut (
        .clk_core        (clk_core),
        .rst_core_n      (rst_core_n),
        .clk_pix         (clk_pix),
        .rst_pix_n       (rst_pix_n),
        .clk_reg         (clk_reg),
        .rst_reg_n       (rst_reg_n),
        .pix_data        (8'h00),
        .pix_line_valid  (1'b0),
        .pix_frame_valid (1'b0),
        .reg_req         (1'b0),
        .reg_we          (1'b0),
        .reg_addr        (12'h000),
        .reg_wdata       (32'h0),
        .reg_ack         (reg_ack),
        .reg_rdata       (reg_rdata),
        .cell_tdata      (256'h0),
        .cell_tvalid     (1'b0),
        .cell_tready     (cell_tready),
        .cell_tlast      (1'b0),
        .cell_tuser      (1'b0),
        .tile_tdata      (tile_tdata),
        .tile_tvalid     (tile_tvalid),
        .tile_tready     (1'b1),
        .tile_tlast      (tile_tlast),
        .tile_tuser      (tile_tuser),
        .scan_en         (1'b0),
        .scan_mode       (1'b0),
        .scan_in         (8'h00),
        .scan_out        (scan_out)
    );

    // ========================================================================
    // Sampling
    // ========================================================================

    // Each output is sampled at the falling edge of its own clock while
    // sampling is on, and its unknown cycles are counted.
    bit          sampling;
    int unsigned samples [OUTPUTS];
    int unsigned unknowns[OUTPUTS];
    realtime     first_unknown[OUTPUTS];

    function automatic void sample(int index, bit unknown);
        samples[index]++;
        if (unknown) begin
            if (unknowns[index] == 0)
                first_unknown[index] = $realtime;
            unknowns[index]++;
        end
    endfunction

    always @(negedge clk_core) begin
        if (sampling) begin
            sample(0, $isunknown(cell_tready));
            sample(1, $isunknown(tile_tvalid));
            sample(2, $isunknown(tile_tlast));
            sample(3, $isunknown(tile_tuser));
        end
    end

    always @(negedge clk_reg) begin
        if (sampling)
            sample(4, $isunknown(reg_ack));
    end

    // ========================================================================
    // Phases
    // ========================================================================

    int unsigned failures;

    // Samples every output for SAMPLES cycles of the slowest clock from the
    // release on, then prints one line per output.
    task automatic judge(string phase);
        foreach (samples[i]) begin
            samples[i]  = 0;
            unknowns[i] = 0;
        end
        sampling = 1'b1;
        repeat (SAMPLES) @(posedge clk_reg);
        @(negedge clk_reg);
        #1 sampling = 1'b0;
        for (int i = 0; i < OUTPUTS; i++) begin
            bit passed;
            passed = unknowns[i] == 0 && samples[i] >= SAMPLES;
            if (unknowns[i] == 0)
                $display("%s  %-20s %-12s %0d cycles sampled, none unknown",
                         passed ? "PASS" : "FAIL", phase, OUTPUT_NAMES[i], samples[i]);
            else
                $display("FAIL  %-20s %-12s %0d of %0d cycles unknown, first at %0.1f ns",
                         phase, OUTPUT_NAMES[i], unknowns[i], samples[i], first_unknown[i]);
            failures += !passed;
        end
    endtask

    initial begin
        failures = 0;

        // Every domain from power-up; the releases fall between clock edges
        // and in a different order from the domains' periods.
        repeat (HOLD_CYCLES) @(posedge clk_reg);
        #3.1 rst_pix_n = 1'b1;
        #7.7 rst_reg_n = 1'b1;
        #5.3 rst_core_n = 1'b1;
        judge("all domains");

        // Each domain alone, with the other two running
        @(posedge clk_core);
        #2.2 rst_core_n = 1'b0;
        repeat (HOLD_CYCLES) @(posedge clk_core);
        #2.2 rst_core_n = 1'b1;
        judge("core reset alone");

        @(posedge clk_pix);
        #4.4 rst_pix_n = 1'b0;
        repeat (HOLD_CYCLES) @(posedge clk_pix);
        #4.4 rst_pix_n = 1'b1;
        judge("pixel reset alone");

        @(posedge clk_reg);
        #6.6 rst_reg_n = 1'b0;
        repeat (HOLD_CYCLES) @(posedge clk_reg);
        #6.6 rst_reg_n = 1'b1;
        judge("register reset alone");

        if (failures != 0)
            $error("%0d outputs were unknown after reset", failures);
        $finish;
    end

    // Watchdog
    initial begin
        #(REG_PERIOD * (4 * (SAMPLES + 4 * HOLD_CYCLES) + 100));
        $fatal(1, "FAIL  watchdog: the reset sequence did not end");
    end

endmodule
