// Peak search, phase and Doppler over the correlator dump.
module estimator #(
  parameter int LAGS = 64
) (
  input  logic clk, en, rst, test_en,
  input  logic dump_valid, dump_first,
  input  logic [20:0] dump_i, dump_q,
  input  logic [3:0] dump_win,
  output logic rep_valid,
  output logic [7:0] rep_lag,
  output logic [3:0] rep_win,
  output logic [21:0] rep_mag,
  output logic [15:0] rep_phase, rep_dopp,
  output logic rep_dvalid
);

  localparam bit WINDOWED = LAGS < 64;
  localparam int STEPS = 14;

  logic gclk;

  clock_gate u_cg (.clk(clk), .en(en | rst), .test_en(test_en), .gclk(gclk));

  // INPUT REGISTERS

  logic in_valid, in_first;
  logic signed [20:0] in_i, in_q;
  logic [3:0] in_win;

  always_ff @(posedge gclk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
    end else begin
      in_valid <= dump_valid;
      in_first <= dump_first;
    end
  end

  always_ff @(posedge gclk) begin
    in_i <= dump_i;
    in_q <= dump_q;
    in_win <= dump_win;
  end

  // MAGNITUDE

  logic mag_valid, mag_first;
  logic [21:0] mag;
  logic signed [20:0] mag_i, mag_q;
  logic [3:0] mag_win;
  logic [6:0] mag_index;
  logic [21:0] abs_i, abs_q;

  assign abs_i = in_i[20] ? 22'(-23'(in_i)) : 22'(in_i);
  assign abs_q = in_q[20] ? 22'(-23'(in_q)) : 22'(in_q);

  always_ff @(posedge gclk) begin
    if (rst) begin
      mag_valid <= 1'b0;
      mag_first <= 1'b0;
    end else begin
      mag_valid <= in_valid;
      mag_first <= in_valid && in_first;
    end
  end

  always_ff @(posedge gclk) begin
    mag <= abs_i + abs_q;
    mag_i <= in_i;
    mag_q <= in_q;
    mag_win <= in_win;
    if (in_valid)
      mag_index <= in_first ? 7'd0 : mag_index + 7'd1;
  end

  // PEAK SEARCH

  logic [21:0] peak_mag;
  logic signed [20:0] peak_i, peak_q;
  logic [6:0] peak_index;
  logic [3:0] peak_win;
  logic search_done;

  // Strictly greater, so the lowest lag keeps a tie
  always_ff @(posedge gclk) begin
    if (mag_valid && (mag_first || mag > peak_mag)) begin
      peak_mag <= mag;
      peak_i <= mag_i;
      peak_q <= mag_q;
      peak_index <= mag_index;
      peak_win <= mag_win;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst)
      search_done <= 1'b0;
    else
      search_done <= mag_valid && mag_index == 7'(LAGS - 1);
  end

  // CORDIC

  logic busy;
  logic shift_phase;                             // shift, then add
  logic [3:0] step;
  logic cordic_done;
  logic signed [23:0] x, y;
  logic [15:0] z;
  logic signed [23:0] x_shifted, y_shifted;
  logic [15:0] angle;

  always_comb begin
    case (step)
      4'd0:    angle = 16'd8192;
      4'd1:    angle = 16'd4836;
      4'd2:    angle = 16'd2555;
      4'd3:    angle = 16'd1297;
      4'd4:    angle = 16'd651;
      4'd5:    angle = 16'd326;
      4'd6:    angle = 16'd163;
      4'd7:    angle = 16'd81;
      4'd8:    angle = 16'd41;
      4'd9:    angle = 16'd20;
      4'd10:   angle = 16'd10;
      4'd11:   angle = 16'd5;
      4'd12:   angle = 16'd3;
      4'd13:   angle = 16'd1;
      default: angle = 16'd0;
    endcase
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      busy <= 1'b0;
      shift_phase <= 1'b0;
      step <= '0;
      cordic_done <= 1'b0;
    end else begin
      cordic_done <= busy && !shift_phase && step == 4'(STEPS - 1);
      if (search_done) begin
        busy <= 1'b1;
        shift_phase <= 1'b1;
        step <= '0;
      end else if (busy) begin
        shift_phase <= !shift_phase;
        if (!shift_phase) begin
          busy <= step != 4'(STEPS - 1);
          step <= step + 4'd1;
        end
      end
    end
  end

  // Pre-rotation into the right half plane. An iteration takes two
  // cycles because the variable shift and the add together miss the clock.
  always_ff @(posedge gclk) begin
    if (search_done) begin
      if (peak_i < 0) begin
        x <= -24'(peak_i);
        y <= -24'(peak_q);
        z <= 16'd32768;
      end else begin
        x <= 24'(peak_i);
        y <= 24'(peak_q);
        z <= 16'd0;
      end
    end else if (busy && !shift_phase) begin
      if (y >= 0) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + angle;
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - angle;
      end
    end
  end

  always_ff @(posedge gclk) begin
    x_shifted <= x >>> step;
    y_shifted <= y >>> step;
  end

  // REPORT

  logic report;
  logic have_previous;
  logic [15:0] previous_phase;
  logic [7:0] lag;

  generate
    if (WINDOWED) begin : g_window_lag
      assign lag = 8'(peak_index) + 8'(peak_win * LAGS) - 8'd32;
    end else begin : g_lag
      assign lag = 8'(peak_index) - 8'(LAGS / 2);
    end
  endgenerate

  always_ff @(posedge gclk) begin
    if (rst) begin
      report <= 1'b0;
      have_previous <= 1'b0;
    end else begin
      report <= cordic_done;
      if (cordic_done)
        have_previous <= 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (cordic_done) begin
      rep_lag <= lag;
      rep_win <= peak_win;
      rep_mag <= peak_mag;
      rep_phase <= z;
      rep_dopp <= have_previous ? z - previous_phase : 16'd0;
      rep_dvalid <= have_previous;
      previous_phase <= z;
    end
  end

  // Counted by the free-running side only with en high
  assign rep_valid = report & en;

  // The next dump must not start before the report has left
  assert property (@(posedge gclk) disable iff (rst) in_first |-> !(busy || search_done || cordic_done));

endmodule
