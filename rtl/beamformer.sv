// Forms beams A and B from the four subarray streams.
module beamformer (
  input  logic clk,
  input  logic [1:0] en,                        // [0] beam A half, [1] beam B half
  input  logic [1:0] rst,
  input  logic test_en,
  input  logic [3:0][9:0] sub_i, sub_q,
  input  logic [5:0] tag_in,
  input  logic [3:0][7:0] wa_i, wa_q, wb_i, wb_q,
  input  logic [3:0] sh_a, sh_b,
  output logic [7:0] a_i, a_q, b_i, b_q,
  output logic [5:0] tag_out
);

  // ARITHMETIC

  function automatic logic signed [13:0] times_low(input logic signed [9:0] x, input logic [3:0] w);
    return 14'(x * $signed({1'b0, w}));
  endfunction

  function automatic logic signed [13:0] times_high(input logic signed [9:0] x, input logic signed [3:0] w);
    return 14'(x * w);
  endfunction

  function automatic logic signed [17:0] join_halves(input logic signed [13:0] high, input logic signed [13:0] low);
    return (18'(high) <<< 4) + 18'(low);
  endfunction

  // rnd(value, shift) then sat(., 8)
  function automatic logic [7:0] round_saturate(input logic signed [20:0] value, input logic [3:0] shift);
    logic [21:0] half;
    logic signed [21:0] biased;
    logic signed [21:0] scaled;
    half = (shift == 4'd0) ? 22'd0 : (22'd1 << (shift - 4'd1));
    biased = 22'(value) + $signed(half) - 22'(value[20] && shift != 4'd0);
    scaled = biased >>> shift;
    if (scaled > 22'sd127)
      return 8'h7f;
    else if (scaled < -22'sd128)
      return 8'h80;
    else
      return scaled[7:0];
  endfunction

  // CLOCK GATES

  logic [1:0] gclk;

  clock_gate u_cg_a (.clk(clk), .en(en[0] | rst[0]), .test_en(test_en), .gclk(gclk[0]));
  clock_gate u_cg_b (.clk(clk), .en(en[1] | rst[1]), .test_en(test_en), .gclk(gclk[1]));

  // TAG PIPELINE

  logic [5:0] tag_1, tag_2, tag_3;

  always_ff @(posedge gclk[0]) begin
    if (rst[0]) begin
      tag_1 <= '0;
      tag_2 <= '0;
      tag_3 <= '0;
      tag_out <= '0;
    end else begin
      tag_1 <= tag_in;
      tag_2 <= tag_1;
      tag_3 <= tag_2;
      tag_out <= tag_3;
    end
  end

  // BEAMS

  for (genvar beam = 0; beam < 2; beam++) begin : g_beam
    logic [3:0][7:0] shadow_i, shadow_q;
    logic [3:0] shadow_shift;

    logic [3:0][7:0] weight_i, weight_q;        // in force
    logic [3:0][7:0] use_i, use_q;
    logic [3:0] shift;                          // in force
    logic [3:0] use_shift;

    logic signed [13:0] low_ii [4], low_qq [4], low_iq [4], low_qi [4];
    logic signed [13:0] high_ii [4], high_qq [4], high_iq [4], high_qi [4];
    logic signed [18:0] part_re [4], part_im [4];
    logic signed [20:0] sum_re, sum_im;
    logic [3:0] sum_shift;
    logic [7:0] beam_i, beam_q;

    assign shadow_i = (beam == 0) ? wa_i : wb_i;
    assign shadow_q = (beam == 0) ? wa_q : wb_q;
    assign shadow_shift = (beam == 0) ? sh_a : sh_b;

    // Settings in force
    assign use_i = tag_in[0] ? shadow_i : weight_i;
    assign use_q = tag_in[0] ? shadow_q : weight_q;
    assign use_shift = tag_2[0] ? shadow_shift : shift;

    always_ff @(posedge gclk[beam]) begin
      if (rst[beam]) begin
        weight_i <= '0;
        weight_q <= '0;
        shift <= '0;
      end else begin
        weight_i <= use_i;
        weight_q <= use_q;
        shift <= use_shift;
      end
    end

    // Multiply, first cycle
    always_ff @(posedge gclk[beam]) begin
      for (int k = 0; k < 4; k++) begin
        low_ii[k] <= times_low(sub_i[k], use_i[k][3:0]);
        low_qq[k] <= times_low(sub_q[k], use_q[k][3:0]);
        low_iq[k] <= times_low(sub_q[k], use_i[k][3:0]);
        low_qi[k] <= times_low(sub_i[k], use_q[k][3:0]);
        high_ii[k] <= times_high(sub_i[k], use_i[k][7:4]);
        high_qq[k] <= times_high(sub_q[k], use_q[k][7:4]);
        high_iq[k] <= times_high(sub_q[k], use_i[k][7:4]);
        high_qi[k] <= times_high(sub_i[k], use_q[k][7:4]);
      end
    end

    // Multiply, second cycle
    always_ff @(posedge gclk[beam]) begin
      for (int k = 0; k < 4; k++) begin
        part_re[k] <= 19'(join_halves(high_ii[k], low_ii[k])) - 19'(join_halves(high_qq[k], low_qq[k]));
        part_im[k] <= 19'(join_halves(high_iq[k], low_iq[k])) + 19'(join_halves(high_qi[k], low_qi[k]));
      end
    end

    // Beam sums
    always_ff @(posedge gclk[beam]) begin
      sum_re <= 21'(part_re[0]) + 21'(part_re[1]) + 21'(part_re[2]) + 21'(part_re[3]);
      sum_im <= 21'(part_im[0]) + 21'(part_im[1]) + 21'(part_im[2]) + 21'(part_im[3]);
      sum_shift <= use_shift;
    end

    // Round and saturate
    always_ff @(posedge gclk[beam]) begin
      beam_i <= round_saturate(sum_re, sum_shift);
      beam_q <= round_saturate(sum_im, sum_shift);
    end

    if (beam == 0) begin : g_out_a
      assign a_i = beam_i;
      assign a_q = beam_q;
    end else begin : g_out_b
      assign b_i = beam_i;
      assign b_q = beam_q;
    end
  end

endmodule
