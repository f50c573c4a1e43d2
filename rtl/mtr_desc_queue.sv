// Four-entry queue of detection descriptors in front of fetch.
module mtr_desc_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_mode,          // synchronized
  input  logic        det_valid,
  output logic        det_ready,
  input  logic [63:0] det_data,
  output logic        desc_valid,
  input  logic        desc_ready,
  output logic [47:0] desc_data,          // tag, line, bin
  output logic        queue_full,
  output logic        empty
);

  localparam int DEPTH = 4;

  // PORT REGISTERS
  logic        in_valid;
  logic [47:0] in_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= det_valid & det_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= det_data[47:0];
  end

  logic unused_bits;                       // descriptor bits 63:48 are ignored
  assign unused_bits = ^det_data[63:48];

  // STORAGE
  logic [47:0] entry [DEPTH];
  logic [1:0]  write_ptr;
  logic [1:0]  read_ptr;
  logic [2:0]  stored;                     // entries in storage
  logic [2:0]  held;                       // storage plus the port register

  logic push;
  logic pop;

  assign push = in_valid;
  assign pop = desc_valid & desc_ready;

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_ptr] <= in_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      stored <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      stored <= stored + {2'b00, push} - {2'b00, pop};
    end
  end

  // INTAKE CREDIT
  // det_valid reaches only the port register, so a high det_ready is taken
  // as a descriptor already on its way. Near full this costs a bubble when
  // none arrives.
  logic [2:0] held_next;

  assign held = stored + {2'b00, in_valid};
  assign held_next = held + {2'b00, det_ready} - {2'b00, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_ready <= 1'b0;
    end else begin
      det_ready <= (held_next < 3'(DEPTH)) & ~bist_mode;
    end
  end

  // OUTPUTS
  assign desc_valid = stored != 3'd0;
  assign desc_data = entry[read_ptr];
  assign queue_full = held == 3'(DEPTH);
  assign empty = held == 3'd0;

endmodule
