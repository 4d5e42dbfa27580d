// Frame checksum sum, eight words a beat, with its 0xFFFF test
module checksum_accumulator #(
  parameter int ACC_WIDTH = 26
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           in_valid,
  input  logic           in_first,
  input  logic [8*17-1:0] in_words,
  output logic           sum_ok
);

  logic [1:0]           valid_pipe;
  logic [1:0]           first_pipe;
  logic [17:0]          pair [4];
  logic [18:0]          quad [2];
  logic [ACC_WIDTH-1:0] acc;
  logic [ACC_WIDTH-1:0] acc_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      first_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[0], in_valid};
      first_pipe <= {first_pipe[0], in_first};
    end
  end

  // adder tree
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair <= '{default: '0};
      quad <= '{default: '0};
    end else begin
      for (int i = 0; i < 4; i++) begin
        pair[i] <= {1'b0, in_words[34*i +: 17]} + {1'b0, in_words[34*i+17 +: 17]};
      end
      for (int i = 0; i < 2; i++) begin
        quad[i] <= {1'b0, pair[2*i]} + {1'b0, pair[2*i+1]};
      end
    end
  end

  // frame sum
  assign acc_base = first_pipe[1] ? '0 : acc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc <= '0;
    end else if (valid_pipe[1]) begin
      acc <= acc_base + ACC_WIDTH'(quad[0]) + ACC_WIDTH'(quad[1]);
    end
  end

  // The folded sum low + high is 0xFFFF exactly when low is the complement of the
  // zero-extended high part, so the end-around add is never built.
  assign sum_ok = acc[15:0] == ~16'(acc[ACC_WIDTH-1:16]);

endmodule
