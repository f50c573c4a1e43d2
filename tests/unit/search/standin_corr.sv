// Behavioural correlator for the search bench: counts the chip and answers with preset values.
module search_corr_standin #(
  parameter int DELAY = 24
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic signed [11:0] in_i,
  input  logic signed [11:0] in_q,
  input  logic               finish,
  input  logic [15:0]        walk_dc_scale,
  input  logic [15:0]        vel_scale,
  input  logic [15:0]        offset_scale,
  input  logic [15:0]        hit_line,
  input  logic [15:0]        preset_angle,
  input  logic [7:0]         preset_bin,
  input  logic [15:0]        preset_walk_dc,
  input  logic [15:0]        preset_velocity,
  input  logic [15:0]        preset_offset,
  input  logic [15:0]        preset_line,
  output logic               result_valid,
  output logic [15:0]        angle,
  output logic [7:0]         centroid_bin,
  output logic [15:0]        walk_dc,
  output logic [15:0]        velocity,
  output logic [15:0]        azimuth_offset,
  output logic [15:0]        relocated_line,
  output int                 samples,
  output int                 firsts,
  output longint             checksum
);
  int countdown;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      countdown <= 0;
      samples <= 0;
      firsts <= 0;
      checksum <= 0;
    end else begin
      result_valid <= 1'b0;
      if (clear) begin
        samples <= 0;
        firsts <= 0;
        checksum <= 0;
      end else if (in_valid) begin
        samples <= samples + 1;
        firsts <= firsts + int'(in_first);
        checksum <= checksum * 3 + longint'(in_i) * 5 + longint'(in_q);
      end
      if (finish) begin
        countdown <= DELAY;
      end else if (countdown == 1) begin
        countdown <= 0;
        result_valid <= 1'b1;
        angle <= preset_angle;
        centroid_bin <= preset_bin;
        walk_dc <= preset_walk_dc;
        velocity <= preset_velocity ^ vel_scale;
        azimuth_offset <= preset_offset ^ offset_scale;
        relocated_line <= preset_line ^ hit_line ^ walk_dc_scale;
      end else if (countdown > 1) begin
        countdown <= countdown - 1;
      end
    end
  end
endmodule
