// Fallback vector scaler

module mtme_fallback_scaler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [15:0] mv_x,
  input  logic [15:0] mv_y,
  input  logic [4:0]  td,
  input  logic        inter,
  input  logic [4:0]  tb,
  output logic        ready,
  output logic        done,
  output logic [13:0] center_x,
  output logic [13:0] center_y
);

  typedef enum logic [2:0] {
    IDLE,
    DIVIDE,
    SCALE,
    CLIP,
    MULTIPLY,
    ROUND,
    CENTER
  } state_t;

  state_t             state;
  logic [4:0]         step;
  logic [4:0]         td_negated;
  logic [4:0]         tb_negated;
  logic [15:0]        mv_x_negated;
  logic [15:0]        mv_y_negated;
  logic [4:0]         divisor;
  logic [3:0]         remainder;
  logic [17:0]        quotient;
  logic [3:0]         tb_magnitude;
  logic               factor_negative;
  logic [15:0]        magnitude_x;
  logic [15:0]        magnitude_y;
  logic               sign_x;
  logic               sign_y;
  logic               dsf_negative;
  logic [12:0]        multiplicand;
  logic [29:0]        accumulator_x;
  logic [29:0]        accumulator_y;
  logic signed [15:0] scaled_x;
  logic signed [15:0] scaled_y;

  logic [4:0]         trial;
  logic               quotient_bit;
  logic signed [23:0] factor_shifted;
  logic [12:0]        factor_negated;
  logic [12:0]        dsf_magnitude;
  logic [14:0]        partial_x;
  logic [14:0]        partial_y;
  logic [21:0]        rounded_x;
  logic [21:0]        rounded_y;
  logic [15:0]        rounded_x_negated;
  logic [15:0]        rounded_y_negated;
  logic signed [16:0] offset_x;
  logic signed [16:0] offset_y;
  logic signed [14:0] full_pel_x;
  logic signed [14:0] full_pel_y;

  assign ready = state == IDLE;

  // Operand magnitudes
  assign td_negated = -td;
  assign tb_negated = -tb;
  assign mv_x_negated = -mv_x;
  assign mv_y_negated = -mv_y;

  // Restoring divide step
  assign trial = {remainder, quotient[14]} - divisor;
  assign quotient_bit = {remainder, quotient[14]} >= divisor;

  // Clip the distance scale factor and take its magnitude
  assign factor_shifted = {{10{accumulator_x[19]}}, accumulator_x[19:6]};
  assign factor_negated = -factor_shifted[12:0];

  always_comb begin
    if (factor_shifted > 24'sd4095) begin
      dsf_magnitude = 13'd4095;
    end else if (factor_shifted < -24'sd4096) begin
      dsf_magnitude = 13'd4096;
    end else if (factor_shifted[23]) begin
      dsf_magnitude = factor_negated;
    end else begin
      dsf_magnitude = factor_shifted[12:0];
    end
  end

  // Add the multiplicand into the upper half, which then shifts right
  assign partial_x = {1'b0, accumulator_x[29:16]} + (magnitude_x[0] ? {2'b00, multiplicand} : 15'd0);
  assign partial_y = {1'b0, accumulator_y[29:16]} + (magnitude_y[0] ? {2'b00, multiplicand} : 15'd0);

  // Rounded magnitudes, the accumulators having started at 127
  assign rounded_x = accumulator_x[29:8];
  assign rounded_y = accumulator_y[29:8];
  assign rounded_x_negated = -rounded_x[15:0];
  assign rounded_y_negated = -rounded_y[15:0];

  // Full-pel center
  assign offset_x = {scaled_x[15], scaled_x} + 17'sd2;
  assign offset_y = {scaled_y[15], scaled_y} + 17'sd2;
  assign full_pel_x = offset_x[16:2];
  assign full_pel_y = offset_y[16:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= 5'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          step <= 5'd0;
          if (start && (!inter || (td == 5'd0) || (td == tb))) begin
            state <= CENTER;
          end else if (start) begin
            state <= DIVIDE;
          end
        end
        DIVIDE: begin
          step <= step + 5'd1;
          if (step == 5'd14) begin
            step <= 5'd0;
            state <= SCALE;
          end
        end
        SCALE: begin
          step <= step + 5'd1;
          if (step == 5'd3) begin
            state <= CLIP;
          end
        end
        CLIP: begin
          step <= 5'd0;
          state <= MULTIPLY;
        end
        MULTIPLY: begin
          step <= step + 5'd1;
          if (step == 5'd15) begin
            state <= ROUND;
          end
        end
        ROUND: begin
          state <= CENTER;
        end
        CENTER: begin
          done <= 1'b1;
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Datapath registers
  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        if (start) begin
          divisor <= td[4] ? td_negated : td;
          remainder <= 4'd0;
          quotient <= {3'b000, 15'd16384 + {11'd0, td[4] ? td_negated[4:1] : td[4:1]}};
          tb_magnitude <= tb[4] ? tb_negated[3:0] : tb[3:0];
          factor_negative <= tb[4] ^ td[4];
          sign_x <= mv_x[15];
          sign_y <= mv_y[15];
          magnitude_x <= mv_x[15] ? mv_x_negated : mv_x;
          magnitude_y <= mv_y[15] ? mv_y_negated : mv_y;
          accumulator_x <= 30'd32;
          if (!inter || (td == 5'd0)) begin
            scaled_x <= 16'sd0;
            scaled_y <= 16'sd0;
          end else begin
            scaled_x <= mv_x;
            scaled_y <= mv_y;
          end
        end
      end
      DIVIDE: begin
        if (quotient_bit) begin
          remainder <= trial[3:0];
        end else begin
          remainder <= {remainder[2:0], quotient[14]};
        end
        quotient <= {3'b000, quotient[13:0], quotient_bit};
      end
      SCALE: begin
        if (tb_magnitude[0] && factor_negative) begin
          accumulator_x[19:0] <= accumulator_x[19:0] - {2'b00, quotient};
        end else if (tb_magnitude[0]) begin
          accumulator_x[19:0] <= accumulator_x[19:0] + {2'b00, quotient};
        end
        quotient <= {quotient[16:0], 1'b0};
        tb_magnitude <= {1'b0, tb_magnitude[3:1]};
      end
      CLIP: begin
        dsf_negative <= factor_shifted[23];
        multiplicand <= dsf_magnitude;
        accumulator_x <= {14'd127, 16'd0};
        accumulator_y <= {14'd127, 16'd0};
      end
      MULTIPLY: begin
        accumulator_x <= {partial_x, accumulator_x[15:1]};
        accumulator_y <= {partial_y, accumulator_y[15:1]};
        magnitude_x <= {1'b0, magnitude_x[15:1]};
        magnitude_y <= {1'b0, magnitude_y[15:1]};
      end
      ROUND: begin
        if (dsf_negative ^ sign_x) begin
          scaled_x <= (rounded_x > 22'd32768) ? 16'sh8000 : rounded_x_negated;
        end else begin
          scaled_x <= (rounded_x > 22'd32767) ? 16'sh7FFF : rounded_x[15:0];
        end
        if (dsf_negative ^ sign_y) begin
          scaled_y <= (rounded_y > 22'd32768) ? 16'sh8000 : rounded_y_negated;
        end else begin
          scaled_y <= (rounded_y > 22'd32767) ? 16'sh7FFF : rounded_y[15:0];
        end
      end
      default: begin
      end
    endcase
  end

  // Final center clips
  always_ff @(posedge clk) begin
    if (state == CENTER) begin
      if (full_pel_x > 15'sd8185) begin
        center_x <= 14'sd8185;
      end else if (full_pel_x < -15'sd8186) begin
        center_x <= -14'sd8186;
      end else begin
        center_x <= full_pel_x[13:0];
      end
      if (full_pel_y > 15'sd8187) begin
        center_y <= 14'sd8187;
      end else if (full_pel_y < -15'sd8188) begin
        center_y <= -14'sd8188;
      end else begin
        center_y <= full_pel_y[13:0];
      end
    end
  end

endmodule
