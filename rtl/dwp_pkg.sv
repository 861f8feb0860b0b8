// ============================================================================
// dwp_pkg.sv
// Core pipeline stages, sizes and cell record
// ============================================================================

package dwp_pkg;

    // ------------------------------------------------------------------------
    // Pipeline stages
    // ------------------------------------------------------------------------

    // issue 0, crossbar 3, horizontal 4, vertical 5
    localparam int STAGE_RING_ADDRESS = 1;
    localparam int STAGE_RING_READ    = 2;
    localparam int STAGE_MERGE        = 6;
    localparam int STAGE_WRITE        = 7;

    // cycle in which the staging macro writes, and the ring read cycle
    localparam int LATENCY   = STAGE_WRITE + 1;
    localparam int RING_READ = STAGE_RING_READ;

    // ------------------------------------------------------------------------
    // Sizes
    // ------------------------------------------------------------------------

    localparam int SLOTS          = 64;
    localparam int RING_ROWS      = 6;
    localparam int RING_BANKS     = 4;
    localparam int STAGING_BANKS  = 4;
    localparam int FRAME_TAG_BITS = 8;
    localparam int STAMP_BITS     = 12;

    // ------------------------------------------------------------------------
    // FIFO word kinds
    // ------------------------------------------------------------------------

    localparam logic [1:0] KIND_PIXELS      = 2'd0;
    localparam logic [1:0] KIND_ROW_END     = 2'd1;
    localparam logic [1:0] KIND_FRAME_START = 2'd2;
    localparam logic [1:0] KIND_FRAME_END   = 2'd3;

    // ------------------------------------------------------------------------
    // Cell after address precompute
    // ------------------------------------------------------------------------

    // A marker carries only the table flags of a beat without valid cells.
    // The right column and next row are not yet clamped, because the
    // geometry of the bound frame is known only at issue.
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
        logic [3:0]           bank_use;
        logic [1:0][1:0]      ring_half;
        logic [1:0][7:0]      half_word;
        logic [8:0]           left_word;
        logic                 right_word_parity;
        logic [1:0]           left_byte;
        logic [1:0]           right_byte;
    } cell_t;

    // ------------------------------------------------------------------------
    // Lane control from issue
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic                 row_parity;
        logic                 next_row_parity;
        logic                 left_word_parity;
        logic                 right_word_parity;
        logic [1:0]           left_byte;
        logic [1:0]           right_byte;
        logic                 row_zero;
        logic                 next_row_zero;
        logic [3:0]           fraction_x;
        logic [3:0]           fraction_y;
        logic [3:0]           tile_x;
        logic [2:0]           tile_y;
    } lane_control_t;

endpackage
