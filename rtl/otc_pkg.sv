// Frame constants and shared codes
package otc_pkg;

  localparam int SLOTS = 8;
  localparam int TONES = 8;
  localparam int DETECTORS = 64;
  localparam int ROUNDS = 34;
  localparam int PAUSE_CYCLES = 4;
  localparam int ROUND_SAMPLES = 256;
  localparam int ROUND_CYCLES = PAUSE_CYCLES + ROUND_SAMPLES;
  localparam int SLOT_CYCLES = ROUNDS * ROUND_CYCLES;
  localparam int GAP_CYCLES = 290;
  localparam int SLOT_SAMPLES = ROUNDS * ROUND_SAMPLES;
  localparam int PATHS_PER_SLOT = 384;
  localparam int ANGLES = 32;
  localparam int OFFSETS = 64;
  localparam int IMAGE_SIZE = 64;

  // STATUS.phase
  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_SLOT = 3'd1;
  localparam logic [2:0] PHASE_READOUT = 3'd2;
  localparam logic [2:0] PHASE_FILTER = 3'd3;
  localparam logic [2:0] PHASE_BACKPROJECT = 3'd4;
  localparam logic [2:0] PHASE_PEAK = 3'd5;
  localparam logic [2:0] PHASE_CLEAR = 3'd6;
  localparam logic [2:0] PHASE_BIST = 3'd7;

endpackage
