// Header parser of one path.
// The first four beats of every frame are kept and checked field by field as they arrive,
// and the flow key goes to the flow table once beat 2 is in. Both checksums are summed in
// pipelined trees beside a four-stage copy of the beat stream, so the verdict, match and
// length are ready when the eop beat leaves on wr_*. Management frames are handed over
// whole in the cycle after their eop.
module header_parser #(
  parameter int MGMT_VLAN = 4094
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         beat_valid,
  input  logic         beat_sop,
  input  logic         beat_eop,
  input  logic         beat_bad,
  input  logic [127:0] beat_data,
  input  logic [15:0]  beat_keep,

  output logic         key_valid,
  output logic [11:0]  key_vlan,
  output logic [31:0]  key_src,
  output logic [31:0]  key_dst,
  output logic [15:0]  key_port,
  input  logic         match_hit,
  input  logic [4:0]   match_flow,

  output logic         wr_valid,
  output logic         wr_sop,
  output logic         wr_eop,
  output logic [127:0] wr_data,
  output logic         wr_commit,
  output logic [4:0]   wr_flow,
  output logic [15:0]  wr_seq,
  output logic         wr_good,
  output logic [10:0]  wr_length,

  output logic         mgmt_valid,
  output logic [511:0] mgmt_frame,

  output logic         ev_unmatched,
  output logic         ev_errored
);

  localparam logic [15:0] TPID_VLAN     = 16'h8100;
  localparam logic [15:0] ETHERTYPE_IP  = 16'h0800;
  localparam logic [15:0] ETHERTYPE_MGT = 16'h88B5;
  localparam logic [11:0] MGMT_ID       = MGMT_VLAN[11:0];

  // beat index within the frame
  logic [6:0] count;
  logic [6:0] index;

  assign index = beat_sop ? 7'd0 : count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (beat_valid) begin
      if (beat_eop) begin
        count <= '0;
      end else if (index != 7'd127) begin
        count <= index + 7'd1;
      end
    end
  end

  // bytes beyond keep read as zero
  logic [127:0] data;
  logic [7:0]   octet [16];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      data[8*i +: 8] = beat_data[8*i +: 8] & {8{beat_keep[i]}};
      octet[i]       = data[8*i +: 8];
    end
  end

  // first four beats
  logic [127:0] head [4];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (beat_valid && index == 7'(k)) begin
        head[k] <= data;
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_mgmt_frame
    assign mgmt_frame[128*k +: 128] = head[k];
  end

  function automatic logic [15:0] field16(input logic [127:0] beat, input int first);
    return {beat[8*first +: 8], beat[8*first+8 +: 8]};
  endfunction

  // layout checks of beats 0 to 2
  logic        tpid_ok;
  logic        vlan_mgmt;
  logic        ipv4_ok;
  logic        ethertype_mgmt;
  logic        udp_rtp_ok;
  logic [15:0] udp_length;
  logic [15:0] total_length;

  assign tpid_ok        = field16(data, 12) == TPID_VLAN;
  assign vlan_mgmt      = {octet[14][3:0], octet[15]} == MGMT_ID;
  assign ipv4_ok        = field16(data, 0) == ETHERTYPE_IP
                        & octet[2] == 8'h45
                        & octet[8][5:0] == 6'd0
                        & octet[9] == 8'd0
                        & octet[11] == 8'd17;
  assign ethertype_mgmt = field16(data, 0) == ETHERTYPE_MGT;
  assign udp_length     = field16(data, 10);
  assign udp_rtp_ok     = udp_length >= 16'd20 & octet[14][7:6] == 2'b10;
  assign total_length   = field16(head[1], 4);

  logic        media_header;
  logic        mgmt_header;
  logic        length_match;
  logic [16:0] length_needed;
  logic        udp_zero;
  logic [15:0] udp_remaining;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      media_header  <= 1'b0;
      mgmt_header   <= 1'b0;
      length_match  <= 1'b0;
      length_needed <= '0;
      udp_zero      <= 1'b0;
      udp_remaining <= '0;
    end else if (beat_valid) begin
      case (index)
        7'd0: begin
          media_header <= tpid_ok;
          mgmt_header  <= tpid_ok & vlan_mgmt;
        end
        7'd1: begin
          media_header <= media_header & ipv4_ok;
          mgmt_header  <= mgmt_header & ethertype_mgmt;
        end
        7'd2: begin
          media_header  <= media_header & udp_rtp_ok;
          length_match  <= {1'b0, total_length} == {1'b0, udp_length} + 17'd20;
          length_needed <= {1'b0, total_length} + 17'd18;
          udp_zero      <= field16(data, 12) == 16'd0;
          // UDP bytes after this beat, which holds bytes 38 to 47
          udp_remaining <= udp_length - 16'd10;
        end
        default: begin
          if (udp_remaining[15:4] != '0) begin
            udp_remaining <= udp_remaining - 16'd16;
          end else begin
            udp_remaining <= '0;
          end
        end
      endcase
    end
  end

  // frame length at this beat
  logic [4:0]  beat_bytes;
  logic [10:0] length;
  logic        too_long;
  logic        media_long;
  logic        mgmt_long;

  always_comb begin
    beat_bytes = '0;
    for (int i = 0; i < 16; i++) begin
      if (beat_keep[i]) begin
        beat_bytes = 5'(i + 1);
      end
    end
  end

  assign length     = {index, 4'b0000} + 11'(beat_bytes);
  // over 1,518 bytes: byte 1518 sits in lane 14 of beat 94
  assign too_long   = index > 7'd94 | (index == 7'd94 & beat_keep[14]);
  // media headers end with byte 57, management commands with byte 55
  assign media_long = index > 7'd3 | (index == 7'd3 & beat_keep[9]);
  assign mgmt_long  = index > 7'd3 | (index == 7'd3 & beat_keep[7]);

  // management frame hand-over, before the next frame overwrites beat 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mgmt_valid <= 1'b0;
    end else begin
      mgmt_valid <= beat_valid & beat_eop & ~beat_bad & mgmt_header & mgmt_long & ~too_long;
    end
  end

  // flow key, answered two cycles after key_valid
  logic [1:0] key_wait;
  logic       match_hit_q;
  logic [4:0] match_flow_q;

  assign key_vlan = {head[0][8*14 +: 4], head[0][8*15 +: 8]};
  assign key_src  = {field16(head[1], 14), field16(head[2], 0)};
  assign key_dst  = {field16(head[2], 2), field16(head[2], 4)};
  assign key_port = field16(head[2], 8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_valid    <= 1'b0;
      key_wait     <= '0;
      match_hit_q  <= 1'b0;
      match_flow_q <= '0;
    end else begin
      key_valid <= beat_valid & index == 7'd2;
      key_wait  <= {key_wait[0], key_valid};
      if (key_wait[1]) begin
        match_hit_q  <= match_hit;
        match_flow_q <= match_flow;
      end
    end
  end

  // checksum words
  logic [15:0]     ip_mask;
  logic [15:0]     udp_mask;
  logic [8*17-1:0] ip_words;
  logic [8*17-1:0] udp_words;

  always_comb begin
    ip_mask  = '0;
    udp_mask = '0;
    // IPv4 header: bytes 18 to 31, then 32 to 37
    if (index == 7'd1) begin
      ip_mask  = 16'hFFFC;
      udp_mask = 16'hC000;
    end else if (index == 7'd2) begin
      ip_mask  = 16'h003F;
      udp_mask = 16'hFFFF;
    end else if (index > 7'd2) begin
      for (int i = 0; i < 16; i++) begin
        udp_mask[i] = udp_remaining[15:4] != '0 || udp_remaining[3:0] > 4'(i);
      end
    end

    for (int j = 0; j < 8; j++) begin
      ip_words[17*j +: 17]  = {1'b0, octet[2*j] & {8{ip_mask[2*j]}}, octet[2*j+1] & {8{ip_mask[2*j+1]}}};
      udp_words[17*j +: 17] = {1'b0, octet[2*j] & {8{udp_mask[2*j]}}, octet[2*j+1] & {8{udp_mask[2*j+1]}}};
    end

    // Pseudo-header: protocol 17 takes the EtherType's slot in beat 1, and the UDP
    // length word of beat 2 is counted twice, once for the pseudo-header.
    if (index == 7'd1) begin
      udp_words[16:0] = 17'd17;
    end
    if (index == 7'd2) begin
      udp_words[17*5 +: 17] = {udp_words[17*5 +: 16], 1'b0};
    end
  end

  logic ip_sum_ok;
  logic udp_sum_ok;

  checksum_accumulator #(.ACC_WIDTH(20)) u_ip_sum (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (beat_valid),
    .in_first (beat_sop),
    .in_words (ip_words),
    .sum_ok   (ip_sum_ok)
  );

  checksum_accumulator #(.ACC_WIDTH(26)) u_udp_sum (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (beat_valid),
    .in_first (beat_sop),
    .in_words (udp_words),
    .sum_ok   (udp_sum_ok)
  );

  // beat pipeline
  logic         s1_valid;
  logic         s1_sop;
  logic         s1_eop;
  logic         s1_bad;
  logic [127:0] s1_data;
  logic [10:0]  s1_length;
  logic         s1_media;
  logic         s1_mgmt;

  logic         s2_valid;
  logic         s2_sop;
  logic         s2_eop;
  logic         s2_bad;
  logic [127:0] s2_data;
  logic [10:0]  s2_length;
  logic         s2_media;
  logic         s2_mgmt;
  logic         s2_length_ok;
  logic         s2_udp_zero;

  logic         s3_valid;
  logic         s3_sop;
  logic         s3_eop;
  logic         s3_bad;
  logic [127:0] s3_data;
  logic [10:0]  s3_length;
  logic         s3_media;
  logic         s3_mgmt;
  logic         s3_length_ok;
  logic         s3_udp_zero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid     <= 1'b0;
      s1_sop       <= 1'b0;
      s1_eop       <= 1'b0;
      s1_bad       <= 1'b0;
      s1_length    <= '0;
      s1_media     <= 1'b0;
      s1_mgmt      <= 1'b0;
      s2_valid     <= 1'b0;
      s2_sop       <= 1'b0;
      s2_eop       <= 1'b0;
      s2_bad       <= 1'b0;
      s2_length    <= '0;
      s2_media     <= 1'b0;
      s2_mgmt      <= 1'b0;
      s2_length_ok <= 1'b0;
      s2_udp_zero  <= 1'b0;
      s3_valid     <= 1'b0;
      s3_sop       <= 1'b0;
      s3_eop       <= 1'b0;
      s3_bad       <= 1'b0;
      s3_length    <= '0;
      s3_media     <= 1'b0;
      s3_mgmt      <= 1'b0;
      s3_length_ok <= 1'b0;
      s3_udp_zero  <= 1'b0;
    end else begin
      s1_valid     <= beat_valid;
      s1_sop       <= beat_sop;
      s1_eop       <= beat_eop;
      s1_bad       <= beat_bad;
      s1_length    <= length;
      s1_media     <= media_header & media_long & ~too_long;
      s1_mgmt      <= mgmt_header & mgmt_long & ~too_long;

      // length checks, from beat 2's fields
      s2_valid     <= s1_valid;
      s2_sop       <= s1_sop;
      s2_eop       <= s1_eop;
      s2_bad       <= s1_bad;
      s2_length    <= s1_length;
      s2_media     <= s1_media;
      s2_mgmt      <= s1_mgmt;
      s2_length_ok <= length_match & {6'd0, s1_length} >= length_needed;
      s2_udp_zero  <= udp_zero;

      s3_valid     <= s2_valid;
      s3_sop       <= s2_sop;
      s3_eop       <= s2_eop;
      s3_bad       <= s2_bad;
      s3_length    <= s2_length;
      s3_media     <= s2_media;
      s3_mgmt      <= s2_mgmt;
      s3_length_ok <= s2_length_ok;
      s3_udp_zero  <= s2_udp_zero;
    end
  end

  always_ff @(posedge clk) begin
    s1_data <= beat_data;
    s2_data <= s1_data;
    s3_data <= s2_data;
    wr_data <= s3_data;
  end

  // verdict on the eop beat
  logic frame_end;
  logic matched;
  logic good;

  assign frame_end = s3_valid & s3_eop;
  assign matched   = s3_media & match_hit_q;
  assign good      = s3_length_ok & ip_sum_ok & (s3_udp_zero | udp_sum_ok);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid     <= 1'b0;
      wr_sop       <= 1'b0;
      wr_eop       <= 1'b0;
      wr_commit    <= 1'b0;
      wr_flow      <= '0;
      wr_seq       <= '0;
      wr_good      <= 1'b0;
      wr_length    <= '0;
      ev_unmatched <= 1'b0;
      ev_errored   <= 1'b0;
    end else begin
      wr_valid     <= s3_valid;
      wr_sop       <= s3_sop;
      wr_eop       <= s3_eop;
      wr_commit    <= frame_end & ~s3_bad & matched;
      wr_flow      <= match_flow_q;
      wr_seq       <= frame_end ? field16(head[3], 0) : '0;
      wr_good      <= frame_end & good;
      wr_length    <= s3_length;
      ev_unmatched <= frame_end & ~s3_bad & ~s3_mgmt & ~matched;
      ev_errored   <= frame_end & s3_bad;
    end
  end

endmodule
