// Port registers, sample enable clones and reset tree.
module ingress #(parameter int NREG = 12) (
  input  logic clk,
  input  logic rst_n, sample_en,
  input  logic [3:0][9:0] sub_i_in, sub_q_in,
  output logic [3:0][9:0] sub_i, sub_q,
  output logic [NREG-1:0] en,
  output logic [NREG-1:0] rst);

  logic rst_n_q;
  logic rst_mid;

  // SUBARRAY PORT REGISTERS
  always_ff @(posedge clk) begin
    sub_i <= sub_i_in;
    sub_q <= sub_q_in;
  end

  // RESET TREE ROOT
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    rst_mid <= ~rst_n_q;
  end

  // One clone and one reset leaf per region. Synthesis must not merge them,
  // because each one is placed near its own region.
  for (genvar k = 0; k < NREG; k++) begin : g_region
    (* keep *) logic en_clone;
    (* keep *) logic rst_leaf;

    always_ff @(posedge clk) begin
      en_clone <= sample_en;
      rst_leaf <= rst_mid;
    end

    assign en[k] = en_clone;
    assign rst[k] = rst_leaf;
  end

endmodule
