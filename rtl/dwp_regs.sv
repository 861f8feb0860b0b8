// ============================================================================
// dwp_regs.sv
// Register port, configuration and event counters
// ============================================================================

module dwp_regs (
    input  logic        clk_reg,
    input  logic        rst_reg_n,
    input  logic        reg_req,
    input  logic        reg_we,
    // address bits 1:0 and data bits above the widest register are unused
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0] reg_addr,
    input  logic [31:0] reg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        scan_en,
    input  logic        cfg_load,
    output logic        cfg_busy,
    output logic        cfg_reuse,
    output logic        cfg_enable,
    output logic [10:0] cfg_width,
    output logic [9:0]  cfg_height,
    output logic [9:0]  cfg_first_row,
    input  logic [9:0]  ev_dropped_rows,
    input  logic        ev_overflow,
    input  logic [2:0]  ev_orphans,
    input  logic        ev_stall,
    input  logic        ev_skipped,
    input  logic [2:0]  ev_samples,
    input  logic        ev_active,
    input  logic        st_bound,
    input  logic        st_enable
);

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    localparam logic [31:0] ID_VALUE = 32'h4457_5003;

    localparam logic [9:0] WORD_ID             = 10'h000;
    localparam logic [9:0] WORD_CONTROL        = 10'h001;
    localparam logic [9:0] WORD_SRC_WIDTH      = 10'h002;
    localparam logic [9:0] WORD_SRC_HEIGHT     = 10'h003;
    localparam logic [9:0] WORD_FIRST_ROW      = 10'h004;
    localparam logic [9:0] WORD_STATUS         = 10'h005;
    localparam logic [9:0] WORD_DROPPED_ROWS   = 10'h008;
    localparam logic [9:0] WORD_OVERFLOW_TILES = 10'h009;
    localparam logic [9:0] WORD_ORPHAN_CELLS   = 10'h00A;
    localparam logic [9:0] WORD_STALL_CYCLES   = 10'h00B;
    localparam logic [9:0] WORD_SKIPPED_FRAMES = 10'h00C;
    localparam logic [9:0] WORD_ISSUED_SAMPLES = 10'h00D;
    localparam logic [9:0] WORD_ACTIVE_CYCLES  = 10'h00E;

    localparam logic [10:0] RESET_WIDTH     = 11'd1280;
    localparam logic [9:0]  RESET_HEIGHT    = 10'd960;
    localparam logic [9:0]  RESET_FIRST_ROW = 10'd0;

    typedef enum logic [1:0] {
        SNAPSHOT_IDLE,
        SNAPSHOT_HIGH,
        SNAPSHOT_LOW
    } snapshot_state_t;

    typedef enum logic [1:0] {
        LOAD_IDLE,
        LOAD_START,
        LOAD_ANSWER
    } load_state_t;

    // register side
    logic            req_q;
    logic            we_q;
    logic [9:0]      word_q;
    logic [10:0]     wdata_q;
    logic            served_q;
    logic            ack_q;
    logic [31:0]     rdata_q;
    logic            enable_q;
    logic [10:0]     width_q;
    logic [9:0]      height_q;
    logic [9:0]      first_row_q;
    logic            geometry_rejected_q;
    logic            width_in_range;
    logic            height_in_range;
    logic            copy_enable_q;
    logic [10:0]     copy_width_q;
    logic [9:0]      copy_height_q;
    logic [9:0]      copy_first_row_q;
    logic            cfg_ack_q;
    logic            snapshot_wanted_q;
    logic            snapshot_req_q;
    snapshot_state_t snapshot_state_q;
    logic            reg_running_q;
    logic            reg_settled_q;
    logic            core_alive_at_reg;
    logic            snapshot_ack_at_reg;
    logic            cfg_req_at_reg;
    logic            cfg_answer;
    logic            accept;
    logic            snapshot_word;
    logic            snapshot_done;
    logic            snapshot_abort;
    logic [31:0]     direct_rdata;
    logic [31:0]     snapshot_rdata;
    logic            config_clock;
    logic            copy_clock;

    // core side
    logic            core_running_q;
    logic            cfg_req_q;
    load_state_t     load_state_q;
    logic            cfg_busy_q;
    logic            cfg_enable_q;
    logic [10:0]     cfg_width_q;
    logic [9:0]      cfg_height_q;
    logic [9:0]      cfg_first_row_q;
    logic            core_settled_q;
    logic            cfg_ack_at_core;
    logic            snapshot_req_at_core;
    logic            reg_alive_at_core;
    logic            load_start;
    logic            load_done;
    logic            load_skip;
    logic [9:0]      ev_dropped_rows_q;
    logic            ev_overflow_q;
    logic [2:0]      ev_orphans_q;
    logic            ev_stall_q;
    logic            ev_skipped_q;
    logic [2:0]      ev_samples_q;
    logic            ev_active_q;
    logic [31:0]     dropped_rows_q;
    logic [31:0]     overflow_tiles_q;
    logic [31:0]     orphan_cells_q;
    logic [31:0]     stall_cycles_q;
    logic [31:0]     skipped_frames_q;
    logic [31:0]     issued_samples_q;
    logic [31:0]     active_cycles_q;
    logic            snapshot_armed_q;
    logic            snapshot_ack_q;
    logic            snapshot_fresh_q;
    logic            snapshot_capture;
    logic [31:0]     held_dropped_rows_q;
    logic [31:0]     held_overflow_tiles_q;
    logic [31:0]     held_orphan_cells_q;
    logic [31:0]     held_stall_cycles_q;
    logic [31:0]     held_skipped_frames_q;
    logic [31:0]     held_issued_samples_q;
    logic [31:0]     held_active_cycles_q;
    logic            held_bound_q;
    logic            held_enable_q;
    logic            load_clock;
    logic            held_clock;

    // ========================================================================
    // Register side (clk_reg)
    // ========================================================================

    // ------------------------------------------------------------------------
    // Crossings into clk_reg
    // ------------------------------------------------------------------------

    dwp_sync #(
        .WIDTH (1)
    ) u_core_alive_sync (
        .clk   (clk_reg),
        .rst_n (rst_reg_n),
        .d     (core_running_q),
        .q     (core_alive_at_reg)
    );

    dwp_sync #(
        .WIDTH (1)
    ) u_snapshot_ack_sync (
        .clk   (clk_reg),
        .rst_n (rst_reg_n),
        .d     (snapshot_ack_q),
        .q     (snapshot_ack_at_reg)
    );

    dwp_sync #(
        .WIDTH (1)
    ) u_cfg_req_sync (
        .clk   (clk_reg),
        .rst_n (rst_reg_n),
        .d     (cfg_req_q),
        .q     (cfg_req_at_reg)
    );

    // ------------------------------------------------------------------------
    // Register reset state
    // ------------------------------------------------------------------------

    // The synchronizers above start from zero after a register reset, so no
    // decision is taken on them until reg_settled_q shows they have refilled.
    always_ff @(posedge clk_reg or negedge rst_reg_n) begin
        if (!rst_reg_n) begin
            reg_running_q <= 1'b0;
            reg_settled_q <= 1'b0;
        end else begin
            reg_running_q <= 1'b1;
            reg_settled_q <= reg_running_q;
        end
    end

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk_reg or negedge rst_reg_n) begin
        if (!rst_reg_n) begin
            req_q   <= 1'b0;
            we_q    <= 1'b0;
            word_q  <= 10'd0;
            wdata_q <= 11'd0;
        end else begin
            req_q   <= reg_req;
            we_q    <= reg_we;
            word_q  <= reg_addr[11:2];
            wdata_q <= reg_wdata[10:0];
        end
    end

    // one access per request, held until the request falls
    assign accept = req_q && !served_q;

    always_ff @(posedge clk_reg or negedge rst_reg_n) begin
        if (!rst_reg_n) begin
            served_q <= 1'b0;
        end else begin
            served_q <= req_q;
        end
    end

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------

    dwp_clock_gate u_config_gate (
        .clk     (clk_reg),
        .enable  (accept && we_q),
        .scan_en (scan_en),
        .gclk    (config_clock)
    );

    // geometry range checks
    assign width_in_range  = (wdata_q[1:0] == 2'd0) && (wdata_q[10:0] >= 11'd8) && (wdata_q[10:0] <= 11'd1280);
    assign height_in_range = (wdata_q[9:0] >= 10'd2) && (wdata_q[9:0] <= 10'd960);

    always_ff @(posedge config_clock or negedge rst_reg_n) begin
        if (!rst_reg_n) begin
            enable_q            <= 1'b0;
            width_q             <= RESET_WIDTH;
            height_q            <= RESET_HEIGHT;
            first_row_q         <= RESET_FIRST_ROW;
            geometry_rejected_q <= 1'b0;
        end else begin
            case (word_q)
                WORD_CONTROL: begin
                    enable_q <= wdata_q[0];
                end
                WORD_SRC_WIDTH: begin
                    if (width_in_range) begin
                        width_q <= wdata_q[10:0];
                    end
                    geometry_rejected_q <= !width_in_range;
                end
                WORD_SRC_HEIGHT: begin
                    if (height_in_range) begin
                        height_q <= wdata_q[9:0];
                    end
                    geometry_rejected_q <= !height_in_range;
                end
                WORD_FIRST_ROW: begin
                    first_row_q <= wdata_q[9:0];
                end
                default: begin
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Read data and acknowledge
    // ------------------------------------------------------------------------

    assign snapshot_word = (word_q == WORD_STATUS)
                        || ((word_q >= WORD_DROPPED_ROWS) && (word_q <= WORD_ACTIVE_CYCLES));

    always_comb begin
        case (word_q)
            WORD_ID: begin
                direct_rdata = ID_VALUE;
            end
            WORD_CONTROL: begin
                direct_rdata = {31'd0, enable_q};
            end
            WORD_SRC_WIDTH: begin
                direct_rdata = {21'd0, width_q};
            end
            WORD_SRC_HEIGHT: begin
                direct_rdata = {22'd0, height_q};
            end
            WORD_FIRST_ROW: begin
                direct_rdata = {22'd0, first_row_q};
            end
            default: begin
                direct_rdata = 32'd0;
            end
        endcase
    end

    // Held core values, stable while the acknowledge is high. A snapshot
    // answered across a core reset carries no fresh values and reads as the
    // core in reset.
    always_comb begin
        snapshot_rdata = 32'd0;
        if (!snapshot_fresh_q) begin
            if (word_q == WORD_STATUS) begin
                snapshot_rdata = 32'd1;
            end
        end else begin
            case (word_q)
                WORD_STATUS: begin
                    snapshot_rdata = {29'd0, held_enable_q, held_bound_q, 1'b0};
                end
                WORD_DROPPED_ROWS: begin
                    snapshot_rdata = held_dropped_rows_q;
                end
                WORD_OVERFLOW_TILES: begin
                    snapshot_rdata = held_overflow_tiles_q;
                end
                WORD_ORPHAN_CELLS: begin
                    snapshot_rdata = held_orphan_cells_q;
                end
                WORD_STALL_CYCLES: begin
                    snapshot_rdata = held_stall_cycles_q;
                end
                WORD_SKIPPED_FRAMES: begin
                    snapshot_rdata = held_skipped_frames_q;
                end
                WORD_ISSUED_SAMPLES: begin
                    snapshot_rdata = held_issued_samples_q;
                end
                WORD_ACTIVE_CYCLES: begin
                    snapshot_rdata = held_active_cycles_q;
                end
                default: begin
                    snapshot_rdata = 32'd0;
                end
            endcase
        end
        // STATUS[3] lives in clk_reg and is not captured with the snapshot.
        // Fresh and stale answers both take it straight from the flag.
        if (word_q == WORD_STATUS) begin
            snapshot_rdata[3] = geometry_rejected_q;
        end
    end

    assign snapshot_done  = (snapshot_state_q == SNAPSHOT_HIGH) && snapshot_ack_at_reg;
    assign snapshot_abort = snapshot_wanted_q && reg_settled_q && !core_alive_at_reg && !snapshot_done;

    always_ff @(posedge clk_reg or negedge rst_reg_n) begin
        if (!rst_reg_n) begin
            ack_q   <= 1'b0;
            rdata_q <= 32'd0;
        end else begin
            ack_q   <= 1'b0;
            rdata_q <= 32'd0;
            if (accept && (we_q || !snapshot_word)) begin
                ack_q <= 1'b1;
                if (!we_q) begin
                    rdata_q <= direct_rdata;
                end
            end else if (snapshot_done) begin
                ack_q   <= 1'b1;
                rdata_q <= snapshot_rdata;
            end else if (snapshot_abort) begin
                ack_q <= 1'b1;
                if (word_q == WORD_STATUS) begin
                    rdata_q    <= 32'd1;
                    rdata_q[3] <= geometry_rejected_q;
                end
            end
        end
    end

    assign reg_ack   = ack_q;
    assign reg_rdata = rdata_q;

    // ------------------------------------------------------------------------
    // Snapshot request
    // ------------------------------------------------------------------------

    // Four-phase request. A read waits for the answer of an earlier request
    // to fall before it raises its own.
    always_ff @(posedge clk_reg or negedge rst_reg_n) begin
        if (!rst_reg_n) begin
            snapshot_wanted_q <= 1'b0;
            snapshot_req_q    <= 1'b0;
            snapshot_state_q  <= SNAPSHOT_IDLE;
        end else begin
            if (accept && !we_q && snapshot_word) begin
                snapshot_wanted_q <= 1'b1;
            end else if (snapshot_done || snapshot_abort) begin
                snapshot_wanted_q <= 1'b0;
            end
            case (snapshot_state_q)
                SNAPSHOT_IDLE: begin
                    if (snapshot_wanted_q && reg_settled_q && core_alive_at_reg && !snapshot_ack_at_reg) begin
                        snapshot_req_q   <= 1'b1;
                        snapshot_state_q <= SNAPSHOT_HIGH;
                    end
                end
                SNAPSHOT_HIGH: begin
                    if (snapshot_done || snapshot_abort) begin
                        snapshot_req_q   <= 1'b0;
                        snapshot_state_q <= SNAPSHOT_LOW;
                    end
                end
                default: begin
                    if (!snapshot_ack_at_reg) begin
                        snapshot_state_q <= SNAPSHOT_IDLE;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Configuration copy
    // ------------------------------------------------------------------------

    // Four-phase request and answer. A reset only lowers a level, so it never
    // completes a request, and a request still high after a register reset
    // is answered with the defaults.
    assign cfg_answer = reg_settled_q && cfg_req_at_reg && !cfg_ack_q;

    always_ff @(posedge clk_reg or negedge rst_reg_n) begin
        if (!rst_reg_n) begin
            cfg_ack_q <= 1'b0;
        end else if (cfg_answer) begin
            cfg_ack_q <= 1'b1;
        end else if (reg_settled_q && !cfg_req_at_reg) begin
            cfg_ack_q <= 1'b0;
        end
    end

    // The copy has no reset because the core may be loading it when a
    // register reset arrives.
    dwp_clock_gate u_copy_gate (
        .clk     (clk_reg),
        .enable  (cfg_answer),
        .scan_en (scan_en),
        .gclk    (copy_clock)
    );

    always_ff @(posedge copy_clock) begin
        copy_enable_q    <= enable_q;
        copy_width_q     <= width_q;
        copy_height_q    <= height_q;
        copy_first_row_q <= first_row_q;
    end

    // ========================================================================
    // Core side (clk_core)
    // ========================================================================

    // ------------------------------------------------------------------------
    // Crossings into clk_core
    // ------------------------------------------------------------------------

    dwp_sync #(
        .WIDTH (1)
    ) u_cfg_ack_sync (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (cfg_ack_q),
        .q     (cfg_ack_at_core)
    );

    dwp_sync #(
        .WIDTH (1)
    ) u_snapshot_req_sync (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (snapshot_req_q),
        .q     (snapshot_req_at_core)
    );

    dwp_sync #(
        .WIDTH (1)
    ) u_reg_alive_sync (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (reg_running_q),
        .q     (reg_alive_at_core)
    );

    // ------------------------------------------------------------------------
    // Core reset state
    // ------------------------------------------------------------------------

    // The synchronizers above start from zero after a core reset, so no
    // decision is taken on them until core_settled_q shows they have refilled.
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            core_running_q <= 1'b0;
            core_settled_q <= 1'b0;
        end else begin
            core_running_q <= 1'b1;
            core_settled_q <= core_running_q;
        end
    end

    // ------------------------------------------------------------------------
    // Configuration load
    // ------------------------------------------------------------------------

    // A new request waits for the answer to the previous one to fall. While
    // the register side is in reset the copy is skipped and the core keeps the
    // configuration it last loaded, so a register reset never holds up the
    // pixel FIFO. An answer already seen still wins over the skip.
    assign load_start = core_settled_q && !cfg_ack_at_core;
    assign load_done  = core_settled_q && cfg_ack_at_core && (load_state_q == LOAD_ANSWER);
    assign load_skip  = core_settled_q && !reg_alive_at_core && (load_state_q != LOAD_IDLE);

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            cfg_req_q    <= 1'b0;
            load_state_q <= LOAD_IDLE;
            cfg_busy_q   <= 1'b0;
        end else begin
            case (load_state_q)
                LOAD_IDLE: begin
                    if (cfg_load) begin
                        cfg_busy_q   <= 1'b1;
                        load_state_q <= LOAD_START;
                    end
                end
                LOAD_START: begin
                    if (load_skip) begin
                        cfg_busy_q   <= 1'b0;
                        load_state_q <= LOAD_IDLE;
                    end else if (load_start) begin
                        cfg_req_q    <= 1'b1;
                        load_state_q <= LOAD_ANSWER;
                    end
                end
                default: begin
                    if (load_done || load_skip) begin
                        cfg_req_q    <= 1'b0;
                        cfg_busy_q   <= 1'b0;
                        load_state_q <= LOAD_IDLE;
                    end
                end
            endcase
        end
    end

    // A frame start soon after a load takes the same copy, because frames
    // shorter than a copy would otherwise fill the pixel FIFO. A register
    // reset since the load ends the window. While the register side is seen
    // in reset, the frame start keeps the last copy in the same way.
    localparam int REUSE_CYCLES = 64;

    logic [6:0]      reuse_count_q;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            reuse_count_q <= 7'd0;
        end else if (!reg_alive_at_core) begin
            reuse_count_q <= 7'd0;
        end else if (load_done) begin
            reuse_count_q <= 7'(REUSE_CYCLES);
        end else if (reuse_count_q != 7'd0) begin
            reuse_count_q <= reuse_count_q - 7'd1;
        end
    end

    assign cfg_reuse = core_settled_q && ((reuse_count_q != 7'd0) || !reg_alive_at_core);

    // copy loaded under the synchronized answer
    dwp_clock_gate u_load_gate (
        .clk     (clk_core),
        .enable  (load_done),
        .scan_en (scan_en),
        .gclk    (load_clock)
    );

    always_ff @(posedge load_clock or negedge rst_core_n) begin
        if (!rst_core_n) begin
            cfg_enable_q    <= 1'b0;
            cfg_width_q     <= RESET_WIDTH;
            cfg_height_q    <= RESET_HEIGHT;
            cfg_first_row_q <= RESET_FIRST_ROW;
        end else begin
            cfg_enable_q    <= copy_enable_q;
            cfg_width_q     <= copy_width_q;
            cfg_height_q    <= copy_height_q;
            cfg_first_row_q <= copy_first_row_q;
        end
    end

    assign cfg_busy      = cfg_busy_q;
    assign cfg_enable    = cfg_enable_q;
    assign cfg_width     = cfg_width_q;
    assign cfg_height    = cfg_height_q;
    assign cfg_first_row = cfg_first_row_q;

    // ------------------------------------------------------------------------
    // Event counters
    // ------------------------------------------------------------------------

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            ev_dropped_rows_q <= 10'd0;
            ev_overflow_q     <= 1'b0;
            ev_orphans_q      <= 3'd0;
            ev_stall_q        <= 1'b0;
            ev_skipped_q      <= 1'b0;
            ev_samples_q      <= 3'd0;
            ev_active_q       <= 1'b0;
        end else begin
            ev_dropped_rows_q <= ev_dropped_rows;
            ev_overflow_q     <= ev_overflow;
            ev_orphans_q      <= ev_orphans;
            ev_stall_q        <= ev_stall;
            ev_skipped_q      <= ev_skipped;
            ev_samples_q      <= ev_samples;
            ev_active_q       <= ev_active;
        end
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            dropped_rows_q   <= 32'd0;
            overflow_tiles_q <= 32'd0;
            orphan_cells_q   <= 32'd0;
            stall_cycles_q   <= 32'd0;
            skipped_frames_q <= 32'd0;
            issued_samples_q <= 32'd0;
            active_cycles_q  <= 32'd0;
        end else begin
            dropped_rows_q   <= dropped_rows_q + {22'd0, ev_dropped_rows_q};
            overflow_tiles_q <= overflow_tiles_q + {31'd0, ev_overflow_q};
            orphan_cells_q   <= orphan_cells_q + {29'd0, ev_orphans_q};
            stall_cycles_q   <= stall_cycles_q + {31'd0, ev_stall_q};
            skipped_frames_q <= skipped_frames_q + {31'd0, ev_skipped_q};
            issued_samples_q <= issued_samples_q + {29'd0, ev_samples_q};
            active_cycles_q  <= active_cycles_q + {31'd0, ev_active_q};
        end
    end

    // ------------------------------------------------------------------------
    // Snapshot capture
    // ------------------------------------------------------------------------

    // A request is captured only if it rose after the core left reset. One
    // still high from before the reset may be in the middle of being read,
    // so it is answered without touching the held values and is marked stale.
    assign snapshot_capture = core_settled_q && snapshot_req_at_core && !snapshot_ack_q && snapshot_armed_q;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            snapshot_armed_q <= 1'b0;
            snapshot_ack_q   <= 1'b0;
        end else if (core_settled_q) begin
            if (!snapshot_req_at_core) begin
                snapshot_armed_q <= 1'b1;
            end
            if (snapshot_req_at_core && !snapshot_ack_q) begin
                snapshot_ack_q <= 1'b1;
            end else if (!snapshot_req_at_core && snapshot_ack_q) begin
                snapshot_ack_q <= 1'b0;
            end
        end
    end

    // No reset, like the held values: the register side may be reading it
    // when the core enters reset, and only an acknowledge reads it.
    always_ff @(posedge clk_core) begin
        if (core_settled_q && snapshot_req_at_core && !snapshot_ack_q) begin
            snapshot_fresh_q <= snapshot_armed_q;
        end
    end

    // The held values have no reset, so that a core reset never changes them
    // while the register side reads them.
    dwp_clock_gate u_held_gate (
        .clk     (clk_core),
        .enable  (snapshot_capture),
        .scan_en (scan_en),
        .gclk    (held_clock)
    );

    always_ff @(posedge held_clock) begin
        held_dropped_rows_q   <= dropped_rows_q;
        held_overflow_tiles_q <= overflow_tiles_q;
        held_orphan_cells_q   <= orphan_cells_q;
        held_stall_cycles_q   <= stall_cycles_q;
        held_skipped_frames_q <= skipped_frames_q;
        held_issued_samples_q <= issued_samples_q;
        held_active_cycles_q  <= active_cycles_q;
        held_bound_q          <= st_bound;
        held_enable_q         <= st_enable;
    end

endmodule
