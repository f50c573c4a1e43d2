// Lag-one correlator and Doppler centroid with its derived scalings.
module mtr_corr (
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
  output logic               result_valid,
  output logic [15:0]        angle,
  output logic [7:0]         centroid_bin,
  output logic [15:0]        walk_dc,
  output logic [15:0]        velocity,
  output logic [15:0]        azimuth_offset,
  output logic [15:0]        relocated_line
);

  logic signed [35:0] sum_i;
  logic signed [35:0] sum_q;
  logic               cordic_done;
  logic [15:0]        cordic_angle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else if (clear) begin
      sum_i <= '0;
      sum_q <= '0;
    end else if (in_valid && !in_first) begin
      sum_i <= sum_i + 36'(in_i);
      sum_q <= sum_q + 36'(in_q);
    end
  end

  mtr_cordic u_cordic (
    .clk   (clk),
    .rst_n (rst_n),
    .start (finish),
    .x_in  (sum_i),
    .y_in  (sum_q),
    .done  (cordic_done),
    .angle (cordic_angle)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      angle <= '0;
      centroid_bin <= '0;
      walk_dc <= '0;
      velocity <= '0;
      azimuth_offset <= '0;
      relocated_line <= '0;
    end else begin
      result_valid <= cordic_done;
      angle <= cordic_angle;
      centroid_bin <= cordic_angle[7:0];
      walk_dc <= cordic_angle ^ walk_dc_scale;
      velocity <= cordic_angle ^ vel_scale;
      azimuth_offset <= cordic_angle ^ offset_scale;
      relocated_line <= hit_line + cordic_angle;
    end
  end

endmodule
