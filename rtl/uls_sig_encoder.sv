// Signal field encoder for L-SIG, RL-SIG, HE-SIG-A and U-SIG of a TB PPDU.
// Each request names one SIG symbol. We assemble the field from the trigger and BSS colour that
// the sequencer holds for the response, add parity or CRC and tail, run the rate 1/2 BCC over
// the whole field and interleave the requested half, which then waits on sig_bits for the mapper.
module uls_sig_encoder (
  input  logic                 clk,
  input  logic                 rst_n,
  input  uls_pkg::trig_info_t  trig,
  input  logic [5:0]           bss_color,
  input  logic                 req_valid,
  input  uls_pkg::field_t      req_field,
  input  logic                 req_index,
  input  logic                 flush,
  output logic                 busy,
  output logic                 sig_valid,
  input  logic                 sig_ready,
  output logic [51:0]          sig_bits
);

  import uls_pkg::*;

  // no duration information in the TXOP subfield
  localparam logic [6:0] TXOP_UNSPECIFIED = 7'd127;

  // U-SIG disregard and validate bits at their default values
  localparam logic [5:0] USIG_DISREGARD1 = 6'b111111;
  localparam logic [4:0] USIG_DISREGARD2 = 5'b11111;

  // CRC of HE-SIG-A and U-SIG over 42 bits, c7 first
  function automatic logic [3:0] sig_crc(input logic [41:0] bits);
    logic [7:0] state;
    logic       feedback;
    state = 8'hff;
    for (int n = 0; n < 42; n++) begin
      feedback = bits[n] ^ state[7];
      state    = {state[6:2], state[1] ^ feedback, state[0] ^ feedback, feedback};
    end
    sig_crc = {~state[4], ~state[5], ~state[6], ~state[7]};
  endfunction

  // BCC rate 1/2, K = 7, generators 133 and 171 (octal), A before B
  function automatic logic [103:0] bcc_encode(input logic [51:0] bits);
    logic [6:0] window;
    window = '0;
    for (int n = 0; n < 52; n++) begin
      window = {window[5:0], bits[n]};
      bcc_encode[2 * n]     = window[0] ^ window[2] ^ window[3] ^ window[5] ^ window[6];
      bcc_encode[2 * n + 1] = window[0] ^ window[1] ^ window[2] ^ window[3] ^ window[6];
    end
  endfunction

  // BPSK interleavers for 48 and 52 coded bits
  function automatic logic [47:0] interleave48(input logic [47:0] coded);
    for (int k = 0; k < 48; k++) begin
      interleave48[3 * (k % 16) + k / 16] = coded[k];
    end
  endfunction

  function automatic logic [51:0] interleave52(input logic [51:0] coded);
    for (int k = 0; k < 52; k++) begin
      interleave52[4 * (k % 13) + k / 13] = coded[k];
    end
  endfunction

  // request kinds
  typedef enum logic [1:0] {
    KIND_LSIG = 2'd0,
    KIND_HESIGA = 2'd1,
    KIND_USIG = 2'd2
  } kind_t;

  kind_t       req_kind;
  logic        assemble_valid;
  kind_t       assemble_kind;
  logic        assemble_index;
  logic [41:0] assemble_bits;
  logic        crc_valid;
  kind_t       crc_kind;
  logic        crc_index;
  logic [51:0] crc_bits;
  logic [103:0] coded;
  logic [47:0] legacy_symbol;
  logic [51:0] long_symbol;
  logic [23:0] lsig_word;
  logic [41:0] hesiga_word;
  logic [41:0] usig_word;

  always_comb begin
    case (req_field)
      FIELD_HESIGA: req_kind = KIND_HESIGA;
      FIELD_USIG:   req_kind = KIND_USIG;
      default:      req_kind = KIND_LSIG;
    endcase
  end

  // L-SIG at 6 Mb/s with LENGTH from UL Length
  always_comb begin
    lsig_word        = '0;
    lsig_word[3:0]   = 4'b1011;
    lsig_word[16:5]  = trig.ul_length;
    lsig_word[17]    = ^lsig_word[16:0];
  end

  // HE-SIG-A of the HE TB PPDU, bits 0 to 41
  always_comb begin
    hesiga_word        = '0;
    hesiga_word[0]     = 1'b0;
    hesiga_word[6:1]   = bss_color;
    hesiga_word[22:7]  = trig.ul_spatial_reuse;
    hesiga_word[23]    = 1'b1;
    hesiga_word[25:24] = trig.ul_bw;
    hesiga_word[32:26] = TXOP_UNSPECIFIED;
    hesiga_word[41:33] = trig.ul_siga2_reserved;
  end

  // U-SIG of the EHT TB PPDU, bits 0 to 41
  always_comb begin
    usig_word        = '0;
    usig_word[2:0]   = 3'd0;
    usig_word[5:3]   = {1'b0, trig.ul_bw};
    usig_word[6]     = 1'b1;
    usig_word[12:7]  = bss_color;
    usig_word[19:13] = TXOP_UNSPECIFIED;
    usig_word[25:20] = USIG_DISREGARD1;
    usig_word[27:26] = 2'd0;
    usig_word[28]    = 1'b1;
    usig_word[36:29] = trig.ul_spatial_reuse[7:0];
    usig_word[41:37] = USIG_DISREGARD2;
  end

  // assembly stage
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      assemble_valid <= 1'b0;
    end else begin
      assemble_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid) begin
      assemble_kind  <= req_kind;
      assemble_index <= req_index;
      case (req_kind)
        KIND_HESIGA: assemble_bits <= hesiga_word;
        KIND_USIG:   assemble_bits <= usig_word;
        default:     assemble_bits <= {18'd0, lsig_word};
      endcase
    end
  end

  // CRC and tail stage
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      crc_valid <= 1'b0;
    end else begin
      crc_valid <= assemble_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (assemble_valid) begin
      crc_kind  <= assemble_kind;
      crc_index <= assemble_index;
      if (assemble_kind == KIND_LSIG) begin
        crc_bits <= {28'd0, assemble_bits[23:0]};
      end else begin
        crc_bits <= {6'd0, sig_crc(assemble_bits), assemble_bits};
      end
    end
  end

  // coding and interleaving stage
  assign coded         = bcc_encode(crc_bits);
  assign legacy_symbol = interleave48(coded[47:0]);
  assign long_symbol   = crc_index ? interleave52(coded[103:52]) : interleave52(coded[51:0]);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      sig_valid <= 1'b0;
    end else if (crc_valid) begin
      sig_valid <= 1'b1;
    end else if (sig_ready) begin
      sig_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (crc_valid) begin
      if (crc_kind == KIND_LSIG) begin
        sig_bits <= {4'd0, legacy_symbol};
      end else begin
        sig_bits <= long_symbol;
      end
    end
  end

  assign busy = assemble_valid | crc_valid | sig_valid;

endmodule
