// Shared sizes, field positions and lane interval of the detector.
package mimodet_pkg;

  // SIZING
  localparam int LANE_MULTIPLIERS = 8;
  localparam int LANES = 4;

  // lane interval in core cycles: 72, 64, 56, 52 and 48 for 8 to 12 multipliers
  localparam int LANE_INTERVAL = (LANE_MULTIPLIERS <= 8)  ? 72 :
                                 (LANE_MULTIPLIERS == 9)  ? 64 :
                                 (LANE_MULTIPLIERS == 10) ? 56 :
                                 (LANE_MULTIPLIERS == 11) ? 52 : 48;

  // SAMPLE WIDTHS
  localparam int SAMPLE_BITS = 12;
  localparam int LLR_BITS = 6;
  localparam int LLRS_PER_LAYER = 8;
  localparam int LLR_WORD_BITS = 4 * LLRS_PER_LAYER * LLR_BITS;  // 192

  // RE WORD, beats 3..0 concatenated
  localparam int RE_WORD_BITS = 512;
  localparam int RE_H_LSB = 0;          // 16 complex entries of 24 bits, entry 4*rx+layer
  localparam int RE_Y_LSB = 384;        // 4 complex entries of 24 bits
  localparam int RE_SIGMA2_LSB = 480;   // 12 bits, unsigned
  localparam int RE_TAG_LSB = 492;      // 20 bits, reserved on ingress
  localparam int TAG_BITS = 20;

  // TAG FIELDS
  localparam int TAG_SHIFT_LSB = 0;     // 3 bits
  localparam int TAG_MOD_LSB = 3;       // 2 bits a layer, layer 0 lowest
  localparam int TAG_BLOCK_END = 11;
  localparam int TAG_SCALE_LSB = 12;    // 8 bits

  // MODULATION CODES
  localparam logic [1:0] MOD_QPSK = 2'd0;
  localparam logic [1:0] MOD_QAM16 = 2'd1;
  localparam logic [1:0] MOD_QAM64 = 2'd2;
  localparam logic [1:0] MOD_QAM256 = 2'd3;

  // CONFIGURATION PACKET
  localparam int CFG_MOD_LSB = 0;       // 2 bits a layer
  localparam int CFG_SCALE_LSB = 8;     // 8 bits
  localparam int CFG_LENGTH_LSB = 16;   // 9 bits, 1 to 256

  // REGROUP AND READOUT
  localparam int BLOCK_MAX = 256;
  localparam int LLRS_PER_BEAT = 10;
  localparam int READOUT_DELAY = 4;     // regroup write of a block's last RE to its first LLR beat

  // SCAN
  localparam int LANE_SCAN_CHAINS = 16;
  localparam int TOP_CORE_SCAN_CHAINS = 8;
  localparam int TOP_INGRESS_SCAN_CHAINS = 4;
  localparam int SCAN_CHAINS = LANES * LANE_SCAN_CHAINS + TOP_CORE_SCAN_CHAINS + TOP_INGRESS_SCAN_CHAINS;

endpackage
