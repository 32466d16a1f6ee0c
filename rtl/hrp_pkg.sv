package hrp_pkg;

  // frame structure
  localparam int FINGERS = 12;
  localparam int SPAN = 32;
  localparam int WINDOW = 48;
  localparam int PHR_SYMBOLS = 21;
  localparam int PHR_BITS = 19;

  // one gain set of the carrier and timing loops
  typedef struct packed {
    logic [3:0]  pd_shift;
    logic [4:0]  kp_shift;
    logic [4:0]  ki_shift;
    logic [3:0]  soft_shift;
    logic [23:0] te_threshold;
  } loop_gains_t;

  // configuration as held by the core
  typedef struct packed {
    logic        enable;
    logic [14:0] scr_seed;
    logic [4:0]  span_pre;
    loop_gains_t phr;
    loop_gains_t pay;
    logic [31:0] nco_freq_init;
  } cfg_t;

  // packed in field order: pd_shift, kp_shift, ki_shift, soft_shift, te_threshold
  localparam loop_gains_t PHR_GAINS_DEFAULT = {4'd10, 5'd21, 5'd10, 4'd10, 24'd4};

  localparam loop_gains_t PAY_GAINS_DEFAULT = {4'd7, 5'd20, 5'd8, 4'd7, 24'd4};

  // packed in field order: enable, scr_seed, span_pre, phr, pay, nco_freq_init
  localparam cfg_t CFG_DEFAULT = {1'b1, 15'h5A5A, 5'd8, PHR_GAINS_DEFAULT, PAY_GAINS_DEFAULT, 32'd0};

  // frame end codes
  typedef enum logic [2:0] {
    FRAME_OK         = 3'd0,
    FRAME_BAD_PHR    = 3'd1,
    FRAME_RS_FAIL    = 3'd2,
    FRAME_LATE_SFD   = 3'd3,
    FRAME_RING_OVF   = 3'd4,
    FRAME_BYTE_OVF   = 3'd5,
    FRAME_SMP_RESET  = 3'd6
  } frame_status_e;

  // status copied from the core to the register file
  typedef struct packed {
    logic [15:0] frame_count;
    logic [15:0] error_count;
    logic [15:0] sfd_ignored;
    logic [2:0]  last_status;
    logic [6:0]  last_length;
    logic        busy;
    logic [31:0] comb_cycles;
    logic [31:0] pay_symbols;
    logic [15:0] steps_early;
    logic [15:0] steps_late;
    logic [15:0] rs_corrected;
    logic [15:0] rs_failed;
    logic [31:0] nco_freq;
    logic        evt_done;
    logic        evt_error;
  } status_t;

  // what travels with a window and its metrics
  typedef struct packed {
    logic        phr;
    logic        cand;
    logic        last;
    logic [15:0] signs;
  } win_desc_t;

endpackage
