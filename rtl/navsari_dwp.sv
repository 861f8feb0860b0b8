// ============================================================================
// navsari_dwp.sv
// Ground-view dewarp engine top level
// ============================================================================

module navsari_dwp
    import dwp_pkg::*;
#(
    parameter int N_LANES     = 3,
    parameter int SCAN_CHAINS = 8
) (
    input  logic                   clk_core,
    input  logic                   rst_core_n,
    input  logic                   clk_pix,
    input  logic                   rst_pix_n,
    input  logic                   clk_reg,
    input  logic                   rst_reg_n,

    // pixel stream
    input  logic [7:0]             pix_data,
    input  logic                   pix_line_valid,
    input  logic                   pix_frame_valid,

    // register port
    input  logic                   reg_req,
    input  logic                   reg_we,
    input  logic [11:0]            reg_addr,
    input  logic [31:0]            reg_wdata,
    output logic                   reg_ack,
    output logic [31:0]            reg_rdata,

    // cell stream
    input  logic [255:0]           cell_tdata,
    input  logic                   cell_tvalid,
    output logic                   cell_tready,
    input  logic                   cell_tlast,
    input  logic                   cell_tuser,

    // tile stream
    output logic [31:0]            tile_tdata,
    output logic                   tile_tvalid,
    input  logic                   tile_tready,
    output logic                   tile_tlast,
    output logic [12:0]            tile_tuser,

    // scan, stitched after placement
    input  logic                   scan_en,
    input  logic                   scan_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [SCAN_CHAINS-1:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [SCAN_CHAINS-1:0] scan_out
);

    // ========================================================================
    // Resets
    // ========================================================================

    // the core reset also disables the assertions
    /* verilator lint_off SYNCASYNCNET */
    logic rst_core_sync_n;
    /* verilator lint_on SYNCASYNCNET */
    logic rst_pix_sync_n;
    logic rst_reg_sync_n;

    dwp_reset_sync u_reset_core (
        .clk        (clk_core),
        .rst_n      (rst_core_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (rst_core_sync_n)
    );

    dwp_reset_sync u_reset_pix (
        .clk        (clk_pix),
        .rst_n      (rst_pix_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (rst_pix_sync_n)
    );

    dwp_reset_sync u_reset_reg (
        .clk        (clk_reg),
        .rst_n      (rst_reg_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (rst_reg_sync_n)
    );

    // ========================================================================
    // Pixel ingress and FIFO
    // ========================================================================

    logic        pix_wr_valid;
    logic [33:0] pix_wr_word;
    logic        pix_wr_flush;
    logic        fifo_rd_valid;
    logic [33:0] fifo_rd_word;
    logic        fifo_rd_ready;
    logic        fifo_rd_flush;

    dwp_pix_ingress u_pix_ingress (
        .clk             (clk_pix),
        .rst_n           (rst_pix_sync_n),
        .pix_data        (pix_data),
        .pix_line_valid  (pix_line_valid),
        .pix_frame_valid (pix_frame_valid),
        .wr_valid        (pix_wr_valid),
        .wr_word         (pix_wr_word),
        .wr_flush        (pix_wr_flush)
    );

    dwp_pix_fifo u_pix_fifo (
        .wr_clk   (clk_pix),
        .wr_rst_n (rst_pix_sync_n),
        .wr_valid (pix_wr_valid),
        .wr_word  (pix_wr_word),
        .wr_flush (pix_wr_flush),
        .rd_clk   (clk_core),
        .rd_rst_n (rst_core_sync_n),
        .rd_valid (fifo_rd_valid),
        .rd_word  (fifo_rd_word),
        .rd_ready (fifo_rd_ready),
        .rd_flush (fifo_rd_flush)
    );

    // ========================================================================
    // Registers
    // ========================================================================

    logic        cfg_load;
    logic        cfg_busy;
    logic        cfg_reuse;
    logic        cfg_enable;
    logic [10:0] cfg_width;
    logic [9:0]  cfg_height;
    logic [9:0]  cfg_first_row;
    logic [9:0]  ev_dropped_rows;
    logic        ev_overflow;
    logic [2:0]  ev_orphans;
    logic        ev_stall;
    logic        ev_skipped;
    logic [2:0]  ev_samples;
    logic        ev_active;
    logic        st_bound;
    logic        st_enable;

    dwp_regs u_regs (
        .clk_reg         (clk_reg),
        .rst_reg_n       (rst_reg_sync_n),
        .reg_req         (reg_req),
        .reg_we          (reg_we),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_ack         (reg_ack),
        .reg_rdata       (reg_rdata),
        .clk_core        (clk_core),
        .rst_core_n      (rst_core_sync_n),
        .scan_en         (scan_en),
        .cfg_load        (cfg_load),
        .cfg_busy        (cfg_busy),
        .cfg_reuse       (cfg_reuse),
        .cfg_enable      (cfg_enable),
        .cfg_width       (cfg_width),
        .cfg_height      (cfg_height),
        .cfg_first_row   (cfg_first_row),
        .ev_dropped_rows (ev_dropped_rows),
        .ev_overflow     (ev_overflow),
        .ev_orphans      (ev_orphans),
        .ev_stall        (ev_stall),
        .ev_skipped      (ev_skipped),
        .ev_samples      (ev_samples),
        .ev_active       (ev_active),
        .st_bound        (st_bound),
        .st_enable       (st_enable)
    );

    // ========================================================================
    // Source row ring
    // ========================================================================

    logic                                     bind_valid;
    logic                                     bind_counting;
    logic                                     bind_active;
    logic                                     bind_ahead;
    logic [FRAME_TAG_BITS-1:0]                bind_frame;
    logic                                     bind_waiting;
    logic                                     head_valid;
    logic [9:0]                               head_row;
    logic [RING_ROWS-1:0]                     read_slots;
    logic [FRAME_TAG_BITS-1:0]                receive_frame;
    logic                                     receive_ended;
    logic                                     receive_lost;
    logic [9:0]                               receive_row;
    logic                                     frame_start;
    logic [RING_ROWS-1:0]                     slot_present;
    logic [RING_ROWS-1:0][FRAME_TAG_BITS-1:0] slot_frame;
    logic [RING_ROWS-1:0][9:0]                slot_row;
    logic [RING_ROWS-1:0][2:0]                slot_base;
    logic [RING_BANKS-1:0]                    ring_write_enable;
    logic [8:0]                               ring_write_address;
    logic [31:0]                              ring_write_data;
    logic [RING_BANKS-1:0]                    ring_read_enable;
    logic [RING_BANKS-1:0][8:0]               ring_read_address;
    logic [RING_BANKS-1:0][31:0]              ring_word;

    dwp_ring u_ring (
        .clk             (clk_core),
        .rst_n           (rst_core_sync_n),
        .rd_valid        (fifo_rd_valid),
        .rd_word         (fifo_rd_word),
        .rd_ready        (fifo_rd_ready),
        .rd_flush        (fifo_rd_flush),
        .cfg_load        (cfg_load),
        .cfg_busy        (cfg_busy),
        .cfg_reuse       (cfg_reuse),
        .cfg_enable      (cfg_enable),
        .cfg_width       (cfg_width),
        .cfg_height      (cfg_height),
        .cfg_first_row   (cfg_first_row),
        .bind_valid      (bind_valid),
        .bind_counting   (bind_counting),
        .bind_active     (bind_active),
        .bind_ahead      (bind_ahead),
        .bind_frame      (bind_frame),
        .bind_waiting    (bind_waiting),
        .head_valid      (head_valid),
        .head_row        (head_row),
        .read_slots      (read_slots),
        .receive_frame   (receive_frame),
        .receive_ended   (receive_ended),
        .receive_lost    (receive_lost),
        .receive_row     (receive_row),
        .frame_start     (frame_start),
        .slot_present    (slot_present),
        .slot_frame      (slot_frame),
        .slot_row        (slot_row),
        .slot_base       (slot_base),
        .write_enable    (ring_write_enable),
        .write_address   (ring_write_address),
        .write_data      (ring_write_data),
        .ev_dropped_rows (ev_dropped_rows),
        .st_enable       (st_enable)
    );

    for (genvar b = 0; b < RING_BANKS; b++) begin : g_ring_bank
        dwp_ring_bank u_ring_bank (
            .clk           (clk_core),
            .rst_n         (rst_core_sync_n),
            .scan_en       (scan_en),
            .write_enable  (ring_write_enable[b]),
            .write_address (ring_write_address),
            .write_data    (ring_write_data),
            .read_enable   (ring_read_enable[b]),
            .read_address  (ring_read_address[b]),
            .captured      (ring_word[b])
        );
    end

    // ========================================================================
    // Cell ingress, issue and slot CAM
    // ========================================================================

    cell_t [N_LANES-1:0]                      queue_cell;
    logic [N_LANES-1:0]                       queue_valid;
    logic [N_LANES:0]                         queue_take;

    dwp_cell_ingress #(
        .N_LANES (N_LANES)
    ) u_cell_ingress (
        .clk         (clk_core),
        .rst_n       (rst_core_sync_n),
        .scan_en     (scan_en),
        .cell_tdata  (cell_tdata),
        .cell_tvalid (cell_tvalid),
        .cell_tready (cell_tready),
        .cell_tlast  (cell_tlast),
        .cell_tuser  (cell_tuser),
        .queue_cell  (queue_cell),
        .queue_valid (queue_valid),
        .queue_take  (queue_take)
    );

    logic [N_LANES-1:0][10:0]                 lookup_tile;
    logic [N_LANES-1:0]                       lookup_sample;
    logic [N_LANES-1:0]                       lookup_open;
    logic [N_LANES-1:0]                       lookup_close;
    logic [N_LANES-1:0]                       needs_slot;
    logic [N_LANES-1:0]                       orphan;
    logic [2:0]                               free_available;
    logic [N_LANES-1:0]                       issue;
    logic                                     stall;
    logic [N_LANES-1:0]                       lane_valid;
    lane_control_t [N_LANES-1:0]              lane_control;
    logic [N_LANES-1:0][5:0]                  lane_slot;

    dwp_issue #(
        .N_LANES (N_LANES)
    ) u_issue (
        .clk            (clk_core),
        .rst_n          (rst_core_sync_n),
        .scan_en        (scan_en),
        .queue_cell     (queue_cell),
        .queue_valid    (queue_valid),
        .queue_take     (queue_take),
        .cfg_width      (cfg_width),
        .cfg_height     (cfg_height),
        .receive_frame  (receive_frame),
        .receive_ended  (receive_ended),
        .receive_lost   (receive_lost),
        .receive_row    (receive_row),
        .frame_start    (frame_start),
        .slot_present   (slot_present),
        .slot_frame     (slot_frame),
        .slot_row       (slot_row),
        .slot_base      (slot_base),
        .bind_valid     (bind_valid),
        .bind_counting  (bind_counting),
        .bind_active    (bind_active),
        .bind_ahead     (bind_ahead),
        .bind_frame     (bind_frame),
        .bind_waiting   (bind_waiting),
        .head_valid     (head_valid),
        .head_row       (head_row),
        .read_slots     (read_slots),
        .lookup_tile    (lookup_tile),
        .lookup_sample  (lookup_sample),
        .lookup_open    (lookup_open),
        .lookup_close   (lookup_close),
        .needs_slot     (needs_slot),
        .orphan         (orphan),
        .free_available (free_available),
        .issue          (issue),
        .stall          (stall),
        .read_enable    (ring_read_enable),
        .read_address   (ring_read_address),
        .lane_valid     (lane_valid),
        .lane_control   (lane_control),
        .ev_orphans     (ev_orphans),
        .ev_samples     (ev_samples),
        .ev_stall       (ev_stall),
        .ev_active      (ev_active),
        .ev_skipped     (ev_skipped),
        .st_bound       (st_bound)
    );

    logic                                     drain_valid;
    logic [5:0]                               drain_slot;
    logic [10:0]                              drain_tile;
    logic                                     drain_partial;
    logic                                     drain_take;
    logic                                     free_valid;
    logic [5:0]                               free_slot;

    dwp_slot_cam #(
        .N_LANES (N_LANES)
    ) u_slot_cam (
        .clk            (clk_core),
        .rst_n          (rst_core_sync_n),
        .scan_en        (scan_en),
        .lookup_tile    (lookup_tile),
        .lookup_sample  (lookup_sample),
        .lookup_open    (lookup_open),
        .lookup_close   (lookup_close),
        .needs_slot     (needs_slot),
        .orphan         (orphan),
        .free_available (free_available),
        .issue          (issue),
        .stall          (stall),
        .lane_slot      (lane_slot),
        .drain_valid    (drain_valid),
        .drain_slot     (drain_slot),
        .drain_tile     (drain_tile),
        .drain_partial  (drain_partial),
        .drain_take     (drain_take),
        .free_valid     (free_valid),
        .free_slot      (free_slot),
        .ev_overflow    (ev_overflow)
    );

    // ========================================================================
    // Resolve lanes
    // ========================================================================

    logic [N_LANES-1:0]                       result_valid;
    logic [N_LANES-1:0][7:0]                  result_value;
    logic [N_LANES-1:0][3:0]                  result_tile_x;
    logic [N_LANES-1:0][2:0]                  result_tile_y;
    logic [N_LANES-1:0][5:0]                  result_slot;

    for (genvar i = 0; i < N_LANES; i++) begin : g_lane
        dwp_lane u_lane (
            .clk           (clk_core),
            .rst_n         (rst_core_sync_n),
            .issue_valid   (lane_valid[i]),
            .issue_control (lane_control[i]),
            .slot          (lane_slot[i]),
            .bank_word     (ring_word),
            .result_valid  (result_valid[i]),
            .result_value  (result_value[i]),
            .result_tile_x (result_tile_x[i]),
            .result_tile_y (result_tile_y[i]),
            .result_slot   (result_slot[i])
        );
    end

    // ========================================================================
    // Staging and drain
    // ========================================================================

    logic [STAGING_BANKS-1:0]                 staging_read_select_n;
    logic [STAGING_BANKS-1:0][8:0]            staging_read_address;
    logic [STAGING_BANKS-1:0][31:0]           staging_read_data;

    dwp_staging #(
        .N_LANES (N_LANES)
    ) u_staging (
        .clk           (clk_core),
        .rst_n         (rst_core_sync_n),
        .scan_en       (scan_en),
        .result_valid  (result_valid),
        .result_value  (result_value),
        .result_tile_x (result_tile_x),
        .result_tile_y (result_tile_y),
        .result_slot   (result_slot),
        .read_select_n (staging_read_select_n),
        .read_address  (staging_read_address),
        .read_data     (staging_read_data)
    );

    dwp_drain u_drain (
        .clk           (clk_core),
        .rst_n         (rst_core_sync_n),
        .scan_en       (scan_en),
        .drain_valid   (drain_valid),
        .drain_slot    (drain_slot),
        .drain_tile    (drain_tile),
        .drain_partial (drain_partial),
        .drain_take    (drain_take),
        .free_valid    (free_valid),
        .free_slot     (free_slot),
        .read_select_n (staging_read_select_n),
        .read_address  (staging_read_address),
        .read_data     (staging_read_data),
        .tile_tdata    (tile_tdata),
        .tile_tvalid   (tile_tvalid),
        .tile_tready   (tile_tready),
        .tile_tlast    (tile_tlast),
        .tile_tuser    (tile_tuser)
    );

    // ========================================================================
    // Checks
    // ========================================================================

    // Every issued sample reaches the merge a fixed number of cycles later,
    // which the slot and row hazard delays rely on.
    localparam int LANE_DEPTH = STAGE_MERGE - STAGE_RING_ADDRESS;

    assert property (@(posedge clk_core) disable iff (!rst_core_sync_n)
                     result_valid == $past(lane_valid, LANE_DEPTH))
    else $error("navsari_dwp: lane results off the fixed pipeline depth");

    // ========================================================================
    // Scan
    // ========================================================================

    assign scan_out = '0;

endmodule
