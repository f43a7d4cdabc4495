// Phase to phasor: octant table with a first-order correction, six stages
module uls_output_nco (
  input  logic               clk,
  input  logic               advance,
  input  logic [19:0]        phase,
  output logic signed [12:0] phasor_cos,
  output logic signed [12:0] phasor_sin
);

  // stage 1: phase of the sample being read
  logic [19:0] phase_q;

  always_ff @(posedge clk) begin
    if (advance) begin
      phase_q <= phase;
    end
  end

  // stage 2: fold into the first octant
  // The fold has a stage of its own so that the phasor arrives with its sample, which the rotator
  // registers once more ahead of its products.
  logic [1:0]  quadrant_2;
  logic        mirror_2;
  logic [16:0] octant_angle_2;

  always_ff @(posedge clk) begin
    quadrant_2     <= phase_q[19:18];
    mirror_2       <= phase_q[17];
    octant_angle_2 <= phase_q[17] ? ~phase_q[16:0] : phase_q[16:0];
  end

  // stage 3: table look-up, residual angle
  // The residual is scaled by 1608/256 (2 pi less 0.03 percent) so that residual * 2^-17 is the angle in radians.
  logic [11:0] table_cos;
  logic [11:0] table_sin;
  logic [21:0] residual_scaled;

  assign residual_scaled = (22'(octant_angle_2[10:0]) << 10) + (22'(octant_angle_2[10:0]) << 9)
                         + (22'(octant_angle_2[10:0]) << 6) + (22'(octant_angle_2[10:0]) << 3);

  uls_output_phasor_rom u_rom (
    .index     (octant_angle_2[16:11]),
    .cos_value (table_cos),
    .sin_value (table_sin)
  );

  logic [1:0]  quadrant_3;
  logic        mirror_3;
  logic [11:0] cos_3;
  logic [11:0] sin_3;
  logic [10:0] residual_3;

  always_ff @(posedge clk) begin
    quadrant_3 <= quadrant_2;
    mirror_3   <= mirror_2;
    cos_3      <= table_cos;
    sin_3      <= table_sin;
    residual_3 <= residual_scaled[21:11];
  end

  // stage 4: correction products, residual split in two
  logic [1:0]  quadrant_4;
  logic        mirror_4;
  logic [11:0] cos_4;
  logic [11:0] sin_4;
  logic [16:0] sin_high_4;
  logic [17:0] sin_low_4;
  logic [16:0] cos_high_4;
  logic [17:0] cos_low_4;

  always_ff @(posedge clk) begin
    quadrant_4 <= quadrant_3;
    mirror_4   <= mirror_3;
    cos_4      <= cos_3;
    sin_4      <= sin_3;
    sin_high_4 <= residual_3[10:6] * sin_3;
    sin_low_4  <= residual_3[5:0] * sin_3;
    cos_high_4 <= residual_3[10:6] * cos_3;
    cos_low_4  <= residual_3[5:0] * cos_3;
  end

  // stage 5: round the corrections
  logic [22:0] sin_product;
  logic [22:0] cos_product;

  assign sin_product = (23'(sin_high_4) << 6) + 23'(sin_low_4) + 23'(1 << 16);
  assign cos_product = (23'(cos_high_4) << 6) + 23'(cos_low_4) + 23'(1 << 16);

  logic [1:0]  quadrant_5;
  logic        mirror_5;
  logic [11:0] cos_5;
  logic [11:0] sin_5;
  logic [5:0]  sin_correction_5;
  logic [5:0]  cos_correction_5;

  always_ff @(posedge clk) begin
    quadrant_5       <= quadrant_4;
    mirror_5         <= mirror_4;
    cos_5            <= cos_4;
    sin_5            <= sin_4;
    sin_correction_5 <= sin_product[22:17];
    cos_correction_5 <= cos_product[22:17];
  end

  // stage 6: rotate the table point by the residual and place it in the quadrant
  logic signed [12:0] rotated_cos;
  logic signed [12:0] rotated_sin;

  assign rotated_cos = mirror_5 ? 13'(sin_5) + 13'(cos_correction_5) : 13'(cos_5) - 13'(sin_correction_5);
  assign rotated_sin = mirror_5 ? 13'(cos_5) - 13'(sin_correction_5) : 13'(sin_5) + 13'(cos_correction_5);

  always_ff @(posedge clk) begin
    case (quadrant_5)
      2'd0: begin
        phasor_cos <= rotated_cos;
        phasor_sin <= rotated_sin;
      end
      2'd1: begin
        phasor_cos <= -rotated_sin;
        phasor_sin <= rotated_cos;
      end
      2'd2: begin
        phasor_cos <= -rotated_cos;
        phasor_sin <= -rotated_sin;
      end
      default: begin
        phasor_cos <= rotated_sin;
        phasor_sin <= -rotated_cos;
      end
    endcase
  end

endmodule
