// ST 2022-7 seamless protection merger: two receive paths, delay lines and one merged output
module waitara_sps #(
  parameter int FLOWS     = 16,
  parameter int MGMT_VLAN = 4094
) (
  // core clock and reset
  input  logic         clk_core,
  input  logic         rst_core_n,

  // path A receive, from MAC A
  input  logic         clk_rx_a,
  input  logic         rst_rx_a_n,
  input  logic         rx_a_valid,
  input  logic         rx_a_sop,
  input  logic         rx_a_eop,
  input  logic         rx_a_fcs_err,
  input  logic [63:0]  rx_a_data,
  input  logic [7:0]   rx_a_keep,

  // path B receive, from MAC B
  input  logic         clk_rx_b,
  input  logic         rst_rx_b_n,
  input  logic         rx_b_valid,
  input  logic         rx_b_sop,
  input  logic         rx_b_eop,
  input  logic         rx_b_fcs_err,
  input  logic [63:0]  rx_b_data,
  input  logic [7:0]   rx_b_keep,

  // merged stream to the decapsulator
  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_sop,
  output logic         out_eop,
  output logic         out_mgmt,
  output logic [127:0] out_data,
  output logic [15:0]  out_keep,
  output logic [4:0]   out_flow,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
