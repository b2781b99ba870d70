// Marlstone-PDOA package

package pdoa_pkg;

  // search lanes (taps per cycle), 1 to 4
  localparam int LANES = 4;

  localparam int TAPS = 1016;
  localparam int TAP_W = 10;
  localparam int SAMPLE_W = 8;
  localparam int DEROT_W = 11;
  localparam int SUM_W = 24;
  localparam int PHASE_W = 20;
  localparam int FREQ_W = 20;
  localparam int TRIG_W = 10;
  localparam int POWER_W = 33;
  localparam int ANGLE_W = 16;
  localparam int BANKS = 4;
  localparam int WORD_ADDR_W = 8;
  localparam int WORD_W = 64;

  // core states
  typedef enum logic [2:0] {
    ST_IDLE = 3'd0,
    ST_ACCUMULATE = 3'd1,
    ST_DRAIN = 3'd2,
    ST_SEARCH = 3'd3,
    ST_REFETCH = 3'd4,
    ST_PHASE = 3'd5,
    ST_RESULT = 3'd6
  } state_t;

endpackage
