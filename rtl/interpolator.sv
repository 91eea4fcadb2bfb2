// Four-tap, sixteen-phase Lagrange interpolator on beam B.
module interpolator (
  input  logic clk, en, rst, test_en,
  input  logic [3:0][7:0] tap_i, tap_q,
  input  logic [5:0] tag_in,
  input  logic [3:0] phase,
  output logic [7:0] u_i, u_q,
  output logic [5:0] tag_out
);

  // COEFFICIENTS

  // {c3, c2, c1, c0} of phase p, 10-bit signed each
  function automatic logic [39:0] coefficients(input logic [3:0] p);
    case (p)
      4'd0:  return {10'sd0,   10'sd0,   10'sd256, 10'sd0};
      4'd1:  return {-10'sd3,  10'sd16,  10'sd247, -10'sd5};
      4'd2:  return {-10'sd5,  10'sd34,  10'sd236, -10'sd9};
      4'd3:  return {-10'sd8,  10'sd52,  10'sd224, -10'sd12};
      4'd4:  return {-10'sd10, 10'sd70,  10'sd210, -10'sd14};
      4'd5:  return {-10'sd12, 10'sd89,  10'sd195, -10'sd15};
      4'd6:  return {-10'sd14, 10'sd107, 10'sd179, -10'sd16};
      4'd7:  return {-10'sd15, 10'sd126, 10'sd162, -10'sd16};
      4'd8:  return {-10'sd16, 10'sd144, 10'sd144, -10'sd16};
      4'd9:  return {-10'sd16, 10'sd162, 10'sd126, -10'sd15};
      4'd10: return {-10'sd16, 10'sd179, 10'sd107, -10'sd14};
      4'd11: return {-10'sd15, 10'sd195, 10'sd89,  -10'sd12};
      4'd12: return {-10'sd14, 10'sd210, 10'sd70,  -10'sd10};
      4'd13: return {-10'sd12, 10'sd224, 10'sd52,  -10'sd8};
      4'd14: return {-10'sd9,  10'sd236, 10'sd34,  -10'sd5};
      default: return {-10'sd5,  10'sd247, 10'sd16,  -10'sd3};
    endcase
  endfunction

  // ARITHMETIC

  function automatic logic signed [13:0] times_low(input logic signed [9:0] c, input logic [3:0] t);
    return c * $signed({1'b0, t});
  endfunction

  function automatic logic signed [13:0] times_high(input logic signed [9:0] c, input logic signed [3:0] t);
    return c * t;
  endfunction

  // rnd(value, 8) then sat(., 8)
  function automatic logic [7:0] round_saturate(input logic signed [17:0] value);
    logic signed [17:0] biased;
    logic signed [9:0] scaled;
    biased = value + 18'sd128 - 18'(value[17]);
    scaled = 10'(biased >>> 8);
    if (scaled > 10'sd127)
      return 8'h7f;
    else if (scaled < -10'sd128)
      return 8'h80;
    else
      return scaled[7:0];
  endfunction

  // CLOCK GATE

  logic gclk;

  clock_gate u_cg (.clk(clk), .en(en | rst), .test_en(test_en), .gclk(gclk));

  // TAG AND COEFFICIENTS IN FORCE

  // The shadow phase is decoded one cycle ahead on the free-running clock to keep the
  // table out of the multiplier path. It is locked long before its apply bit arrives.
  logic [39:0] shadow_row;

  always_ff @(posedge clk) begin
    shadow_row <= coefficients(phase);
  end

  logic [5:0] tag_1, tag_2;
  logic [39:0] row_now;                         // in force
  logic [39:0] use_row;

  assign use_row = tag_in[0] ? shadow_row : row_now;

  always_ff @(posedge gclk) begin
    if (rst) begin
      tag_1 <= '0;
      tag_2 <= '0;
      tag_out <= '0;
      row_now <= coefficients(4'd0);
    end else begin
      tag_1 <= tag_in;
      tag_2 <= tag_1;
      tag_out <= tag_2;
      row_now <= use_row;
    end
  end

  assert property (@(posedge clk) disable iff (rst) (en && tag_in[0]) |-> $stable(phase));

  // MULTIPLY

  logic signed [13:0] low_i [4], low_q [4], high_i [4], high_q [4];
  logic signed [15:0] low_sum_i, low_sum_q, high_sum_i, high_sum_q;

  always_ff @(posedge gclk) begin
    for (int j = 0; j < 4; j++) begin
      low_i[j] <= times_low(use_row[10*j +: 10], tap_i[j][3:0]);
      low_q[j] <= times_low(use_row[10*j +: 10], tap_q[j][3:0]);
      high_i[j] <= times_high(use_row[10*j +: 10], tap_i[j][7:4]);
      high_q[j] <= times_high(use_row[10*j +: 10], tap_q[j][7:4]);
    end
  end

  always_ff @(posedge gclk) begin
    low_sum_i <= 16'(low_i[0]) + 16'(low_i[1]) + 16'(low_i[2]) + 16'(low_i[3]);
    low_sum_q <= 16'(low_q[0]) + 16'(low_q[1]) + 16'(low_q[2]) + 16'(low_q[3]);
    high_sum_i <= 16'(high_i[0]) + 16'(high_i[1]) + 16'(high_i[2]) + 16'(high_i[3]);
    high_sum_q <= 16'(high_q[0]) + 16'(high_q[1]) + 16'(high_q[2]) + 16'(high_q[3]);
  end

  // SUM, ROUND AND SATURATE

  always_ff @(posedge gclk) begin
    u_i <= round_saturate((18'(high_sum_i) <<< 4) + 18'(low_sum_i));
    u_q <= round_saturate((18'(high_sum_q) <<< 4) + 18'(low_sum_q));
  end

endmodule
