// Sizes and records shared by the engine's units.
package mtr_pkg;

  // CHIP GEOMETRY
  localparam int LOG2N = 5;                  // transform length, 5 or 6
  localparam int N = 1 << LOG2N;             // azimuth samples in a chip
  localparam int R = 2048 / N;               // range bins in a chip
  localparam int LOG2R = 11 - LOG2N;
  localparam int PASSES = 18;

  // SAMPLE AND WORD FORMATS
  localparam int SAMPLE_W = 12;              // chip bank I or Q
  localparam int WIDE_W = 15;                // transform output I or Q
  localparam int WORD_W = 48;                // macro word, two samples
  localparam int ADDR_W = 8;                 // macro address

  // PIPELINE SHARES OF A PASS TAIL
  localparam int MEM_LATENCY = 3;
  localparam int INTERP_LATENCY = 4;
  localparam int PHASE_LATENCY = 3;
  localparam int FFT_LATENCY = N + LOG2N + 5;  // 75 at N = 64
  localparam int SHARP_LATENCY = 6;
  localparam int TAIL_LIMIT = 96;
  localparam int PASS_LIMIT = 2144;

  // Live configuration, copied into a snapshot when a descriptor enters fetch.
  typedef struct packed {
    logic [31:0] scene_base;
    logic [31:0] scene_stride;
    logic [15:0] scene_bins;
    logic [15:0] scene_lines;
    logic [31:0] rate_centre;
    logic [31:0] rate_step;
    logic [15:0] walk_gain;
    logic [15:0] walk_dc_scale;
    logic [15:0] vel_scale;
    logic [15:0] offset_scale;
    logic [7:0]  commit_count;
  } config_t;

  // What fetch hands to search with a filled chip bank.
  typedef struct packed {
    config_t     cfg;
    logic [15:0] tag;
    logic [15:0] hit_line;                   // azimuth line of the detection
    logic [15:0] range_origin;               // r0
    logic [15:0] azimuth_origin;             // a0
    logic signed [7:0] chip_exponent;
    logic        axi_error;
    logic        geometry_error;
    logic        input_saturated;
  } target_t;

  // What search hands to the drain with a filled output bank.
  typedef struct packed {
    target_t     target;
    logic [7:0]  output_exponent;
    logic [7:0]  best_pass;
    logic [7:0]  centroid_bin;
    logic [31:0] best_rate;
    logic [43:0] best_sharpness;
    logic [15:0] centroid_angle;
    logic [15:0] velocity;
    logic [15:0] azimuth_offset;
    logic [15:0] relocated_line;
    logic        transform_saturated;
    logic        phase_saturated;
    logic        output_saturated;
  } result_t;

endpackage
