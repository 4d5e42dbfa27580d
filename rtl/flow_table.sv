// The flow entries, each behind its own clock gate, with one write port and two match
// ports. A match compares the key with every enabled entry in the key_valid cycle and
// registers the hits, and the next cycle registers the lowest index among them.
module flow_table #(
  parameter int FLOWS = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // match port A
  input  logic                  a_key_valid,
  input  logic [11:0]           a_key_vlan,
  input  logic [31:0]           a_key_src,
  input  logic [31:0]           a_key_dst,
  input  logic [15:0]           a_key_port,
  output logic                  a_match_hit,
  output logic [4:0]            a_match_flow,

  // match port B
  input  logic                  b_key_valid,
  input  logic [11:0]           b_key_vlan,
  input  logic [31:0]           b_key_src,
  input  logic [31:0]           b_key_dst,
  input  logic [15:0]           b_key_port,
  output logic                  b_match_hit,
  output logic [4:0]            b_match_flow,

  // write port
  input  logic                  tw_valid,
  input  logic [4:0]            tw_flow,
  input  logic [237:0]          tw_entry,

  // entry fields per flow
  output logic [FLOWS-1:0]      flow_enable,
  output logic [FLOWS*16-1:0]   flow_delay,
  output logic [FLOWS*16-1:0]   flow_offset,
  output logic [FLOWS*10-1:0]   flow_base,
  output logic [FLOWS*11-1:0]   flow_size,
  output logic [FLOWS-1:0]      flow_written
);

  // entry packing, most significant field first
  typedef struct packed {
    logic        enable;
    logic [11:0] vlan_a;
    logic [31:0] src_a;
    logic [31:0] dst_a;
    logic [15:0] port_a;
    logic [11:0] vlan_b;
    logic [31:0] src_b;
    logic [31:0] dst_b;
    logic [15:0] port_b;
    logic [15:0] delay;
    logic [9:0]  region_base;
    logic [10:0] region_size;
    logic [15:0] nominal_offset;
  } entry_t;

  entry_t           entry [FLOWS];
  logic [FLOWS-1:0] write_select;
  logic [FLOWS-1:0] entry_clk;

  // entry registers
  for (genvar f = 0; f < FLOWS; f++) begin : g_entry
    assign write_select[f] = tw_valid & (tw_flow == 5'(f));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_select[f]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[f])
    );

    entry_t stored;

    always_ff @(posedge entry_clk[f] or negedge rst_n) begin
      if (!rst_n)
        stored <= '0;
      else
        stored <= tw_entry;
    end

    assign entry[f] = stored;

    assign flow_enable[f]          = entry[f].enable;
    assign flow_delay[f*16 +: 16]  = entry[f].delay;
    assign flow_offset[f*16 +: 16] = entry[f].nominal_offset;
    assign flow_base[f*10 +: 10]   = entry[f].region_base;
    assign flow_size[f*11 +: 11]   = entry[f].region_size;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      flow_written <= '0;
    else
      flow_written <= write_select;
  end

  // compare stage
  logic [FLOWS-1:0] a_hits;
  logic [FLOWS-1:0] b_hits;
  logic [FLOWS-1:0] a_hits_q;
  logic [FLOWS-1:0] b_hits_q;

  always_comb begin
    for (int f = 0; f < FLOWS; f++) begin
      a_hits[f] = a_key_valid & entry[f].enable
                & (a_key_vlan == entry[f].vlan_a) & (a_key_src == entry[f].src_a)
                & (a_key_dst == entry[f].dst_a) & (a_key_port == entry[f].port_a);
      b_hits[f] = b_key_valid & entry[f].enable
                & (b_key_vlan == entry[f].vlan_b) & (b_key_src == entry[f].src_b)
                & (b_key_dst == entry[f].dst_b) & (b_key_port == entry[f].port_b);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_hits_q <= '0;
      b_hits_q <= '0;
    end else begin
      a_hits_q <= a_hits;
      b_hits_q <= b_hits;
    end
  end

  // lowest index wins
  logic [4:0] a_first;
  logic [4:0] b_first;

  always_comb begin
    a_first = '0;
    b_first = '0;
    for (int f = FLOWS - 1; f >= 0; f--) begin
      if (a_hits_q[f])
        a_first = 5'(f);
      if (b_hits_q[f])
        b_first = 5'(f);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_match_hit  <= 1'b0;
      a_match_flow <= '0;
      b_match_hit  <= 1'b0;
      b_match_flow <= '0;
    end else begin
      a_match_hit  <= |a_hits_q;
      a_match_flow <= a_first;
      b_match_hit  <= |b_hits_q;
      b_match_flow <= b_first;
    end
  end

endmodule
