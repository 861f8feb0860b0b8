// ============================================================================
// dwp_sram_512x32.sv
// 512x32 two-port SRAM macro wrapper
// ============================================================================

module dwp_sram_512x32 (
    input  logic        clk,
    // used by the check alone
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        rst_n,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        scan_en,
    input  logic        we_csb,
    input  logic        we_web,
    input  logic [3:0]  we_mask,
    input  logic [8:0]  we_addr,
    input  logic [31:0] we_data,
    input  logic        rd_csb,
    input  logic [8:0]  rd_addr,
    output logic [31:0] rd_data
);

    // ------------------------------------------------------------------------
    // Port clocks
    // ------------------------------------------------------------------------
    // Each port's clock runs only in the cycles that select it, and always in
    // shift. A port that is not selected does nothing at the clock edge, so
    // the macro sees the same operations in the same cycles.

    logic write_clock;
    logic read_clock;

    dwp_clock_gate u_write_gate (
        .clk     (clk),
        .enable  (!we_csb),
        .scan_en (scan_en),
        .gclk    (write_clock)
    );

    dwp_clock_gate u_read_gate (
        .clk     (clk),
        .enable  (!rd_csb),
        .scan_en (scan_en),
        .gclk    (read_clock)
    );

    // ------------------------------------------------------------------------
    // Macro
    // ------------------------------------------------------------------------

    // port 0 writes only, so its read data is left open
    /* verilator lint_off PINCONNECTEMPTY */
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (write_clock),
        .csb0   (we_csb),
        .web0   (we_web),
        .wmask0 (we_mask),
        .addr0  (we_addr),
        .din0   (we_data),
        .dout0  (),
        .clk1   (read_clock),
        .csb1   (rd_csb),
        .addr1  (rd_addr),
        .dout1  (rd_data)
    );
    /* verilator lint_on PINCONNECTEMPTY */

`ifndef SYNTHESIS
    // read and write of one address in one cycle, out of reset
    always @(posedge clk) begin
        if (rst_n && !we_csb && !we_web && !rd_csb) begin
            assert (we_addr != rd_addr)
            else $error("dwp_sram_512x32: read and write of address %0d in one cycle", we_addr);
        end
    end
`endif

endmodule
