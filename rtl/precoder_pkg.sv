package precoder_pkg;

  // lane count, set to 4 from the measured cell counts (8 planned; 8, 2 and 1 also build)
  localparam int LANES = 4;

  localparam int SLICES = 8;
  localparam int SLICES_PER_LANE = SLICES / LANES;
  localparam int STREAMS = 16;
  localparam int USERS = 8;

  // number formats
  localparam int SAMPLE = 16;
  localparam int GRAM_PART = 23;
  localparam int MAC_OPERAND = 24;
  localparam int ACC_PART = 44;

  // cycles from the diagonal read at the macro to the last scaled write
  localparam int FACTOR_LOOP = 12;

  // trailing update step of a lane: slice and slot, two for each of its slices
  localparam int CHOL_STEP_BITS = $clog2(2 * SLICES_PER_LANE);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_GRAM,
    PHASE_CHOLESKY,
    PHASE_FORWARD,
    PHASE_BACK,
    PHASE_USER_GRAM,
    PHASE_BEAM
  } phase_t;

  typedef struct packed {
    logic signed [GRAM_PART-1:0] im;
    logic signed [GRAM_PART-1:0] re;
  } entry_t;

  typedef struct packed {
    logic signed [SAMPLE-1:0] im;
    logic signed [SAMPLE-1:0] re;
  } sample_t;

  typedef struct packed {
    logic [15:0] mant;
    logic [3:0]  shift;
  } rsqrt_t;

  // configuration captured with a matrix
  typedef struct packed {
    logic [7:0][3:0] first_stream;
    logic [7:0][3:0] second_stream;
    logic [15:0]     lambda_mant;
    logic [7:0]      lambda_exp;
    logic [15:0]     scale;
  } config_t;

  typedef enum logic [2:0] {
    WORK_NONE,
    WORK_BLOCK,
    WORK_NORMALIZE,
    WORK_USER_GRAM,
    WORK_BEAM
  } work_t;

  // fields of a workspace operation that the lanes use when its read data arrive
  typedef struct packed {
    logic        valid;
    work_t       kind;
    logic [5:0]  index;
    logic        mac;
    logic        own;
    logic        operand_half;
    logic        own_half;
    logic        back;
    logic        first;
    logic        last;
    logic [1:0]  step;
    logic [2:0]  write_pair;
    logic [4:0]  norm_shift;
    logic [15:0] mant;
    sample_t     coef;
  } mac_cmd_t;

  // fields used when the product is rounded to its accumulator
  typedef struct packed {
    logic [5:0]  right;
    logic [4:0]  left;
  } term_cmd_t;

  // fields used when a beam sample is formatted
  typedef struct packed {
    logic [5:0]  out_right;
    logic [4:0]  out_left;
    logic [2:0]  user;
  } format_cmd_t;

  // command to every lane, one a cycle; the last three parts belong to earlier operations
  typedef struct packed {
    logic        gram;
    logic [6:0]  pass;
    logic [5:0]  antenna;
    logic        half;
    logic        gram_store;

    logic        chol_read;
    logic        chol_slot;
    logic        chol_update;
    logic [CHOL_STEP_BITS-1:0] chol_step;
    logic [3:0]  column;
    logic [3:0]  row;
    logic        present;
    logic [3:0]  present_row;
    logic        fread;

    logic        work;
    work_t       kind;
    logic [5:0]  index;
    logic [2:0]  pair;
    logic        read;

    mac_cmd_t    mac;
    term_cmd_t   term;
    format_cmd_t format;
  } lane_cmd_t;

  // cycles from an operation to the use of its late fields
  localparam int MAC_DELAY = 3;
  localparam int TERM_DELAY = 7;
  localparam int FORMAT_DELAY = 8;

  // slice of factor row i (rows s and 15-s share slice s)
  function automatic int row_slice(input int row);
    row_slice = (row < 8) ? row : 15 - row;
  endfunction

  // word of entry (i, j) inside its slice's factor macro
  function automatic int entry_word(input int row, input int col);
    entry_word = (row < 8) ? col : 16 - row + col;
  endfunction

endpackage
