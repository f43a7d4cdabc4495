// Trigger parser: takes one word a cycle from the MAC FIFO, keeps the RX vector and the
// Common Info, scans the User Info list for our AID12 and runs the FCS over the MPDU.
// User Info fields of a Basic trigger are six octets, so their phase within a word repeats
// every three words and each word completes one or two fields. After the last word the input
// stops for four cycles while the FCS finishes the partial word and the verdict is registered.
// A packet whose head the MAC interface marks as the PSDU is forwarded to the LDPC encoder, or
// discarded when its response has ended with a drain.
module uls_trigger_parser (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [63:0]             rx_data,
  input  logic [7:0]              rx_keep,
  input  logic                    rx_last,
  input  logic                    rx_psdu,
  input  logic                    rx_valid,
  output logic                    rx_ready,

  input  logic [11:0]             cfg_aid,
  input  logic                    cfg_enable,

  output logic                    trig_valid,
  output uls_pkg::trig_info_t     trig_info,
  output logic                    trig_reject,
  output logic [3:0]              reject_code,
  output logic                    trig_last_word,

  input  logic                    payload_open,
  input  logic                    drain_req,
  input  logic                    mac_flush,

  output logic [63:0]             psdu_data,
  output logic [7:0]              psdu_keep,
  output logic                    psdu_last,
  output logic                    psdu_valid,
  input  logic                    psdu_ready
);

  localparam logic [3:0]  REJECT_FCS         = 4'd1;
  localparam logic [3:0]  REJECT_MALFORMED   = 4'd2;
  localparam logic [3:0]  REJECT_NOT_TRIGGER = 4'd3;
  localparam logic [3:0]  REJECT_NOT_BASIC   = 4'd4;
  localparam logic [3:0]  REJECT_NO_MATCH    = 4'd5;

  localparam logic [11:0] AID_SPECIAL        = 12'd2007;
  localparam logic [11:0] AID_PADDING        = 12'd4095;
  localparam logic [7:0]  FC_TRIGGER         = 8'h24;
  localparam logic [31:0] CRC_RESIDUE        = 32'hDEBB20E3;

  // reflected CRC-32 over the low bits of data, first bit in bit 0
  function automatic logic [31:0] crc_update(input logic [31:0] crc, input logic [63:0] data,
                                             input int bits);
    logic [31:0] state;
    logic        feedback;
    state = crc;
    for (int i = 0; i < bits; i++) begin
      feedback = state[0] ^ data[i];
      state    = (state >> 1) ^ ({32{feedback}} & 32'hEDB88320);
    end
    return state;
  endfunction

  // packet framing
  // The MAC interface marks the head of the first packet that the MAC starts after a request
  // transfer, and holds the next request until that head has reached us. So at most one marked
  // packet is outstanding, and a drain applies to it alone: to the rest of it when it is under
  // way, to all of it when it has not arrived, and to nothing when it has already passed.
  logic fire;
  logic head;
  logic in_packet;
  logic packet_psdu;
  logic packet_drop;
  logic payload_open_q;
  logic psdu_seen;
  logic drain_pending;
  logic own_head;
  logic psdu_word;
  logic drop_word;
  logic forward;
  logic parse;
  logic skid_valid;
  logic deciding;

  assign fire      = rx_valid & rx_ready;
  assign head      = fire & ~in_packet;
  assign own_head  = head & rx_psdu & ~drain_pending;
  assign psdu_word = in_packet ? packet_psdu : rx_psdu;
  assign drop_word = psdu_word & (drain_req | (in_packet ? packet_drop : drain_pending));
  assign forward   = fire & psdu_word & ~drop_word;
  assign parse     = fire & ~psdu_word;
  assign rx_ready  = ~skid_valid & ~deciding & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n || mac_flush) begin
      in_packet      <= 1'b0;
      packet_psdu    <= 1'b0;
      packet_drop    <= 1'b0;
      payload_open_q <= 1'b0;
      psdu_seen      <= 1'b0;
      drain_pending  <= 1'b0;
    end else begin
      payload_open_q <= payload_open;
      if (fire) begin
        in_packet   <= ~rx_last;
        packet_psdu <= psdu_word;
        packet_drop <= drop_word;
      end else if (drain_req) begin
        packet_drop <= 1'b1;
      end

      // own PSDU head seen since the payload opened
      if (payload_open && !payload_open_q) begin
        psdu_seen <= 1'b0;
      end else if (own_head) begin
        psdu_seen <= 1'b1;
      end

      // drain of a PSDU that has not arrived
      if (drain_req && !psdu_seen && !own_head) begin
        drain_pending <= 1'b1;
      end else if (head && rx_psdu) begin
        drain_pending <= 1'b0;
      end
    end
  end

  // PSDU output with a skid register
  logic [72:0] skid_word;
  logic        out_free;

  assign out_free = ~psdu_valid | psdu_ready;

  always_ff @(posedge clk) begin
    if (out_free) begin
      if (skid_valid) begin
        {psdu_last, psdu_keep, psdu_data} <= skid_word;
      end else begin
        {psdu_last, psdu_keep, psdu_data} <= {rx_last, rx_keep, rx_data};
      end
    end
    if (forward && !out_free) begin
      skid_word <= {rx_last, rx_keep, rx_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || mac_flush || drain_req) begin
      psdu_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      psdu_valid <= skid_valid | forward;
      skid_valid <= 1'b0;
    end else if (forward) begin
      skid_valid <= 1'b1;
    end
  end

  // word count within the trigger packet, RX vector is word 0
  logic [9:0] word_index;
  logic [9:0] index;
  logic       index_full;

  assign index = in_packet ? word_index : 10'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || mac_flush) begin
      word_index <= 10'd0;
      index_full <= 1'b0;
    end else if (parse) begin
      if (index != 10'd1023) begin
        word_index <= index + 10'd1;
      end
      index_full <= (index == 10'd1023) | (index_full & in_packet);
    end
  end

  // RX vector, Frame Control and Common Info
  logic [31:0] eof_time;
  logic [15:0] cfo;
  logic [7:0]  rssi;
  logic [7:0]  frame_control;
  logic [63:0] common;

  always_ff @(posedge clk) begin
    if (parse && index == 10'd0) begin
      eof_time <= rx_data[31:0];
      cfo      <= rx_data[47:32];
      rssi     <= rx_data[55:48];
    end
    if (parse && index == 10'd1) begin
      frame_control <= rx_data[7:0];
    end
    if (parse && index == 10'd3) begin
      common <= rx_data;
    end
  end

  // User Info candidates
  logic [1:0]  phase;
  logic [31:0] carry;
  logic [39:0] field_a;
  logic [39:0] field_b;
  logic [12:0] word_base;
  logic [12:0] end_a;
  logic [12:0] end_b;
  logic        scan;
  logic        special_expected;
  logic        first_field;
  logic        a_padding;
  logic        a_match;
  logic        b_padding;
  logic        b_match;
  logic        found;
  logic        padding_seen;
  logic        special_ok;
  logic [39:0] found_field;
  logic [12:0] found_end;

  assign word_base = {index - 10'd1, 3'b000};

  always_comb begin
    field_a = rx_data[39:0];
    end_a   = word_base + 13'd6;
    case (phase)
      2'd1: begin
        field_a = {rx_data[23:0], carry[15:0]};
        end_a   = word_base + 13'd4;
      end
      2'd2: begin
        field_a = {rx_data[7:0], carry};
        end_a   = word_base + 13'd2;
      end
      default: ;
    endcase
  end

  assign field_b          = rx_data[55:16];
  assign end_b            = word_base + 13'd8;
  assign special_expected = ~common[55];
  assign first_field      = (index == 10'd4);
  assign scan             = parse & (index >= 10'd4) & ~found & ~padding_seen;
  assign a_padding        = (field_a[11:0] == AID_PADDING);
  assign a_match          = (field_a[11:0] == cfg_aid) & ~(first_field & special_expected);
  assign b_padding        = (field_b[11:0] == AID_PADDING) & (phase == 2'd2);
  assign b_match          = (field_b[11:0] == cfg_aid) & (phase == 2'd2);

  always_ff @(posedge clk) begin
    if (parse) begin
      carry <= (phase == 2'd0) ? {16'd0, rx_data[63:48]} : rx_data[63:32];
    end
    if (scan && a_match) begin
      found_field <= field_a;
      found_end   <= end_a;
    end else if (scan && !a_padding && b_match) begin
      found_field <= field_b;
      found_end   <= end_b;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || mac_flush || (parse && index == 10'd0)) begin
      phase        <= 2'd0;
      found        <= 1'b0;
      padding_seen <= 1'b0;
      special_ok   <= 1'b0;
    end else if (parse && index >= 10'd4) begin
      phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
      if (first_field && special_expected) begin
        special_ok <= (field_a[11:0] == AID_SPECIAL);
      end
      if (scan) begin
        found        <= a_match | (~a_padding & b_match);
        padding_seen <= ~a_match & (a_padding | (~b_match & b_padding));
      end
    end
  end

  // FCS over full words, then the partial last word in 4, 2 and 1 octets
  logic [31:0] crc;
  logic [63:0] tail_data;
  logic [2:0]  tail_bytes;
  logic [2:0]  step;
  logic        keep_error;
  logic        keep_full;
  logic [3:0]  last_bytes;
  logic [13:0] mpdu_length;

  assign keep_full = (rx_keep == 8'hFF);

  always_comb begin
    last_bytes = 4'd0;
    for (int i = 0; i < 8; i++) begin
      if (rx_keep[i]) begin
        last_bytes = 4'(i + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (parse && index == 10'd0) begin
      crc <= 32'hFFFFFFFF;
    end else if (parse && (!rx_last || keep_full)) begin
      crc <= crc_update(crc, rx_data, 64);
    end else if (step == 3'd1 && tail_bytes[2]) begin
      crc <= crc_update(crc, tail_data, 32);
    end else if (step == 3'd2 && tail_bytes[1]) begin
      crc <= crc_update(crc, tail_data, 16);
    end else if (step == 3'd3 && tail_bytes[0]) begin
      crc <= crc_update(crc, tail_data, 8);
    end

    if (parse && rx_last) begin
      tail_data   <= rx_data;
      tail_bytes  <= keep_full ? 3'd0 : last_bytes[2:0];
      mpdu_length <= (index == 10'd0) ? 14'd0 : {1'b0, word_base} + {10'd0, last_bytes};
    end else if (step == 3'd1 && tail_bytes[2]) begin
      tail_data <= tail_data >> 32;
    end else if (step == 3'd2 && tail_bytes[1]) begin
      tail_data <= tail_data >> 16;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || mac_flush) begin
      step       <= 3'd0;
      deciding   <= 1'b0;
      keep_error <= 1'b0;
    end else begin
      if (parse && index == 10'd0) begin
        keep_error <= 1'b0;
      end else if (parse && ((!rx_last && !keep_full) || (rx_last && rx_keep != 8'((9'd1 << last_bytes) - 9'd1)) || rx_keep == 8'd0)) begin
        keep_error <= 1'b1;
      end
      if (parse && rx_last) begin
        step     <= 3'd1;
        deciding <= 1'b1;
      end else if (step == 3'd4) begin
        step     <= 3'd0;
        deciding <= 1'b0;
      end else if (step != 3'd0) begin
        step <= step + 3'd1;
      end
    end
  end

  // verdict
  logic       header_error;
  logic       special_error;
  logic       match;
  logic       accept;
  logic [3:0] verdict;
  logic       fresh_packet;

  // The length checks are registered. Their inputs are last written with the last word, and
  // the verdict is read three cycles later.
  always_ff @(posedge clk) begin
    header_error  <= index_full | keep_error | (mpdu_length < 14'd28);
    special_error <= special_expected & (~special_ok | (mpdu_length < 14'd34));
    match         <= found & ({1'b0, found_end} + 14'd4 <= mpdu_length);
  end

  always_comb begin
    verdict = 4'd0;
    if (header_error) begin
      verdict = REJECT_MALFORMED;
    end else if (crc != CRC_RESIDUE) begin
      verdict = REJECT_FCS;
    end else if (frame_control != FC_TRIGGER) begin
      verdict = REJECT_NOT_TRIGGER;
    end else if (common[3:0] != 4'd0) begin
      verdict = REJECT_NOT_BASIC;
    end else if (special_error) begin
      verdict = REJECT_MALFORMED;
    end else if (!match) begin
      verdict = REJECT_NO_MATCH;
    end
  end

  assign accept       = (step == 3'd4) & (verdict == 4'd0);
  assign fresh_packet = parse & rx_last;

  always_ff @(posedge clk) begin
    if (!rst_n || mac_flush) begin
      trig_valid     <= 1'b0;
      trig_reject    <= 1'b0;
      trig_last_word <= 1'b0;
    end else begin
      trig_valid     <= accept;
      trig_reject    <= (step == 3'd4) & (verdict != 4'd0);
      trig_last_word <= fresh_packet;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reject_code <= 4'd0;
    end else if (step == 3'd4 && verdict != 4'd0) begin
      reject_code <= verdict;
    end
  end

  // trig_info, held until the next accepted trigger
  always_ff @(posedge clk) begin
    if (accept) begin
      trig_info.eht               <= ~common[54];
      trig_info.trigger_type      <= common[3:0];
      trig_info.ul_length         <= common[15:4];
      trig_info.more_tf           <= common[16];
      trig_info.cs_required       <= common[17];
      trig_info.ul_bw             <= common[19:18];
      trig_info.gi_ltf_type       <= common[21:20];
      trig_info.mu_mimo_ltf_mode  <= common[22];
      trig_info.num_ltf           <= common[25:23];
      trig_info.ul_stbc           <= common[26];
      trig_info.ldpc_extra        <= common[27];
      trig_info.ap_tx_power       <= common[33:28];
      trig_info.pre_fec_pad       <= common[35:34];
      trig_info.pe_disambiguity   <= common[36];
      trig_info.ul_spatial_reuse  <= common[52:37];
      trig_info.doppler           <= common[53];
      trig_info.ul_siga2_reserved <= common[62:54];
      trig_info.ru_alloc          <= found_field[19:12];
      trig_info.fec_ldpc          <= found_field[20];
      trig_info.mcs               <= found_field[24:21];
      trig_info.dcm               <= found_field[25] & common[54];
      trig_info.ss_alloc          <= found_field[31:26];
      trig_info.target_rssi       <= found_field[38:32];
      trig_info.ps160             <= found_field[39] & ~common[54];
      trig_info.eof_time          <= eof_time;
      trig_info.cfo               <= cfo;
      trig_info.rssi              <= rssi;
    end
  end

endmodule
