// Crossfade combiner of the aligned beams, with the output register.
module combiner (
  input  logic clk, en, rst, test_en,
  input  logic rst_n,                     // the reset pin itself, for the output register
  input  logic [7:0] a_i, a_q,
  input  logic [7:0] b_i, b_q,
  input  logic [5:0] tag_in,
  input  logic [2:0] comb_shift,
  input  logic ho_dir,
  input  logic [15:0] ho_period,
  output logic [9:0] out_i, out_q,
  output logic out_valid,
  output logic [7:0] corr_a_i, corr_a_q, corr_b_i, corr_b_q,
  output logic [5:0] corr_tag,
  output logic [7:0] wb,
  output logic fading,
  output logic apply_done,
  output logic ho_done
);

  localparam int A_DELAY = 7;

  // ARITHMETIC

  function automatic logic signed [11:0] times_nibble(input logic signed [7:0] x, input logic [3:0] w);
    return x * $signed({1'b0, w});
  endfunction

  // rnd(value, shift) then sat(., 10)
  function automatic logic [9:0] round_saturate(input logic signed [16:0] value, input logic [2:0] shift);
    logic [16:0] half;
    logic signed [16:0] biased;
    logic signed [16:0] scaled;
    half = (shift == 3'd0) ? 17'd0 : (17'd1 << (shift - 3'd1));
    biased = value + $signed(half) - 17'(value[16] && shift != 3'd0);
    scaled = biased >>> shift;
    if (scaled > 17'sd511)
      return 10'h1ff;
    else if (scaled < -17'sd512)
      return 10'h200;
    else
      return scaled[9:0];
  endfunction

  // CLOCK GATE

  logic gclk;

  clock_gate u_cg (.clk(clk), .en(en | rst), .test_en(test_en), .gclk(gclk));

  // BEAM A DELAY

  logic [7:0] delay_i [A_DELAY];
  logic [7:0] delay_q [A_DELAY];

  always_ff @(posedge gclk) begin
    delay_i[0] <= a_i;
    delay_q[0] <= a_q;
    for (int k = 1; k < A_DELAY; k++) begin
      delay_i[k] <= delay_i[k-1];
      delay_q[k] <= delay_q[k-1];
    end
  end

  // CORRELATOR FEED

  assign corr_a_i = delay_i[A_DELAY-1];
  assign corr_a_q = delay_q[A_DELAY-1];
  assign corr_b_i = b_i;
  assign corr_b_q = b_q;
  assign corr_tag = tag_in;

  // CROSSFADE SEQUENCER

  logic direction;                              // 1 towards B
  logic [15:0] period;
  logic [15:0] countdown;
  logic step_due;                               // the next slot takes a step
  logic [7:0] weight;                           // wb of the last slot
  logic [7:0] weight_a;                         // 128 - weight
  logic [7:0] use_weight;
  logic start;
  logic active;
  logic plus, minus;
  logic reached;

  assign start = tag_in[1];
  assign active = start | fading;
  assign plus = start ? (ho_dir && !weight[7]) : (fading && step_due && direction);
  assign minus = start ? (!ho_dir && weight != 8'd0) : (fading && step_due && !direction);
  assign use_weight = plus ? weight + 8'd1 : (minus ? weight - 8'd1 : weight);
  assign reached = (start ? ho_dir : direction) ? use_weight[7] : (use_weight == 8'd0);

  always_ff @(posedge gclk) begin
    if (rst) begin
      weight <= '0;
      weight_a <= 8'd128;
      fading <= 1'b0;
      direction <= 1'b0;
      period <= '0;
      countdown <= '0;
      step_due <= 1'b0;
    end else begin
      weight <= use_weight;
      weight_a <= plus ? weight_a - 8'd1 : (minus ? weight_a + 8'd1 : weight_a);
      fading <= active && !reached;
      if (start) begin
        direction <= ho_dir;
        period <= ho_period;
        countdown <= ho_period;
        step_due <= (ho_period == 16'd0);
      end else if (fading && step_due) begin
        countdown <= period;
        step_due <= (period == 16'd0);
      end else if (fading) begin
        countdown <= countdown - 16'd1;
        step_due <= (countdown == 16'd1);
      end
    end
  end

  assign wb = weight;

  // A second handover strobe during a fade would restart it from the current weight.
  // Commands are refused while a handover is busy, so this must never happen.
  assert property (@(posedge clk) disable iff (rst) (en && start) |-> !fading);

  // MULTIPLY

  // The products take the weights of the previous slot straight from their registers, and
  // a step of this slot adds or takes (b - a) once, so no mux stands before the multipliers.
  logic signed [8:0] difference_i, difference_q;
  logic signed [9:0] step_i, step_q;
  logic signed [11:0] low_a_i, low_a_q, high_a_i, high_a_q;
  logic signed [11:0] low_b_i, low_b_q, high_b_i, high_b_q;
  logic signed [16:0] sum_i, sum_q;

  assign difference_i = $signed({b_i[7], b_i}) - $signed({corr_a_i[7], corr_a_i});
  assign difference_q = $signed({b_q[7], b_q}) - $signed({corr_a_q[7], corr_a_q});

  always_ff @(posedge gclk) begin
    low_a_i <= times_nibble(corr_a_i, weight_a[3:0]);
    low_a_q <= times_nibble(corr_a_q, weight_a[3:0]);
    high_a_i <= times_nibble(corr_a_i, weight_a[7:4]);
    high_a_q <= times_nibble(corr_a_q, weight_a[7:4]);
    low_b_i <= times_nibble(b_i, weight[3:0]);
    low_b_q <= times_nibble(b_q, weight[3:0]);
    high_b_i <= times_nibble(b_i, weight[7:4]);
    high_b_q <= times_nibble(b_q, weight[7:4]);
    step_i <= plus ? 10'(difference_i) : (minus ? -10'(difference_i) : 10'sd0);
    step_q <= plus ? 10'(difference_q) : (minus ? -10'(difference_q) : 10'sd0);
  end

  always_ff @(posedge gclk) begin
    sum_i <= (17'(high_a_i) <<< 4) + 17'(low_a_i) + (17'(high_b_i) <<< 4) + 17'(low_b_i) + 17'(step_i);
    sum_q <= (17'(high_a_q) <<< 4) + 17'(low_a_q) + (17'(high_b_q) <<< 4) + 17'(low_b_q) + 17'(step_q);
  end

  // TAG BITS IN FLIGHT

  logic apply_1, apply_2;
  logic fill_1, fill_2, fill_3;

  always_ff @(posedge gclk) begin
    if (rst) begin
      apply_1 <= 1'b0;
      apply_2 <= 1'b0;
      fill_1 <= 1'b0;
      fill_2 <= 1'b0;
      fill_3 <= 1'b0;
    end else begin
      apply_1 <= tag_in[0];
      apply_2 <= apply_1;
      fill_1 <= tag_in[3];
      fill_2 <= fill_1;
      fill_3 <= fill_2;
    end
  end

  // ROUND AND SATURATE

  logic [2:0] shift;                            // in force
  logic [2:0] use_shift;
  logic [9:0] result_i, result_q;

  assign use_shift = apply_2 ? comb_shift : shift;

  always_ff @(posedge gclk) begin
    if (rst)
      shift <= 3'd5;
    else
      shift <= use_shift;
  end

  always_ff @(posedge gclk) begin
    result_i <= round_saturate(sum_i, use_shift);
    result_q <= round_saturate(sum_q, use_shift);
  end

  // OUTPUT REGISTER AND STROBES
  // The output register takes the reset pin itself, so that out_valid falls,
  // and the output reads zero, in the cycle after the first edge that samples
  // rst_n low, before the units' own reset has arrived.
  logic take;
  logic give;

  assign take = en && !rst && fill_3;
  assign give = take && rst_n;

  always_ff @(posedge clk) begin
    out_valid <= give;
    out_i <= give ? result_i : '0;
    out_q <= give ? result_q : '0;
    apply_done <= en && !rst && apply_2;
    ho_done <= en && !rst && active && reached;
  end

endmodule
