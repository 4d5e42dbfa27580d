// Each path queues up to two management requests, and a small order queue tells which
// path's request came first. The oldest request stays at the head of its queue while it is
// checked, executed and answered, so the reply is built straight from the queue. It leaves
// when the reply is granted, or at once when the command-number rule drops it as a twin.
module mgmt_unit #(
  parameter int FLOWS     = 16,
  parameter int MGMT_VLAN = 4094
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // requests from the parsers
  input  logic                a_mgmt_valid,
  input  logic [511:0]        a_mgmt_frame,
  input  logic                b_mgmt_valid,
  input  logic [511:0]        b_mgmt_frame,

  // flow state for the refusal rules
  input  logic [FLOWS-1:0]    flow_enable,
  input  logic [FLOWS*10-1:0] flow_base,
  input  logic [FLOWS*11-1:0] flow_size,
  input  logic [FLOWS-1:0]    flow_idle,

  // flow table write
  output logic                tw_valid,
  output logic [4:0]          tw_flow,
  output logic [237:0]        tw_entry,

  // counter read
  output logic                cnt_read,
  output logic                cnt_global,
  output logic [4:0]          cnt_flow,
  input  logic [223:0]        cnt_data,

  // reply
  output logic                reply_request,
  input  logic                reply_grant,
  output logic [511:0]        reply_data,
  output logic [4:0]          reply_flow,

  // events
  output logic                ev_mgmt_dropped_a,
  output logic                ev_mgmt_dropped_b,
  output logic                ev_duplicate_command
);

  localparam int FORGET_CYCLES = 87500;

  localparam logic [7:0] OP_WRITE_ENTRY  = 8'h01;
  localparam logic [7:0] OP_READ_FLOW    = 8'h02;
  localparam logic [7:0] OP_READ_GLOBAL  = 8'h03;

  localparam logic [1:0] STATUS_DONE    = 2'd0;
  localparam logic [1:0] STATUS_REFUSED = 2'd1;
  localparam logic [1:0] STATUS_BAD     = 2'd2;

  // bytes kept from a request frame
  typedef struct packed {
    logic [95:0]  macs;
    logic [15:0]  number;
    logic [7:0]   opcode;
    logic [7:0]   flow;
    logic [237:0] entry;
  } request_t;

  function automatic logic [7:0] frame_byte(input logic [511:0] frame, input int index);
    return frame[8*index +: 8];
  endfunction

  function automatic logic [15:0] frame_half(input logic [511:0] frame, input int index);
    return {frame_byte(frame, index), frame_byte(frame, index + 1)};
  endfunction

  function automatic logic [31:0] frame_word(input logic [511:0] frame, input int index);
    return {frame_half(frame, index), frame_half(frame, index + 2)};
  endfunction

  // entry fields in the order the flow table packs them
  function automatic request_t parse(input logic [511:0] frame);
    request_t request;
    request.macs   = frame[95:0];
    request.number = frame_half(frame, 18);
    request.opcode = frame_byte(frame, 20);
    request.flow   = frame_byte(frame, 21);
    request.entry  = {frame[176],
                      frame[8*24 +: 4], frame_byte(frame, 25),
                      frame_word(frame, 26), frame_word(frame, 30), frame_half(frame, 34),
                      frame[8*36 +: 4], frame_byte(frame, 37),
                      frame_word(frame, 38), frame_word(frame, 42), frame_half(frame, 46),
                      frame_half(frame, 48),
                      frame[8*50 +: 2], frame_byte(frame, 51),
                      frame[8*52 +: 3], frame_byte(frame, 53),
                      frame_half(frame, 54)};
    return request;
  endfunction

  // request queues, index 0 for path A
  logic [1:0]     arrived;
  logic [511:0]   frame [2];
  logic [1:0]     push;
  logic [1:0]     pop;
  logic [1:0]     full;
  logic [1:0]     head;
  logic [1:0]     fill [2];
  request_t       queue [2][2];

  assign arrived  = {b_mgmt_valid, a_mgmt_valid};
  assign frame[0] = a_mgmt_frame;
  assign frame[1] = b_mgmt_frame;

  for (genvar p = 0; p < 2; p++) begin : g_queue
    logic     tail;
    request_t slot [2];

    assign full[p] = fill[p][1];
    assign push[p] = arrived[p] & ~full[p];
    assign tail    = head[p] ^ fill[p][0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head[p] <= 1'b0;
        fill[p] <= '0;
      end else begin
        head[p] <= head[p] ^ pop[p];
        fill[p] <= fill[p] + 2'(push[p]) - 2'(pop[p]);
      end
    end

    for (genvar s = 0; s < 2; s++) begin : g_slot
      logic     slot_clk;
      request_t stored;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (push[p] && tail == 1'(s)),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n)
          stored <= '0;
        else
          stored <= parse(frame[p]);
      end

      assign slot[s] = stored;
    end

    assign queue[p] = slot;
  end

  // arrival order, oldest in bit 0
  logic [3:0] order;
  logic [2:0] order_fill;
  logic [3:0] order_next;
  logic [2:0] order_fill_next;
  logic       pending;
  logic       path;

  assign pending = order_fill != 3'd0;
  assign path    = order[0];

  always_comb begin
    order_next      = order;
    order_fill_next = order_fill;
    if (|pop) begin
      order_next      = {1'b0, order[3:1]};
      order_fill_next = order_fill - 3'd1;
    end
    for (int p = 0; p < 2; p++) begin
      if (push[p]) begin
        order_next[order_fill_next[1:0]] = 1'(p);
        order_fill_next                  = order_fill_next + 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order      <= '0;
      order_fill <= '0;
    end else begin
      order      <= order_next;
      order_fill <= order_fill_next;
    end
  end

  // oldest request
  request_t request;

  assign request = queue[path][head[path]];

  // command-number rule
  logic        known;
  logic [15:0] last_number;
  logic [15:0] number_step;
  logic        fresh;
  logic [16:0] silence;
  logic        forget;

  assign number_step = request.number - last_number;
  assign fresh       = !known || (number_step != 16'd0 && !number_step[15]);
  assign forget      = silence == 17'(FORGET_CYCLES - 1) && !(|arrived);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      silence <= '0;
    else if (|arrived)
      silence <= '0;
    else if (!forget)
      silence <= silence + 17'd1;
  end

  // refusal rules
  logic [9:0]  new_base;
  logic [10:0] new_size;
  logic        flow_valid;
  logic        live;
  logic        region_moved;
  logic        region_overrun;
  logic [1:0]  status;

  // region fields of the packed entry
  assign new_base       = request.entry[36:27];
  assign new_size       = request.entry[26:16];
  assign flow_valid     = request.flow < 8'(FLOWS);
  assign region_overrun = ({2'b00, new_base} + {1'b0, new_size}) > 12'd1024;

  always_comb begin
    live         = 1'b0;
    region_moved = 1'b0;
    for (int f = 0; f < FLOWS; f++) begin
      if (request.flow == 8'(f)) begin
        live         = flow_enable[f] | ~flow_idle[f];
        region_moved = (new_base != flow_base[f*10 +: 10]) | (new_size != flow_size[f*11 +: 11]);
      end
    end
  end

  always_comb begin
    case (request.opcode)
      OP_WRITE_ENTRY:
        if (!flow_valid || region_overrun)
          status = STATUS_BAD;
        else if (live && region_moved)
          status = STATUS_REFUSED;
        else
          status = STATUS_DONE;
      OP_READ_FLOW:
        status = flow_valid ? STATUS_DONE : STATUS_BAD;
      OP_READ_GLOBAL:
        status = STATUS_DONE;
      default:
        status = STATUS_BAD;
    endcase
  end

  // command sequencing
  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    EXECUTE,
    REPLY
  } state_t;

  state_t     state;
  logic       fresh_q;
  logic [1:0] status_q;
  logic       write_q;
  logic       read_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      fresh_q     <= 1'b0;
      status_q    <= STATUS_DONE;
      write_q     <= 1'b0;
      read_q      <= 1'b0;
      known       <= 1'b0;
      last_number <= '0;
    end else begin
      case (state)
        IDLE:
          if (pending) begin
            state    <= ISSUE;
            fresh_q  <= fresh;
            status_q <= status;
            write_q  <= status == STATUS_DONE && request.opcode == OP_WRITE_ENTRY;
            read_q   <= status == STATUS_DONE && request.opcode != OP_WRITE_ENTRY;
          end
        ISSUE:
          state <= fresh_q ? EXECUTE : IDLE;
        EXECUTE:
          state <= REPLY;
        REPLY:
          if (reply_grant)
            state <= IDLE;
        default:
          state <= IDLE;
      endcase

      // a command taken in the same cycle outranks the timeout
      if (state == ISSUE && fresh_q) begin
        known       <= 1'b1;
        last_number <= request.number;
      end else if (forget) begin
        known <= 1'b0;
      end
    end
  end

  // head leaves after its reply or as a twin
  logic done;

  assign done = (state == ISSUE && !fresh_q) || (state == REPLY && reply_grant);
  assign pop  = {done && path, done && !path};

  // flow table and counter requests
  assign tw_valid   = state == EXECUTE && write_q;
  assign tw_flow    = request.flow[4:0];
  assign tw_entry   = request.entry;
  assign cnt_read   = state == EXECUTE && read_q;
  assign cnt_global = request.opcode == OP_READ_GLOBAL;
  assign cnt_flow   = request.flow[4:0];

  // reply frame
  localparam logic [15:0] REPLY_TAG = 16'(MGMT_VLAN % 4096);

  always_comb begin
    reply_data = '0;
    reply_data[47:0]    = request.macs[95:48];
    reply_data[95:48]   = request.macs[47:0];
    reply_data[103:96]  = 8'h81;
    reply_data[111:104] = 8'h00;
    reply_data[119:112] = REPLY_TAG[15:8];
    reply_data[127:120] = REPLY_TAG[7:0];
    reply_data[135:128] = 8'h88;
    reply_data[143:136] = 8'hB5;
    reply_data[151:144] = request.number[15:8];
    reply_data[159:152] = request.number[7:0];
    reply_data[167:160] = request.opcode | 8'h80;
    reply_data[175:168] = request.flow;
    reply_data[183:176] = {6'd0, status_q};
    for (int k = 0; k < 7; k++) begin
      for (int b = 0; b < 4; b++)
        reply_data[8*(24 + 4*k + b) +: 8] = cnt_data[32*k + 8*(3 - b) +: 8] & {8{read_q}};
    end
  end

  assign reply_request = state == REPLY;
  assign reply_flow    = request.flow[4:0];

  // events
  assign ev_duplicate_command = state == ISSUE && !fresh_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_mgmt_dropped_a <= 1'b0;
      ev_mgmt_dropped_b <= 1'b0;
    end else begin
      ev_mgmt_dropped_a <= arrived[0] & full[0];
      ev_mgmt_dropped_b <= arrived[1] & full[1];
    end
  end

endmodule
