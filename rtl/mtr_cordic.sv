// Iterative vectoring CORDIC giving the angle of a 36-bit vector.
module mtr_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [35:0] x_in,
  input  logic signed [35:0] y_in,
  output logic               done,
  output logic [15:0]        angle
);

  localparam int ITER_W = 26;             // 2^22 sqrt(2) grown by the CORDIC gain

  typedef enum logic [2:0] {
    IDLE,
    MAGNITUDE,
    SHIFT,
    TURN,
    ROTATE
  } state_t;

  // ARCTANGENT TABLE
  function automatic logic [15:0] arctan(input logic [3:0] step);
    case (step)
      4'd0:    arctan = 16'd8192;
      4'd1:    arctan = 16'd4836;
      4'd2:    arctan = 16'd2555;
      4'd3:    arctan = 16'd1297;
      4'd4:    arctan = 16'd651;
      4'd5:    arctan = 16'd326;
      4'd6:    arctan = 16'd163;
      4'd7:    arctan = 16'd81;
      4'd8:    arctan = 16'd41;
      4'd9:    arctan = 16'd20;
      4'd10:   arctan = 16'd10;
      4'd11:   arctan = 16'd5;
      4'd12:   arctan = 16'd3;
      4'd13:   arctan = 16'd1;
      4'd14:   arctan = 16'd1;
      default: arctan = 16'd0;
    endcase
  endfunction

  state_t             state;
  logic signed [35:0] x;
  logic signed [35:0] y;
  logic [3:0]         step;                // shift of the normalisation, then the iteration
  logic [15:0]        step_angle;          // arctan of step, ready with it
  logic [15:0]        z;

  // NORMALISATION
  // bitlen(max(|x|, |y|)) > b exactly when |x| or |y| reaches 2^b. For a negative value
  // that holds unless the bits from b up are all ones and some bit below b is set, so
  // the test needs no negation.
  function automatic logic reaches(input logic signed [35:0] value, input int bit_index);
    logic [35:0] upper;
    upper = ~((36'd1 << bit_index) - 36'd1);
    if (value[35]) begin
      return ((value & upper) != upper) || ((value & ~upper) == '0);
    end
    return (value & upper) != '0;
  endfunction

  logic [3:0] excess;

  always_comb begin
    excess = '0;
    for (int bit_index = 22; bit_index < 36; bit_index++) begin
      if (reaches(x, bit_index) || reaches(y, bit_index)) begin
        excess = 4'(bit_index - 21);
      end
    end
  end

  // ITERATION
  // One shifter per axis serves the normalisation and the iterations, both by step.
  logic signed [35:0]       minus_x;
  logic signed [35:0]       minus_y;
  logic signed [35:0]       x_shifted;
  logic signed [35:0]       y_shifted;
  logic signed [ITER_W-1:0] x_now;
  logic signed [ITER_W-1:0] y_now;
  logic signed [ITER_W-1:0] x_step;
  logic signed [ITER_W-1:0] y_step;
  logic [15:0]              z_next;

  assign minus_x = -x;
  assign minus_y = -y;
  assign x_shifted = x >>> step;
  assign y_shifted = y >>> step;
  assign x_now = ITER_W'(x);
  assign y_now = ITER_W'(y);
  assign x_step = ITER_W'(x_shifted);
  assign y_step = ITER_W'(y_shifted);
  assign z_next = y[35] ? z - step_angle : z + step_angle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      x <= '0;
      y <= '0;
      step <= '0;
      step_angle <= '0;
      z <= '0;
      done <= 1'b0;
      angle <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        x <= x_in;
        y <= y_in;
        state <= MAGNITUDE;
      end else begin
        case (state)
          MAGNITUDE: begin
            step <= excess;
            state <= SHIFT;
          end
          SHIFT: begin
            x <= x_shifted;
            y <= y_shifted;
            state <= TURN;
          end
          TURN: begin
            if (x[35]) begin
              x <= minus_x;
              y <= minus_y;
              z <= 16'h8000;
            end else begin
              z <= '0;
            end
            step <= '0;
            step_angle <= arctan(4'd0);
            state <= ROTATE;
          end
          ROTATE: begin
            if (y[35]) begin
              x <= 36'(x_now - y_step);
              y <= 36'(y_now + x_step);
            end else begin
              x <= 36'(x_now + y_step);
              y <= 36'(y_now - x_step);
            end
            z <= z_next;
            step <= step + 1'b1;
            step_angle <= arctan(step + 1'b1);
            if (step == 4'd15) begin
              angle <= z_next;
              done <= 1'b1;
              state <= IDLE;
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

endmodule
