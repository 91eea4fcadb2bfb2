`timescale 1ns/1ps
// A READ whose response cannot all be queued, because the modem holds
// pkt_out_ready low, followed at once by a WRITE to the last register that it
// reads. The parser must not take the WRITE until the response's last word is
// queued, so the response carries the value from before the WRITE
// (interface specification, Conflicts and order). Prints READ HOLD PASS or
// READ HOLD FAIL.
module read_hold_tb;
  localparam real PERIOD = 0.694;
  localparam logic [31:0] OLD_VALUE = 32'h0000_5A3C;
  localparam logic [31:0] NEW_VALUE = 32'h0000_C3A5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [31:0] pkt_in_data = '0;
  logic pkt_in_valid = 1'b0, pkt_in_last = 1'b0, pkt_in_ready;
  logic [31:0] pkt_out_data;
  logic pkt_out_valid, pkt_out_last, pkt_out_ready = 1'b1;
  logic [9:0] out_i, out_q;
  logic out_valid;
  logic [15:0] scan_out;

  mendon dut (
    .clk(clk), .rst_n(rst_n), .sample_en(1'b0),
    .sub0_i('0), .sub0_q('0), .sub1_i('0), .sub1_q('0), .sub2_i('0), .sub2_q('0), .sub3_i('0), .sub3_q('0),
    .out_i(out_i), .out_q(out_q), .out_valid(out_valid),
    .pkt_in_data(pkt_in_data), .pkt_in_valid(pkt_in_valid), .pkt_in_last(pkt_in_last), .pkt_in_ready(pkt_in_ready),
    .pkt_out_data(pkt_out_data), .pkt_out_valid(pkt_out_valid), .pkt_out_last(pkt_out_last),
    .pkt_out_ready(pkt_out_ready), .scan_en(1'b0), .scan_in('0), .scan_out(scan_out));

  always #(PERIOD / 2.0) clk = ~clk;

  // Words offered in order; each moves at an edge with valid and ready high.
  logic [32:0] offers[$];
  always @(posedge clk) begin
    if (pkt_in_valid && pkt_in_ready) void'(offers.pop_front());
  end
  always @(negedge clk) begin
    pkt_in_valid <= offers.size() > 0;
    pkt_in_data <= offers.size() > 0 ? offers[0][31:0] : '0;
    pkt_in_last <= offers.size() > 0 ? offers[0][32] : 1'b0;
  end

  logic [31:0] received[$];
  always @(posedge clk) begin
    if (pkt_out_valid && pkt_out_ready) received.push_back(pkt_out_data);
  end

  task automatic offer(input logic [31:0] word, input logic last);
    offers.push_back({last, word});
  endtask

  initial begin : main
    int errors = 0;
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    repeat (10) @(posedge clk);

    // The old value into register 0x12, then a READ of it as a check.
    offer({8'h01, 8'h12, 16'd1}, 1'b0);
    offer(OLD_VALUE, 1'b1);
    repeat (30) @(posedge clk);
    received.delete();

    // The modem stops taking words; the READ of 0x10 to 0x12 (four words)
    // cannot be queued whole, and the WRITE follows it at once.
    @(negedge clk) pkt_out_ready = 1'b0;
    offer({8'h02, 8'h10, 16'd3}, 1'b1);
    offer({8'h01, 8'h12, 16'd1}, 1'b0);
    offer(NEW_VALUE, 1'b1);
    repeat (40) @(posedge clk);
    @(negedge clk) pkt_out_ready = 1'b1;
    repeat (40) @(posedge clk);

    // A second READ shows that the WRITE was taken after all.
    offer({8'h02, 8'h12, 16'd1}, 1'b1);
    repeat (40) @(posedge clk);

    if (received.size() != 6) begin
      $display("READ HOLD ERROR: %0d words received, 6 expected", received.size());
      errors++;
    end else begin
      if (received[0] !== {8'h82, 3'd0, 5'h10, 11'd0, 5'd3}) begin
        $display("READ HOLD ERROR: response header %h", received[0]);
        errors++;
      end
      if (received[3] !== OLD_VALUE) begin
        $display("READ HOLD ERROR: the READ gave %h for 0x12, the value before the WRITE is %h",
                 received[3], OLD_VALUE);
        errors++;
      end
      if (received[5] !== NEW_VALUE) begin
        $display("READ HOLD ERROR: the second READ gave %h for 0x12, the WRITE wrote %h", received[5], NEW_VALUE);
        errors++;
      end
    end
    if (offers.size() != 0) begin
      $display("READ HOLD ERROR: %0d words were never taken", offers.size());
      errors++;
    end
    $display("READ HOLD %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

  initial begin
    #(2000 * PERIOD);
    $display("READ HOLD FAIL: watchdog");
    $finish;
  end
endmodule
