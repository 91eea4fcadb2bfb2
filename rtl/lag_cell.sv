// One lag of the correlator.
module lag_cell #(
  parameter bit WINDOWED = 1'b0                 // second B chain for window changes
) (
  input  logic clk, en, rst, test_en,
  input  logic [3:0] a_i, a_q,                   // from the A source register (broadcast)
  input  logic [3:0] b_i, b_q,                   // from the previous cell's B register
  input  logic [3:0] next_b_i, next_b_q,         // next window's B chain
  input  logic window_load,                      // take the next window's B chain
  input  logic acc_start,                        // accumulation start, one cycle early
  input  logic dump_open,                        // dump window: the start and the 72 cycles after it
  input  logic [20:0] dump_in_i, dump_in_q,      // from the next cell's dump registers
  output logic [20:0] dump_out_i, dump_out_q,
  output logic [3:0] next_b_i_out, next_b_q_out,
  output logic [3:0] b_i_out, b_q_out
);

  logic gclk;

  clock_gate u_cg (.clk(clk), .en(en | rst), .test_en(test_en), .gclk(gclk));

  // INPUT REGISTERS

  logic [7:0] a_reg;                             // {q, i}
  logic [7:0] b_reg;                             // {q, i}

  always_ff @(posedge gclk) begin
    a_reg <= {a_q, a_i};
  end

  generate
    if (WINDOWED) begin : g_window
      logic [7:0] next_b_reg;

      always_ff @(posedge gclk) begin
        next_b_reg <= {next_b_q, next_b_i};
        if (window_load)
          b_reg <= {next_b_q, next_b_i};
        else
          b_reg <= {b_q, b_i};
      end

      assign next_b_i_out = next_b_reg[3:0];
      assign next_b_q_out = next_b_reg[7:4];
    end else begin : g_plain
      always_ff @(posedge gclk) begin
        b_reg <= {b_q, b_i};
      end

      assign next_b_i_out = '0;
      assign next_b_q_out = '0;
    end
  endgenerate

  assign b_i_out = b_reg[3:0];
  assign b_q_out = b_reg[7:4];

  // PRODUCTS

  logic signed [3:0] ai, aq, bi, bq;
  logic signed [8:0] product_i, product_q;

  assign ai = a_reg[3:0];
  assign aq = a_reg[7:4];
  assign bi = b_reg[3:0];
  assign bq = b_reg[7:4];

  // a * conj(b)
  always_ff @(posedge gclk) begin
    product_i <= 9'(ai * bi) + 9'(aq * bq);
    product_q <= 9'(aq * bi) - 9'(ai * bq);
  end

  // ACCUMULATE AND DUMP

  logic start;                                   // local copy to keep the fanout short
  logic signed [20:0] acc_i, acc_q;
  logic [20:0] dump_i, dump_q;

  always_ff @(posedge gclk) begin
    if (rst)
      start <= 1'b0;
    else
      start <= acc_start;
  end

  always_ff @(posedge gclk) begin
    if (start) begin
      acc_i <= 21'(product_i);
      acc_q <= 21'(product_q);
    end else begin
      acc_i <= acc_i + 21'(product_i);
      acc_q <= acc_q + 21'(product_q);
    end
  end

  // The dump registers load at the start and then shift the sums out to the
  // estimator, which takes one value in each of the LAGS enabled cycles
  // after the start. Between dumps they hold, on a gate below the cell's own
  // gate, so a gap in the sample enable still freezes the chain. The gate is
  // open in reset too.
  logic dump_gclk;

  clock_gate u_cg_dump (.clk(gclk), .en(dump_open | rst), .test_en(test_en), .gclk(dump_gclk));

  always_ff @(posedge dump_gclk) begin
    if (start) begin
      dump_i <= acc_i;
      dump_q <= acc_q;
    end else begin
      dump_i <= dump_in_i;
      dump_q <= dump_in_q;
    end
  end

  assign dump_out_i = dump_i;
  assign dump_out_q = dump_q;

endmodule
