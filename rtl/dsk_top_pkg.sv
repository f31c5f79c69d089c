// ==========================================================================
// dsk_top_pkg.sv
// Top-level constants, settings and status sets
// ==========================================================================

package dsk_top_pkg;

    // ----------------------------------------------------------------------
    // Tributaries, taps and delays
    // ----------------------------------------------------------------------

    localparam int LANES            = 4;
    localparam int TRACKED          = LANES - 1;
    localparam int TAP_WIDTH        = 16;
    localparam int TAP_INDEX_WIDTH  = 7;
    localparam int TAP_LAST         = (1 << TAP_INDEX_WIDTH) - 1;
    localparam int DELAY_WIDTH      = 16;
    localparam int DELAY_MIN        = dsk_pkg::DELAY_MIN;
    localparam int DELAY_MAX        = dsk_pkg::DELAY_MAX;

    // ----------------------------------------------------------------------
    // Estimator arithmetic
    // ----------------------------------------------------------------------

    localparam int SUM_WIDTH        = 40;
    localparam int CORRECTION_WIDTH = 18;
    localparam int ERROR_WIDTH      = 13;
    localparam int LAG_WIDTH        = 7;
    localparam int SPAN_MIN         = 40;
    localparam int GAIN_ROUND       = 128;

    // A delay_load reaches lane_status[3] two cycles later; realignments
    // inside this window are the lane's answer to the load.
    localparam int LOAD_WINDOW      = 7;

    // ----------------------------------------------------------------------
    // Register map, word index haddr[6:2]
    // ----------------------------------------------------------------------

    localparam logic [31:0] BLOCK_ID = 32'h44534B01;

    localparam logic [4:0] REG_ID          = 5'd0;
    localparam logic [4:0] REG_CONTROL     = 5'd1;
    localparam logic [4:0] REG_COMMIT      = 5'd2;
    localparam logic [4:0] REG_CLEAR       = 5'd3;
    localparam logic [4:0] REG_BASE_DELAY  = 5'd4;
    localparam logic [4:0] REG_LOOP_GAIN   = 5'd5;
    localparam logic [4:0] REG_ESTIMATOR   = 5'd6;
    localparam logic [4:0] REG_OVERRIDE    = 5'd8;
    localparam logic [4:0] REG_STATUS      = 5'd16;
    localparam logic [4:0] REG_SNAPSHOTS   = 5'd17;
    localparam logic [4:0] REG_LANE        = 5'd20;
    localparam logic [4:0] REG_CORRECTION  = 5'd24;
    localparam logic [4:0] REG_LAG         = 5'd28;

    localparam logic [31:0] CONTROL_RESET   = 32'h000000F1;
    localparam logic [31:0] BASE_RESET      = 32'h00006000;
    localparam logic [31:0] LOOP_GAIN_RESET = 32'h00000408;
    localparam logic [31:0] ESTIMATOR_RESET = 32'h00300211;

    // ----------------------------------------------------------------------
    // Settings carried from the AHB shadows to the core
    // ----------------------------------------------------------------------

    typedef struct packed {
        logic                               enable;
        logic [LANES-1:0]                   lane_enable;
        logic [LANES-1:0]                   clear_slip;
        logic                               clear_counters;
        logic [DELAY_WIDTH-1:0]             base_delay;
        logic [7:0]                         ki;
        logic [7:0]                         kp;
        logic                               estimator_enable;
        logic                               acquire;
        logic [3:0]                         profile_shift;
        logic [3:0]                         snapshot_wait;
        logic [5:0]                         span;
        logic [LANES-1:0]                   override_enable;
        logic [LANES-1:0][DELAY_WIDTH-1:0]  override_delay;
    } settings_t;

    // Given by position in member order, because Icarus Verilog reads no
    // named assignment pattern
    localparam settings_t SETTINGS_RESET = '{
        CONTROL_RESET[0],           // enable
        CONTROL_RESET[7:4],         // lane_enable
        '0,                         // clear_slip
        1'b0,                       // clear_counters
        BASE_RESET[15:0],           // base_delay
        LOOP_GAIN_RESET[15:8],      // ki
        LOOP_GAIN_RESET[7:0],       // kp
        ESTIMATOR_RESET[0],         // estimator_enable
        1'b0,                       // acquire
        ESTIMATOR_RESET[7:4],       // profile_shift
        ESTIMATOR_RESET[11:8],      // snapshot_wait
        ESTIMATOR_RESET[21:16],     // span
        '0,                         // override_enable
        '0                          // override_delay
    };

    // ----------------------------------------------------------------------
    // Status set carried from the core to the AHB copies
    // ----------------------------------------------------------------------

    typedef struct packed {
        logic [LANES-1:0]                        running;
        logic [LANES-1:0]                        slip;
        logic                                    read_running;
        logic [1:0]                              estimator_state;
        logic [15:0]                             snapshots;
        logic [7:0]                              framing_errors;
        logic [LANES-1:0][DELAY_WIDTH-1:0]       target;
        logic [LANES-1:0][7:0]                   realignments;
        logic [LANES-1:0][5:0]                   occupancy;
        logic [TRACKED-1:0][CORRECTION_WIDTH-1:0] correction;
        logic [TRACKED-1:0][LAG_WIDTH-1:0]       lag;
        logic [TRACKED-1:0][ERROR_WIDTH-1:0]     error;
    } status_t;

endpackage
