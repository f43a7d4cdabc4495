// Sample register, complex multiply by the NCO phasor (four real products, two stages), rounding to 12 bits
module uls_output_rotator (
  input  logic               clk,
  input  logic signed [15:0] sample_i,
  input  logic signed [15:0] sample_q,
  input  logic signed [12:0] phasor_cos,
  input  logic signed [12:0] phasor_sin,
  output logic signed [11:0] out_i,
  output logic signed [11:0] out_q
);

  // stage 1: sample register
  // The sample is registered on its own before the products, because the wire from the IFFT's
  // transport register across the die and the multiply do not fit in one cycle at SS.
  logic signed [15:0] registered_i;
  logic signed [15:0] registered_q;

  always_ff @(posedge clk) begin
    registered_i <= sample_i;
    registered_q <= sample_q;
  end

  // stage 2: partial products, each phasor part split into a signed high part and an unsigned low part
  // The four real products take no pre-add (I + Q), which does not fit ahead of a product in the
  // cycle at SS even from the sample register.
  logic signed [21:0] cos_i_high;
  logic signed [23:0] cos_i_low;
  logic signed [21:0] cos_q_high;
  logic signed [23:0] cos_q_low;
  logic signed [21:0] sin_i_high;
  logic signed [23:0] sin_i_low;
  logic signed [21:0] sin_q_high;
  logic signed [23:0] sin_q_low;

  always_ff @(posedge clk) begin
    cos_i_high <= registered_i * $signed(phasor_cos[12:7]);
    cos_i_low  <= registered_i * $signed({1'b0, phasor_cos[6:0]});
    cos_q_high <= registered_q * $signed(phasor_cos[12:7]);
    cos_q_low  <= registered_q * $signed({1'b0, phasor_cos[6:0]});
    sin_i_high <= registered_i * $signed(phasor_sin[12:7]);
    sin_i_low  <= registered_i * $signed({1'b0, phasor_sin[6:0]});
    sin_q_high <= registered_q * $signed(phasor_sin[12:7]);
    sin_q_low  <= registered_q * $signed({1'b0, phasor_sin[6:0]});
  end

  // stage 3: sums, I' = C I - S Q and Q' = C Q + S I
  logic signed [31:0] sum_i;
  logic signed [31:0] sum_q;

  always_ff @(posedge clk) begin
    sum_i <= (32'(cos_i_high) <<< 7) + 32'(cos_i_low) - (32'(sin_q_high) <<< 7) - 32'(sin_q_low);
    sum_q <= (32'(cos_q_high) <<< 7) + 32'(cos_q_low) + (32'(sin_i_high) <<< 7) + 32'(sin_i_low);
  end

  // stage 4: scale by 2^-15 (phasor Q1.11 and the 1/16 output scale), round half away from zero, saturate
  logic signed [31:0] biased_i;
  logic signed [31:0] biased_q;
  logic signed [16:0] rounded_i;
  logic signed [16:0] rounded_q;

  assign biased_i  = sum_i + 32'(1 << 14) - 32'(sum_i[31]);
  assign biased_q  = sum_q + 32'(1 << 14) - 32'(sum_q[31]);
  assign rounded_i = 17'(biased_i >>> 15);
  assign rounded_q = 17'(biased_q >>> 15);

  always_ff @(posedge clk) begin
    if (rounded_i > 17'sd2047) begin
      out_i <= 12'sd2047;
    end else if (rounded_i < -17'sd2048) begin
      out_i <= -12'sd2048;
    end else begin
      out_i <= 12'(rounded_i);
    end

    if (rounded_q > 17'sd2047) begin
      out_q <= 12'sd2047;
    end else if (rounded_q < -17'sd2048) begin
      out_q <= -12'sd2048;
    end else begin
      out_q <= 12'(rounded_q);
    end
  end

endmodule
