// Kumquat-BSEL package

package kumquat_pkg;

  // Sizing
  localparam int LANES = 8;

  // Chain beat fields
  localparam int CHAIN_W = 528;
  localparam int BIT_VALID = 527;
  localparam int BIT_CONFIG = 526;
  localparam int INSTANCE_HI = 525;
  localparam int INSTANCE_LO = 524;
  localparam int PANEL_HI = 523;
  localparam int PANEL_LO = 522;
  localparam int SUBCARRIER_HI = 521;
  localparam int SUBCARRIER_LO = 514;
  localparam int BIT_FIRST = 513;
  localparam int BIT_LAST = 512;
  localparam int SAMPLES_W = 512;

  // Configuration packet fields, inside the samples
  localparam int CFG_SHIFT_HI = 3;
  localparam int CFG_SHIFT_LO = 0;
  localparam int CFG_K_HI = 6;
  localparam int CFG_K_LO = 4;
  localparam int CFG_RESTART = 7;
  localparam logic [3:0] SHIFT_DEFAULT = 4'd12;
  localparam logic [2:0] K_DEFAULT = 3'd0;

  // Result slot fields
  localparam int RESULT_W = 65;
  localparam int RES_VALID = 64;
  localparam int RES_INSTANCE_HI = 63;
  localparam int RES_INSTANCE_LO = 62;
  localparam int RES_OCCASION_HI = 61;
  localparam int RES_OCCASION_LO = 54;
  localparam int RES_SUBBAND_HI = 53;
  localparam int RES_SUBBAND_LO = 50;
  localparam int RES_BEAM_HI = 49;
  localparam int RES_BEAM_LO = 46;
  localparam int RES_HYP_HI = 45;
  localparam int RES_HYP_LO = 40;
  localparam int RES_SCORE_HI = 39;
  localparam int RES_SCORE_LO = 12;
  localparam int RES_RESTARTED = 3;
  localparam int RES_DROPPED = 2;
  localparam int RES_OVERRUN = 1;
  localparam int RES_INCOMPLETE = 0;

  // Datapath widths
  localparam int SAMPLE_W = 16;
  localparam int BEAM_W = 8;
  localparam int SUM_W = 21;
  localparam int AVG_W = 24;
  localparam int SCORE_W = 28;

  // Buffer organisation
  localparam int PANELS = 4;
  localparam int BEAMS = 16;
  localparam int SUBBANDS = 16;
  localparam int SUBCARRIERS_PER_SUBBAND = 16;
  localparam int BEATS_PER_SUBBAND = 64;
  localparam int HYPOTHESES = 64;

  // Port-level latencies, in cycles after the beat is presented
  localparam int WRITE_LATENCY = 5;
  localparam int DRAIN_DELAY = 8;

endpackage
