package evp_pkg;

    // array and word sizes
    localparam int N_ROWS     = 8;
    localparam int N_COLUMNS  = 8;
    localparam int N_CHANNELS = N_ROWS * N_COLUMNS;
    localparam int SAMPLE_W   = 12;
    localparam int RESTORED_W = 13;
    localparam int BASELINE_W = 18;
    localparam int SUM_W      = 18;
    localparam int RESULT_W   = 17;
    localparam int ENERGY_W   = 22;
    localparam int MOMENT_W   = 24;
    localparam int POSITION_W = 10;
    localparam int TIMESTAMP_W = 24;
    localparam int ENGINE_ID_W = 2;

    // window and engine timing, in samples after the trigger sample
    localparam int OWNED_SAMPLES   = 31;
    localparam int BLOCKED_SAMPLES = 32;
    localparam int INTEGRATION_LENGTH = 32;
    localparam int PRETRIGGER_SAMPLES = 2;
    localparam int FLUSH_CYCLES = 16;

    // register offsets, fabric domain
    localparam logic [15:0] ADDR_CTRL           = 16'h0000;
    localparam logic [15:0] ADDR_TRIG_LEVEL     = 16'h0004;
    localparam logic [15:0] ADDR_REARM_LEVEL    = 16'h0008;
    localparam logic [15:0] ADDR_PULSE_LEVEL    = 16'h000C;
    localparam logic [15:0] ADDR_PILEUP_STEP    = 16'h0010;
    localparam logic [15:0] ADDR_TUBE_THRESHOLD = 16'h0014;
    localparam logic [15:0] ADDR_SETTLE_SAMPLES = 16'h0018;
    localparam logic [15:0] ADDR_BASELINE_SHIFT = 16'h001C;
    localparam logic [15:0] ADDR_DEAD_TIME      = 16'h0020;
    localparam logic [15:0] ADDR_STATUS         = 16'h0024;

    // register offsets, core domain
    localparam logic [15:0] ADDR_EVENTS             = 16'h0100;
    localparam logic [15:0] ADDR_PILEUP_TRIGGERS    = 16'h0104;
    localparam logic [15:0] ADDR_LOST_TRIGGERS      = 16'h0108;
    localparam logic [15:0] ADDR_TIMESTAMP          = 16'h010C;
    localparam logic [15:0] ADDR_PILEUP_DROPS       = 16'h0110;
    localparam logic [15:0] ADDR_DEADTIME_DROPS     = 16'h0114;
    localparam logic [15:0] ADDR_PASSED             = 16'h0118;
    localparam logic [15:0] ADDR_LIVE_CYCLES        = 16'h011C;
    localparam logic [15:0] ADDR_UNIFORMITY_REJECTS = 16'h0120;
    localparam logic [15:0] ADDR_LFSR               = 16'h0124;
    localparam logic [15:0] ADDR_FIFO_DROPS         = 16'h0128;
    localparam logic [15:0] ADDR_FIFO_LEVEL         = 16'h012C;
    localparam logic [15:0] ADDR_MBIST_CONTROL      = 16'h0180;
    localparam logic [15:0] ADDR_MBIST_FAILS        = 16'h0184;
    localparam logic [15:0] ADDR_MBIST_FIRST        = 16'h0188;

    // table windows
    localparam logic [15:0] ADDR_LINEARITY_BASE  = 16'h4000;
    localparam logic [15:0] ADDR_UNIFORMITY_BASE = 16'h8000;
    localparam logic [15:0] ADDR_TABLES_END      = 16'hC000;

    // reset values
    localparam logic [11:0] RESET_TRIG_LEVEL     = 12'd200;
    localparam logic [11:0] RESET_REARM_LEVEL    = 12'd100;
    localparam logic [11:0] RESET_PULSE_LEVEL    = 12'd50;
    localparam logic [11:0] RESET_PILEUP_STEP    = 12'd400;
    localparam logic [15:0] RESET_SETTLE_SAMPLES = 16'd64;
    localparam logic [2:0]  RESET_BASELINE_SHIFT = 3'd4;
    localparam logic [15:0] RESET_LFSR           = 16'hACE1;

    // The average's fraction has 6 bits, so a larger shift would leave
    // small rises of the pedestal unfollowed for good. The stored shift
    // therefore fits in 3 bits.
    localparam int          SHIFT_W            = 3;
    localparam logic [2:0]  BASELINE_SHIFT_MAX = 3'd6;

    localparam logic [1:0] RESP_OKAY   = 2'b00;
    localparam logic [1:0] RESP_SLVERR = 2'b10;

    // configuration, held in the fabric domain
    typedef struct packed {
        logic                  acq_enable;
        logic [SAMPLE_W-1:0]   trig_level;
        logic [SAMPLE_W-1:0]   rearm_level;
        logic [SAMPLE_W-1:0]   pulse_level;
        logic [SAMPLE_W-1:0]   pileup_step;
        logic [RESULT_W-1:0]   tube_threshold;
        logic [15:0]           settle_samples;
        logic [SHIFT_W-1:0]    baseline_shift;
        logic [15:0]           dead_time;
    } evp_config_t;

    // internal register bus, core domain
    typedef struct packed {
        logic        valid;
        logic        write;
        logic [15:0] addr;
        logic [31:0] wdata;
        logic [3:0]  wstrb;
    } evp_reg_request_t;

    typedef struct packed {
        logic        valid;
        logic        error;
        logic [31:0] rdata;
    } evp_reg_response_t;

    // engine result on its way to the arbiter
    typedef struct packed {
        logic [POSITION_W-1:0]  x;
        logic [POSITION_W-1:0]  y;
        logic [ENERGY_W-1:0]    energy;
        logic [TIMESTAMP_W-1:0] timestamp;
        logic                   zero_energy;
        logic                   edge_window;
        logic                   pileup;
    } evp_event_t;

endpackage
