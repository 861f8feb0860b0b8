// ============================================================================
// dwp_ring_bank.sv
// Ring macro with its port flops and capture
// ============================================================================

module dwp_ring_bank (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // port 0, from the row writer
    input  logic        write_enable,
    input  logic [8:0]  write_address,
    input  logic [31:0] write_data,

    // port 1, from the issue stage
    input  logic        read_enable,
    input  logic [8:0]  read_address,

    // cycle 3, to every lane
    output logic [31:0] captured
);

    // ------------------------------------------------------------------------
    // Port flops
    // ------------------------------------------------------------------------

    logic        write_select_n_q;
    logic [8:0]  write_address_q;
    logic [31:0] write_data_q;
    logic        read_select_n_q;
    logic [8:0]  read_address_q;
    logic        capture_q;
    logic [31:0] read_data;
    logic        capture_clock;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_select_n_q <= 1'b1;
            write_address_q  <= 9'd0;
            write_data_q     <= 32'd0;
            read_select_n_q  <= 1'b1;
            read_address_q   <= 9'd0;
            capture_q        <= 1'b0;
        end else begin
            write_select_n_q <= !write_enable;
            write_address_q  <= write_address;
            write_data_q     <= write_data;
            read_select_n_q  <= !read_enable;
            read_address_q   <= read_address;
            capture_q        <= !read_select_n_q;
        end
    end

    // ------------------------------------------------------------------------
    // Macro
    // ------------------------------------------------------------------------

    dwp_sram_512x32 u_sram (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .we_csb   (write_select_n_q),
        .we_web   (write_select_n_q),
        .we_mask  (4'hf),
        .we_addr  (write_address_q),
        .we_data  (write_data_q),
        .rd_csb   (read_select_n_q),
        .rd_addr  (read_address_q),
        .rd_data  (read_data)
    );

    // ------------------------------------------------------------------------
    // Capture
    // ------------------------------------------------------------------------

    // read data settles after the falling edge of the read cycle
    dwp_clock_gate u_capture_gate (
        .clk     (clk),
        .enable  (capture_q),
        .scan_en (scan_en),
        .gclk    (capture_clock)
    );

    always_ff @(posedge capture_clock or negedge rst_n) begin
        if (!rst_n) begin
            captured <= 32'd0;
        end else begin
            captured <= read_data;
        end
    end

endmodule
