// Lag correlator of beam A against beam B.
module correlator #(
  parameter int LAGS = 64
) (
  input  logic clk,
  input  logic [2:0] en,                         // west, centre, east thirds
  input  logic [2:0] rst,
  input  logic test_en,
  input  logic [7:0] a_i, a_q, b_i, b_q,
  input  logic [5:0] tag_in,
  output logic dump_valid,
  output logic dump_first,
  output logic [20:0] dump_i, dump_q,
  output logic [3:0] dump_win
);

  localparam bit WINDOWED = LAGS < 64;
  localparam int WINDOWS = (64 + LAGS - 1) / LAGS;
  localparam int A_DELAY = WINDOWED ? 32 : LAGS / 2;
  localparam int B_HISTORY = WINDOWED ? (WINDOWS - 1) * LAGS : 0;

  function automatic int third_of(int k);
    return k * 3 / LAGS;
  endfunction

  logic [2:0] gclk;

  for (genvar t = 0; t < 3; t++) begin : g_cg
    clock_gate u_cg (.clk(clk), .en(en[t] | rst[t]), .test_en(test_en), .gclk(gclk[t]));
  end

  // INPUT REGISTERS

  logic [7:0] a_in, b_in;                        // {q, i} of the top four bits
  logic acc_in;

  always_ff @(posedge gclk[1]) begin
    a_in <= {a_q[7:4], a_i[7:4]};
    b_in <= {b_q[7:4], b_i[7:4]};
  end

  always_ff @(posedge gclk[1]) begin
    if (rst[1])
      acc_in <= 1'b0;
    else
      acc_in <= tag_in[2];
  end

  // A DELAY AND SOURCE

  // a_src feeds a_reg of every cell with no logic in between, so that all
  // cells take the same A sample in the same cycle across the whole row.
  logic [A_DELAY-1:1][7:0] a_line;
  logic [7:0] a_src;

  always_ff @(posedge gclk[1]) begin
    a_line[1] <= a_in;
    for (int m = 2; m < A_DELAY; m++)
      a_line[m] <= a_line[m-1];
    a_src <= a_line[A_DELAY-1];
  end

  // ACCUMULATION CONTROL

  logic acc_delayed;
  logic [2:0] acc_start;                         // one clone per third
  logic acc_pending;
  logic started;
  logic [6:0] dump_left;

  always_ff @(posedge gclk[1]) begin
    if (rst[1]) begin
      acc_delayed <= 1'b0;
      acc_pending <= 1'b0;
    end else begin
      acc_delayed <= acc_in;
      acc_pending <= acc_delayed;
    end
  end

  for (genvar t = 0; t < 3; t++) begin : g_start
    logic start_clone;

    always_ff @(posedge gclk[t]) begin
      if (rst[t])
        start_clone <= 1'b0;
      else
        start_clone <= acc_in;
    end

    assign acc_start[t] = start_clone;
  end

  // No dump at the first start after reset
  always_ff @(posedge gclk[1]) begin
    if (rst[1]) begin
      started <= 1'b0;
      dump_valid <= 1'b0;
      dump_first <= 1'b0;
      dump_left <= '0;
    end else begin
      if (acc_pending)
        started <= 1'b1;
      dump_first <= acc_pending && started;
      if (acc_pending && started) begin
        dump_valid <= 1'b1;
        dump_left <= 7'(LAGS - 1);
      end else if (dump_left != 0) begin
        dump_valid <= 1'b1;
        dump_left <= dump_left - 7'd1;
      end else begin
        dump_valid <= 1'b0;
      end
    end
  end

  // DUMP WINDOW
  // The lag cells' dump gates are open from the cycle of the start through
  // the LAGS enabled cycles that shift the sums out. The window is one
  // register, cloned once a third from the same inputs; acc_delayed stands
  // where each third's start_clone stands, one cycle ahead of the cells'
  // start, and open_left counts the shift cycles.
  logic [6:0] open_left;
  logic [2:0] dump_open;

  always_ff @(posedge gclk[1]) begin
    if (rst[1])
      open_left <= '0;
    else if (acc_delayed)
      open_left <= 7'(LAGS);
    else if (open_left != 0)
      open_left <= open_left - 7'd1;
  end

  for (genvar t = 0; t < 3; t++) begin : g_open
    logic open_clone;

    always_ff @(posedge gclk[t]) begin
      if (rst[t])
        open_clone <= 1'b0;
      else
        open_clone <= acc_delayed || open_left != 0;
    end

    assign dump_open[t] = open_clone;

    // The gates pass the load and every shift that the estimator waits for.
    assert property (@(posedge gclk[t]) disable iff (rst[t]) (acc_pending || dump_left != 0) |-> open_clone);
  end

  // An accumulation shorter than the dump would overwrite it
  assert property (@(posedge gclk[1]) disable iff (rst[1]) acc_pending |-> dump_left == 0);

  // B WINDOWS

  // One B chain cannot change its delay at an accumulation start, because
  // its cells still hold samples under the old delay. A second chain runs
  // with the next window's delay and is copied into the first at the start.
  logic [7:0] b_feed, next_b_feed;
  logic [2:0] window_load;

  generate
    if (WINDOWED) begin : g_window
      logic [B_HISTORY:1][7:0] b_history;
      logic [3:0] window, next_window;
      logic [3:0] window_delayed, window_pending;

      always_ff @(posedge gclk[1]) begin
        b_history[1] <= b_in;
        for (int m = 2; m <= B_HISTORY; m++)
          b_history[m] <= b_history[m-1];
      end

      always_comb begin
        b_feed = b_in;
        next_b_feed = b_in;
        for (int w = 1; w < WINDOWS; w++) begin
          if (window == 4'(w))
            b_feed = b_history[w * LAGS];
          if (next_window == 4'(w))
            next_b_feed = b_history[w * LAGS];
        end
      end

      // Window of each accumulation
      always_ff @(posedge gclk[1]) begin
        if (rst[1]) begin
          window <= '0;
          next_window <= '0;
          window_delayed <= '0;
          window_pending <= '0;
          dump_win <= '0;
        end else begin
          if (acc_in) begin
            window <= next_window;
            next_window <= (next_window == 4'(WINDOWS - 1)) ? 4'd0 : next_window + 4'd1;
          end
          window_delayed <= window;
          window_pending <= window_delayed;
          if (acc_pending && started)
            dump_win <= window_pending;
        end
      end

      for (genvar t = 0; t < 3; t++) begin : g_load
        logic load_clone;

        always_ff @(posedge gclk[t]) begin
          if (rst[t])
            load_clone <= 1'b0;
          else
            load_clone <= tag_in[2];
        end

        assign window_load[t] = load_clone;
      end
    end else begin : g_single
      assign b_feed = b_in;
      assign next_b_feed = '0;
      assign window_load = '0;
      assign dump_win = '0;
    end
  endgenerate

  // LAG CELLS

  logic [LAGS:0][3:0] chain_i, chain_q;
  logic [LAGS:0][3:0] next_chain_i, next_chain_q;
  logic [LAGS:0][20:0] dump_chain_i, dump_chain_q;

  assign chain_i[0] = b_feed[3:0];
  assign chain_q[0] = b_feed[7:4];
  assign next_chain_i[0] = next_b_feed[3:0];
  assign next_chain_q[0] = next_b_feed[7:4];
  assign dump_chain_i[LAGS] = '0;
  assign dump_chain_q[LAGS] = '0;

  for (genvar k = 0; k < LAGS; k++) begin : g_lag
    lag_cell #(.WINDOWED(WINDOWED)) u_cell (
      .clk(clk),
      .en(en[third_of(k)]),
      .rst(rst[third_of(k)]),
      .test_en(test_en),
      .a_i(a_src[3:0]),
      .a_q(a_src[7:4]),
      .b_i(chain_i[k]),
      .b_q(chain_q[k]),
      .next_b_i(next_chain_i[k]),
      .next_b_q(next_chain_q[k]),
      .window_load(window_load[third_of(k)]),
      .acc_start(acc_start[third_of(k)]),
      .dump_open(dump_open[third_of(k)]),
      .dump_in_i(dump_chain_i[k+1]),
      .dump_in_q(dump_chain_q[k+1]),
      .dump_out_i(dump_chain_i[k]),
      .dump_out_q(dump_chain_q[k]),
      .next_b_i_out(next_chain_i[k+1]),
      .next_b_q_out(next_chain_q[k+1]),
      .b_i_out(chain_i[k+1]),
      .b_q_out(chain_q[k+1])
    );
  end

  assign dump_i = dump_chain_i[0];
  assign dump_q = dump_chain_q[0];

endmodule
