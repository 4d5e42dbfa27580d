// Head queues of one path. Each flow keeps its oldest stored frame and the one behind
// it in registers, refilled from the descriptor memory, so that a flow can be decided
// again a few cycles after its head was taken. Each entry has its own clock gate.
module head_queue #(
  parameter int FLOWS = 16
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                fetch_slot,
  input  logic [FLOWS*16-1:0] flow_delay,

  // descriptor memory
  output logic                fetch_valid,
  output logic [4:0]          fetch_flow,
  input  logic                desc_valid,
  input  logic [4:0]          desc_flow,
  input  logic [15:0]         desc_seq,
  input  logic [10:0]         desc_address,
  input  logic [10:0]         desc_length,
  input  logic [19:0]         desc_time,
  input  logic                desc_good,
  input  logic [FLOWS-1:0]    desc_available,

  // head taken by a decision
  input  logic                pop_valid,
  input  logic [4:0]          pop_flow,

  output logic [FLOWS-1:0]    head_valid,
  output logic [FLOWS-1:0]    head_pending,
  output logic [FLOWS-1:0]    head_good,
  output logic [FLOWS*16-1:0] head_seq,
  output logic [FLOWS*11-1:0] head_address,
  output logic [FLOWS*11-1:0] head_last_byte,
  output logic [FLOWS*20-1:0] head_due_base,
  output logic [FLOWS-1:0]    path_empty
);

  // entry: good, arrival plus delay, offset of the last byte, ring address, sequence
  localparam int ENTRY = 59;

  // returned descriptor
  logic [15:0]      return_delay;
  logic [ENTRY-1:0] return_entry;

  always_comb begin
    return_delay = '0;
    for (int f = 0; f < FLOWS; f++) begin
      if (desc_flow == 5'(f))
        return_delay = flow_delay[f*16 +: 16];
    end
  end

  assign return_entry = {desc_good, desc_time + {4'd0, return_delay}, desc_length - 11'd1,
                         desc_address, desc_seq};

  // fetch selection, flows without a head first
  logic [1:0]       reserved [FLOWS];
  logic [FLOWS-1:0] need_head;
  logic [FLOWS-1:0] need_next;
  logic [FLOWS-1:0] need;

  for (genvar f = 0; f < FLOWS; f++) begin : gen_need
    assign need_head[f] = desc_available[f] & (reserved[f] == 2'd0);
    assign need_next[f] = desc_available[f] & (reserved[f] == 2'd1);
  end

  assign need        = (|need_head) ? need_head : need_next;
  assign fetch_valid = fetch_slot & (|need);

  always_comb begin
    fetch_flow = '0;
    for (int f = FLOWS - 1; f >= 0; f--) begin
      if (need[f])
        fetch_flow = 5'(f);
    end
  end

  for (genvar f = 0; f < FLOWS; f++) begin : gen_flow
    logic             fetched;
    logic             popped;
    logic             returned;
    logic             next_valid;
    logic [ENTRY-1:0] head_entry;
    logic [ENTRY-1:0] next_entry;
    logic             head_from_next;
    logic             head_from_return;
    logic             head_load;
    logic             next_load;
    logic             head_clk;
    logic             next_clk;

    assign fetched  = fetch_valid & (fetch_flow == 5'(f));
    assign popped   = pop_valid & (pop_flow == 5'(f));
    assign returned = desc_valid & (desc_flow == 5'(f));

    assign head_from_next   = popped & next_valid;
    assign head_from_return = returned & (popped ? ~next_valid : ~head_valid[f]);
    assign head_load        = head_from_next | head_from_return;
    assign next_load        = returned & ~head_from_return;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        reserved[f]   <= '0;
        head_valid[f] <= 1'b0;
        next_valid    <= 1'b0;
      end else begin
        reserved[f]   <= reserved[f] + 2'(fetched) - 2'(popped);
        head_valid[f] <= head_load | (head_valid[f] & ~popped);
        next_valid    <= next_load | (next_valid & ~popped);
      end
    end

    clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_load),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    clock_gate u_next_gate (
      .clk         (clk),
      .enable      (next_load),
      .test_enable (scan_en),
      .gated_clk   (next_clk)
    );

    always_ff @(posedge head_clk) begin
      head_entry <= head_from_next ? next_entry : return_entry;
    end

    always_ff @(posedge next_clk) begin
      next_entry <= return_entry;
    end

    assign head_pending[f]             = ~head_valid[f] & (reserved[f] != 2'd0);
    assign path_empty[f]               = (reserved[f] == 2'd0) & ~desc_available[f];
    assign head_seq[f*16 +: 16]        = head_entry[15:0];
    assign head_address[f*11 +: 11]    = head_entry[26:16];
    assign head_last_byte[f*11 +: 11]  = head_entry[37:27];
    assign head_due_base[f*20 +: 20]   = head_entry[57:38];
    assign head_good[f]                = head_entry[58];
  end

endmodule
