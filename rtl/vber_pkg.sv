package vber_pkg;

  localparam int SAMPLE_MACROS = 10;
  localparam int SECTOR_WORDS_MAX = 2560;
  localparam int STEPS = 16;
  localparam int BINS = 16;

  typedef struct packed {
    logic [11:0] sector_words;
    logic [12:0] cw_symbols;
    logic [15:0] target_fails;
    logic [7:0] max_passes;
    logic [3:0] start_step;
    logic [3:0] step_stride;
    logic [3:0] last_step;
    logic [3:0] fail_bin;
    logic [3:0] bin_shift;
    logic [5:0] weak_threshold;
    logic [15:0] min_codewords;
    logic [3:0] target_step;
    logic [5:0] gain;
    logic [31:0] noise_seed;
    logic [30:0] prbs_seed;
    logic [STEPS-1:0][7:0] noise_amp;
  } vber_cfg_t;

  typedef struct packed {
    logic [31:0] pass_cycles;
    logic [31:0] turnaround_cycles;
    logic [31:0] pass_count;
    logic [31:0] stall_cycles;
    logic [31:0] beat_count;
    logic [15:0] fit_slope;
    logic [15:0] fit_intercept;
    logic [15:0] fit_prediction;
    logic [4:0] fit_steps;
    logic fit_valid;
    logic aborted;
    logic idle;
  } vber_status_t;

endpackage
