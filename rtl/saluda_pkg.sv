package saluda_pkg;

  // map geometry
  localparam int RANGE_CELLS = 1024;
  localparam int DOPPLER_ROWS = 256;
  localparam int MAP_CELLS = RANGE_CELLS * DOPPLER_ROWS;

  // window
  localparam int HALF_ENTRIES = 18;
  localparam int RANK_BITS = 5;

  // configuration defaults
  localparam logic [4:0] K_DEFAULT = 5'd14;
  localparam logic [7:0] ALPHA_DEFAULT = 8'd64;
  localparam logic [7:0] BETA_DEFAULT = 8'd96;
  localparam logic [11:0] SCALE_DEFAULT = 12'd128;
  localparam logic [9:0] RANGE_LO_DEFAULT = 10'd0;
  localparam logic [9:0] RANGE_HI_DEFAULT = 10'd1023;

  typedef struct packed {
    logic [255:0] doppler_mask;
    logic [9:0] range_hi;
    logic [9:0] range_lo;
    logic [11:0] scale;
    logic [7:0] beta;
    logic [7:0] alpha;
    logic [4:0] k;
  } cfar_config_t;

  localparam cfar_config_t CONFIG_DEFAULT = '{
    doppler_mask: '1,
    range_hi: RANGE_HI_DEFAULT,
    range_lo: RANGE_LO_DEFAULT,
    scale: SCALE_DEFAULT,
    beta: BETA_DEFAULT,
    alpha: ALPHA_DEFAULT,
    k: K_DEFAULT
  };

  // per-lane status sent to the register file
  typedef struct packed {
    logic [18:0] detections;
    logic [7:0] errors;
    logic [15:0] maps;
  } lane_status_t;

  // status word as it crosses to pclk, with a flag for flagged maps ended
  // since the last word
  typedef struct packed {
    logic error_event;
    lane_status_t counts;
  } status_word_t;

endpackage
