// ============================================================================
// dwp_cell_ingress.sv
// Cell stream input, beat queue and address precompute
// ============================================================================

module dwp_cell_ingress
    import dwp_pkg::*;
#(
    parameter int N_LANES = 3
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,

    // reserved cell bits 63:50 are ignored
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [255:0]          cell_tdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic                  cell_tvalid,
    output logic                  cell_tready,
    input  logic                  cell_tlast,
    input  logic                  cell_tuser,

    output cell_t [N_LANES-1:0]   queue_cell,
    output logic [N_LANES-1:0]    queue_valid,
    input  logic [N_LANES:0]      queue_take
);

    localparam int BEAT_DEPTH  = 4;
    localparam int QUEUE_DEPTH = 8;

    // ------------------------------------------------------------------------
    // Records
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic                 last;
        logic                 user;
        logic [3:0][49:0]     cells;
    } beat_t;

    typedef struct packed {
        logic                 marker;
        logic                 first;
        logic                 last;
        logic                 open;
        logic                 close;
        logic [10:0]          tile;
        logic [2:0]           tile_y;
        logic [3:0]           tile_x;
        logic [3:0]           fraction_x;
        logic [3:0]           fraction_y;
        logic [10:0]          column;
        logic [9:0]           row;
    } split_t;

    typedef struct packed {
        logic                 marker;
        logic                 first;
        logic                 last;
        logic                 open;
        logic                 close;
        logic [10:0]          tile;
        logic [2:0]           tile_y;
        logic [3:0]           tile_x;
        logic [3:0]           fraction_x;
        logic [3:0]           fraction_y;
        logic [9:0]           row;
        logic [9:0]           next_row;
        logic [2:0]           ring_slot;
        logic [2:0]           next_ring_slot;
        logic [8:0]           left_word;
        logic [8:0]           right_word;
        logic [1:0]           left_byte;
        logic [1:0]           right_byte;
    } middle_t;

    // ------------------------------------------------------------------------
    // Row modulo six
    // ------------------------------------------------------------------------

    // Bit k weighs 1 or 2 modulo three, so the sum of weights gives the
    // residue without a divider.
    function automatic logic [2:0] modulo_six(input logic [9:0] value);
        logic [4:0] weight;
        logic [1:0] residue;
        logic [2:0] result;
        weight = 5'd0;
        for (int k = 0; k < 10; k++) begin
            if (value[k]) begin
                weight = weight + ((k % 2 == 0) ? 5'd1 : 5'd2);
            end
        end
        case (weight)
            5'd0, 5'd3, 5'd6, 5'd9, 5'd12, 5'd15: residue = 2'd0;
            5'd1, 5'd4, 5'd7, 5'd10, 5'd13:       residue = 2'd1;
            default:                              residue = 2'd2;
        endcase
        case ({value[0], residue})
            3'b0_00: result = 3'd0;
            3'b1_01: result = 3'd1;
            3'b0_10: result = 3'd2;
            3'b1_00: result = 3'd3;
            3'b0_01: result = 3'd4;
            default: result = 3'd5;
        endcase
        return result;
    endfunction

    // ------------------------------------------------------------------------
    // Boundary registers
    // ------------------------------------------------------------------------

    logic                 tvalid_q;
    logic                 tlast_q;
    logic                 tuser_q;
    logic [3:0][49:0]     tcells_q;
    logic                 ready_seen_q;
    logic                 tready_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tvalid_q     <= 1'b0;
            tlast_q      <= 1'b0;
            tuser_q      <= 1'b0;
            tcells_q     <= '0;
            ready_seen_q <= 1'b0;
        end else begin
            tvalid_q     <= cell_tvalid;
            tlast_q      <= cell_tlast;
            tuser_q      <= cell_tuser;
            for (int k = 0; k < 4; k++) begin
                tcells_q[k] <= cell_tdata[64*k +: 50];
            end
            ready_seen_q <= tready_q;
        end
    end

    assign cell_tready = tready_q;

    // ------------------------------------------------------------------------
    // Table synchronization
    // ------------------------------------------------------------------------

    logic                 accepted;
    logic                 synced_q;
    logic                 keep_beat;

    assign accepted  = tvalid_q && ready_seen_q;
    assign keep_beat = accepted && (synced_q || tuser_q);

    // beats before the first table start after reset are dropped
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            synced_q <= 1'b0;
        end else if (accepted && tuser_q) begin
            synced_q <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Beat queue
    // ------------------------------------------------------------------------

    // each entry is written by its own gated block
    /* verilator lint_off MULTIDRIVEN */
    beat_t                beat_q [BEAT_DEPTH];
    /* verilator lint_on MULTIDRIVEN */
    logic [1:0]           beat_head_q;
    logic [1:0]           beat_tail_q;
    logic [2:0]           beat_count_q;
    logic [2:0]           beat_count_next;
    logic                 beat_pop;
    logic                 advance;
    beat_t                head_beat;

    assign head_beat       = beat_q[beat_head_q];
    assign beat_pop        = advance && (beat_count_q != 3'd0);
    assign beat_count_next = beat_count_q + {2'd0, keep_beat} - {2'd0, beat_pop};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_head_q  <= 2'd0;
            beat_tail_q  <= 2'd0;
            beat_count_q <= 3'd0;
            tready_q     <= 1'b0;
        end else begin
            if (keep_beat) begin
                beat_tail_q <= beat_tail_q + 2'd1;
            end
            if (beat_pop) begin
                beat_head_q <= beat_head_q + 2'd1;
            end
            beat_count_q <= beat_count_next;
            // room for the beat in the boundary stage and one more
            tready_q     <= ({1'b0, beat_count_next} + {3'd0, tready_q} + 4'd1) <= 4'(BEAT_DEPTH);
        end
    end

    // beat entries
    logic [BEAT_DEPTH-1:0] beat_clock;

    for (genvar e = 0; e < BEAT_DEPTH; e++) begin : g_beat
        dwp_clock_gate u_gate (
            .clk     (clk),
            .enable  (keep_beat && (beat_tail_q == 2'(e))),
            .scan_en (scan_en),
            .gclk    (beat_clock[e])
        );

        always_ff @(posedge beat_clock[e] or negedge rst_n) begin
            if (!rst_n) begin
                beat_q[e] <= '0;
            end else begin
                beat_q[e].last  <= tlast_q;
                beat_q[e].user  <= tuser_q;
                beat_q[e].cells <= tcells_q;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Split and compress
    // ------------------------------------------------------------------------

    logic [3:0]           cell_present;
    logic [3:0][1:0]      position;
    logic [3:0]           first_mark;
    logic [3:0]           last_mark;
    split_t [3:0]         split;
    logic [3:0]           split_valid;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            cell_present[k] = head_beat.cells[k][49];
        end

        // position of each valid cell after compression
        for (int k = 0; k < 4; k++) begin
            position[k] = 2'd0;
            for (int j = 0; j < k; j++) begin
                position[k] = position[k] + {1'b0, cell_present[j]};
            end
        end

        // table flags on the first and last valid cell
        for (int k = 0; k < 4; k++) begin
            first_mark[k] = head_beat.user && cell_present[k];
            last_mark[k]  = head_beat.last && cell_present[k];
            for (int j = 0; j < k; j++) begin
                if (cell_present[j]) begin
                    first_mark[k] = 1'b0;
                end
            end
            for (int j = k + 1; j < 4; j++) begin
                if (cell_present[j]) begin
                    last_mark[k] = 1'b0;
                end
            end
        end

        split       = '0;
        split_valid = 4'd0;
        for (int k = 0; k < 4; k++) begin
            if (cell_present[k]) begin
                split_valid[position[k]]            = 1'b1;
                split[position[k]].marker           = 1'b0;
                split[position[k]].first            = first_mark[k];
                split[position[k]].last             = last_mark[k];
                split[position[k]].tile             = head_beat.cells[k][10:0];
                split[position[k]].tile_x           = head_beat.cells[k][14:11];
                split[position[k]].tile_y           = head_beat.cells[k][17:15];
                split[position[k]].fraction_x       = head_beat.cells[k][21:18];
                split[position[k]].column           = head_beat.cells[k][32:22];
                split[position[k]].row              = head_beat.cells[k][42:33];
                split[position[k]].fraction_y       = head_beat.cells[k][46:43];
                split[position[k]].open             = head_beat.cells[k][47];
                split[position[k]].close            = head_beat.cells[k][48];
            end
        end

        // a table edge on a beat without cells still reaches the issue stage
        if ((cell_present == 4'd0) && (head_beat.user || head_beat.last)) begin
            split_valid[0]  = 1'b1;
            split[0].marker = 1'b1;
            split[0].first  = head_beat.user;
            split[0].last   = head_beat.last;
        end
    end

    // ------------------------------------------------------------------------
    // Stage A: compressed cells
    // ------------------------------------------------------------------------

    split_t [3:0]         stage_a_q;
    logic [3:0]           stage_a_valid_q;
    logic                 stage_clock;

    // stages A and B load together
    dwp_clock_gate u_stage_gate (
        .clk     (clk),
        .enable  (advance),
        .scan_en (scan_en),
        .gclk    (stage_clock)
    );

    always_ff @(posedge stage_clock or negedge rst_n) begin
        if (!rst_n) begin
            stage_a_q       <= '0;
            stage_a_valid_q <= 4'd0;
        end else begin
            stage_a_q       <= split;
            stage_a_valid_q <= beat_pop ? split_valid : 4'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Stage B: next column and row
    // ------------------------------------------------------------------------

    middle_t [3:0]        middle;
    middle_t [3:0]        stage_b_q;
    logic [3:0]           stage_b_valid_q;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            logic [10:0] right_column;
            logic [2:0]  slot;

            right_column = stage_a_q[k].column + 11'd1;
            slot         = modulo_six(stage_a_q[k].row);

            middle[k].marker         = stage_a_q[k].marker;
            middle[k].first          = stage_a_q[k].first;
            middle[k].last           = stage_a_q[k].last;
            middle[k].open           = stage_a_q[k].open;
            middle[k].close          = stage_a_q[k].close;
            middle[k].tile           = stage_a_q[k].tile;
            middle[k].tile_y         = stage_a_q[k].tile_y;
            middle[k].tile_x         = stage_a_q[k].tile_x;
            middle[k].fraction_x     = stage_a_q[k].fraction_x;
            middle[k].fraction_y     = stage_a_q[k].fraction_y;
            middle[k].row            = stage_a_q[k].row;
            middle[k].next_row       = stage_a_q[k].row + 10'd1;
            middle[k].ring_slot      = slot;
            middle[k].left_word      = stage_a_q[k].column[10:2];
            middle[k].right_word     = right_column[10:2];
            middle[k].left_byte      = stage_a_q[k].column[1:0];
            middle[k].right_byte     = right_column[1:0];
            if (slot == 3'd5) begin
                middle[k].next_ring_slot = 3'd0;
            end else begin
                middle[k].next_ring_slot = slot + 3'd1;
            end
        end
    end

    always_ff @(posedge stage_clock or negedge rst_n) begin
        if (!rst_n) begin
            stage_b_q       <= '0;
            stage_b_valid_q <= 4'd0;
        end else begin
            stage_b_q       <= middle;
            stage_b_valid_q <= stage_a_valid_q;
        end
    end

    // ------------------------------------------------------------------------
    // Ring bank addresses
    // ------------------------------------------------------------------------

    cell_t [3:0]          finished;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            logic [1:0]  row_used;
            logic [1:0]  word_used;
            logic [1:0][1:0] half;
            logic [1:0][7:0] half_word;

            for (int p = 0; p < 2; p++) begin
                row_used[p] = 1'b1;
                if (stage_b_q[k].row[0] == p[0]) begin
                    half[p] = stage_b_q[k].ring_slot[2:1];
                end else if (stage_b_q[k].next_row[0] == p[0]) begin
                    half[p] = stage_b_q[k].next_ring_slot[2:1];
                end else begin
                    half[p]     = 2'd0;
                    row_used[p] = 1'b0;
                end
            end

            for (int q = 0; q < 2; q++) begin
                word_used[q] = 1'b1;
                if (stage_b_q[k].left_word[0] == q[0]) begin
                    half_word[q] = stage_b_q[k].left_word[8:1];
                end else if (stage_b_q[k].right_word[0] == q[0]) begin
                    half_word[q] = stage_b_q[k].right_word[8:1];
                end else begin
                    half_word[q] = 8'd0;
                    word_used[q] = 1'b0;
                end
            end

            finished[k].marker            = stage_b_q[k].marker;
            finished[k].first             = stage_b_q[k].first;
            finished[k].last              = stage_b_q[k].last;
            finished[k].open              = stage_b_q[k].open;
            finished[k].close             = stage_b_q[k].close;
            finished[k].tile              = stage_b_q[k].tile;
            finished[k].tile_y            = stage_b_q[k].tile_y;
            finished[k].tile_x            = stage_b_q[k].tile_x;
            finished[k].fraction_x        = stage_b_q[k].fraction_x;
            finished[k].fraction_y        = stage_b_q[k].fraction_y;
            finished[k].row               = stage_b_q[k].row;
            finished[k].next_row          = stage_b_q[k].next_row;
            finished[k].left_word         = stage_b_q[k].left_word;
            finished[k].right_word_parity = stage_b_q[k].right_word[0];
            finished[k].left_byte         = stage_b_q[k].left_byte;
            finished[k].right_byte        = stage_b_q[k].right_byte;

            // bank {row parity, word parity} of slot src_y mod 6, placed at
            // issue by the bound frame's slot base
            for (int p = 0; p < 2; p++) begin
                for (int q = 0; q < 2; q++) begin
                    finished[k].bank_use[2*p+q] = row_used[p] && word_used[q] && !stage_b_q[k].marker;
                end
            end
            finished[k].ring_half = half;
            finished[k].half_word = half_word;
        end
    end

    // ------------------------------------------------------------------------
    // Cell queue
    // ------------------------------------------------------------------------

    // each entry is written by its own gated block
    /* verilator lint_off MULTIDRIVEN */
    cell_t                queue_q [QUEUE_DEPTH];
    /* verilator lint_on MULTIDRIVEN */
    logic [2:0]           queue_head_q;
    logic [3:0]           queue_count_q;
    logic [2:0]           push_count;
    logic [2:0]           queue_tail;
    logic [2:0]           queue_head_next;
    logic [3:0]           queue_count_next;

    // the precompute stages move only while the queue has room for a beat
    assign advance    = (queue_count_q <= 4'(QUEUE_DEPTH - 4));
    assign queue_tail = queue_head_q + queue_count_q[2:0];

    // The queue is kept as rows of at least N_LANES columns, so the pushed
    // cells and the window's reads each meet a column once: the column
    // chooses its cell or row first, and the entry or lane then its column.
    localparam int COLUMNS     = (N_LANES <= 4) ? 4 : 8;
    localparam int COLUMN_BITS = $clog2(COLUMNS);
    localparam int ROWS        = QUEUE_DEPTH / COLUMNS;

    cell_t [COLUMNS-1:0]  column_data;
    logic [COLUMNS-1:0]   column_write;
    int                   column_row [COLUMNS];
    cell_t [COLUMNS-1:0]  column_pick;

    // indices sized to the arrays they read
    always_comb begin
        for (int c = 0; c < COLUMNS; c++) begin
            logic [COLUMN_BITS-1:0] k;
            k = COLUMN_BITS'(c) - queue_tail[COLUMN_BITS-1:0];
            column_data[c]  = finished[k[1:0]];
            column_write[c] = advance && (int'(k) < 4) && stage_b_valid_q[k[1:0]];
            column_row[c]   = ((int'(queue_tail) + int'(k)) / COLUMNS) % ROWS;
        end
    end

    always_comb begin
        push_count = 3'd0;
        if (advance) begin
            for (int k = 0; k < 4; k++) begin
                push_count = push_count + {2'd0, stage_b_valid_q[k]};
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_head_q  <= 3'd0;
            queue_count_q <= 4'd0;
        end else begin
            queue_head_q  <= queue_head_next;
            queue_count_q <= queue_count_next;
        end
    end

    // queue entries
    logic [QUEUE_DEPTH-1:0] entry_clock;

    for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
        dwp_clock_gate u_gate (
            .clk     (clk),
            .enable  (column_write[e % COLUMNS] && (column_row[e % COLUMNS] == e / COLUMNS)),
            .scan_en (scan_en),
            .gclk    (entry_clock[e])
        );

        always_ff @(posedge entry_clock[e] or negedge rst_n) begin
            if (!rst_n) begin
                queue_q[e] <= '0;
            end else begin
                queue_q[e] <= column_data[e % COLUMNS];
            end
        end
    end

    // The one-hot take arrives late in the cycle, so the pointer for every
    // take is formed first and the take only selects among them.
    always_comb begin
        queue_head_next  = '0;
        queue_count_next = '0;
        for (int t = 0; t <= N_LANES; t++) begin
            if (queue_take[t]) begin
                queue_head_next  = queue_head_next | (queue_head_q + 3'(t));
                queue_count_next = queue_count_next | (queue_count_q + {1'b0, push_count} - 4'(t));
            end
        end
    end

    always_comb begin
        for (int c = 0; c < COLUMNS; c++) begin
            int         row;
            logic [2:0] entry;
            row            = ((int'(queue_head_q) / COLUMNS) + ((c < int'(queue_head_q) % COLUMNS) ? 1 : 0)) % ROWS;
            entry          = 3'(row * COLUMNS + c);
            column_pick[c] = queue_q[entry];
        end
        for (int i = 0; i < N_LANES; i++) begin
            logic [COLUMN_BITS-1:0] column;
            column         = COLUMN_BITS'(int'(queue_head_q) + i);
            queue_cell[i]  = column_pick[column];
            queue_valid[i] = (queue_count_q > 4'(i));
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    assert property (@(posedge clk) disable iff (!rst_n) beat_count_next <= 3'(BEAT_DEPTH))
    else $error("dwp_cell_ingress: beat queue overflow");

    assert property (@(posedge clk) disable iff (!rst_n) (queue_take != '0) && ((queue_take & (queue_take - 1'b1)) == '0))
    else $error("dwp_cell_ingress: take is not one-hot");

    assert property (@(posedge clk) disable iff (!rst_n) queue_count_next <= 4'(QUEUE_DEPTH))
    else $error("dwp_cell_ingress: cell queue out of range");

endmodule
