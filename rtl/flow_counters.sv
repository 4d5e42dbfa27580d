// Seven wrapping 32-bit counters per flow and seven global ones. Each counter has a
// single event source and adds its amount in the cycle the event arrives, so events never
// compete and a flow's row is clocked only when it gets one. A read registers the chosen
// row before that cycle's increments land, and cnt_data holds until the next read.
module flow_counters #(
  parameter int FLOWS = 16
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  // parser events
  input  logic           a_ev_unmatched,
  input  logic           a_ev_errored,
  input  logic           b_ev_unmatched,
  input  logic           b_ev_errored,

  // delay line events: a bad copy stored, or a copy discarded for space
  input  logic           a_ev_bad,
  input  logic           a_ev_overflow,
  input  logic [4:0]     a_ev_flow,
  input  logic           b_ev_bad,
  input  logic           b_ev_overflow,
  input  logic [4:0]     b_ev_flow,

  // merge decisions
  input  logic           dec_valid,
  input  logic [4:0]     dec_flow,
  input  logic           dec_played,
  input  logic [1:0]     dec_duplicates,
  input  logic [15:0]    dec_lost,

  // management events
  input  logic           ev_mgmt_dropped_a,
  input  logic           ev_mgmt_dropped_b,
  input  logic           ev_duplicate_command,

  // read port
  input  logic           cnt_read,
  input  logic           cnt_global,
  input  logic [4:0]     cnt_flow,
  output logic [223:0]   cnt_data
);

  typedef logic [31:0] count_t;

  count_t           flow_count [FLOWS][7];
  count_t           global_count [7];
  logic [FLOWS-1:0] row_clk;

  // per-flow rows
  for (genvar f = 0; f < FLOWS; f++) begin : g_row
    logic decided;
    logic bad_a;
    logic bad_b;
    logic overflow_a;
    logic overflow_b;

    assign decided    = dec_valid & (dec_flow == 5'(f));
    assign bad_a      = a_ev_bad & (a_ev_flow == 5'(f));
    assign bad_b      = b_ev_bad & (b_ev_flow == 5'(f));
    assign overflow_a = a_ev_overflow & (a_ev_flow == 5'(f));
    assign overflow_b = b_ev_overflow & (b_ev_flow == 5'(f));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (decided | bad_a | bad_b | overflow_a | overflow_b),
      .test_enable (scan_en),
      .gated_clk   (row_clk[f])
    );

    count_t row [7];

    always_ff @(posedge row_clk[f] or negedge rst_n) begin
      if (!rst_n) begin
        for (int k = 0; k < 7; k++)
          row[k] <= '0;
      end else begin
        row[0] <= row[0] + 32'(decided & dec_played);
        row[1] <= row[1] + 32'(decided ? dec_lost : 16'd0);
        row[2] <= row[2] + 32'(decided ? dec_duplicates : 2'd0);
        row[3] <= row[3] + 32'(bad_a);
        row[4] <= row[4] + 32'(bad_b);
        row[5] <= row[5] + 32'(overflow_a);
        row[6] <= row[6] + 32'(overflow_b);
      end
    end

    assign flow_count[f] = row;
  end

  // global counters
  logic [6:0] global_event;

  assign global_event = {ev_duplicate_command, ev_mgmt_dropped_b, ev_mgmt_dropped_a,
                         b_ev_errored, a_ev_errored, b_ev_unmatched, a_ev_unmatched};

  logic global_clk;

  clock_gate u_global_gate (
    .clk         (clk),
    .enable      (|global_event),
    .test_enable (scan_en),
    .gated_clk   (global_clk)
  );

  always_ff @(posedge global_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 7; k++)
        global_count[k] <= '0;
    end else begin
      for (int k = 0; k < 7; k++)
        global_count[k] <= global_count[k] + 32'(global_event[k]);
    end
  end

  // read port
  logic [223:0] selected;

  always_comb begin
    selected = '0;
    for (int k = 0; k < 7; k++)
      selected[k*32 +: 32] = global_count[k] & {32{cnt_global}};
    for (int f = 0; f < FLOWS; f++) begin
      for (int k = 0; k < 7; k++)
        selected[k*32 +: 32] |= flow_count[f][k] & {32{!cnt_global && cnt_flow == 5'(f)}};
    end
  end

  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (cnt_read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n)
      cnt_data <= '0;
    else
      cnt_data <= selected;
  end

endmodule
