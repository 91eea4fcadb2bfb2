`timescale 1ns/1ps
// Release 1.5: a report dropped at the very edge at which the COUNTS word of a
// READ response is queued. At that edge each count takes the increment of the
// cycle instead of adding it, so the dropped report is in the next read value
// and in no other; a count at 255 takes no increment and becomes 0
// (interface specification, Registers; design review, R23 and R26). The
// bench of release 1.5 cannot place a drop in that cycle, nor a dropped count
// of 255, so this test does both directly.
//
// With ACC_LOG at 8 and sample_en high, a report comes every 256 cycles. Each
// trial holds pkt_out_ready low and sends a READ of 0x00 to 0x02, whose
// header, ID and STATUS fill the port, so that the COUNTS word waits while the
// report FIFO fills and the later reports are dropped. pkt_out_ready rises at
// a different cycle in each of twelve trials, so that in some trial the
// COUNTS word is queued at the edge of a drop. A last trial holds the word
// while 260 reports are dropped and releases it as the first trial that hit
// did. A monitor counts the drops from the report FIFO's push and full
// signals and the clearing edges from the output arbiter's state, both as in
// release 1.4, and gives each COUNTS word the drops since the clearing edge
// before it, up to 255. Every COUNTS word read must equal that tally, the
// read values and the drops lost to saturation must add up to every drop,
// and drops must fall on a clearing edge with the count below 255 and at 255.
// Prints CLEAR STEP PASS or CLEAR STEP FAIL.
module clear_step_tb;
  localparam real PERIOD = 0.694;
  localparam int REPORT_CYCLES = 256;
  localparam int TRIALS = 12;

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
    .clk(clk), .rst_n(rst_n), .sample_en(1'b1),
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

  task automatic offer(input logic [31:0] word, input logic last);
    offers.push_back({last, word});
  endtask

  // MONITOR
  // Signals of release 1.4's control unit, read just before each edge: a
  // report arrives (report_push), the FIFO is full (report_full), and the
  // arbiter queues the word of register 0x02 of a READ response.
  logic report_in, drop, clearing;
  assign report_in = dut.u_control.report_push;
  assign drop = dut.u_control.report_push && dut.u_control.report_full;
  assign clearing = dut.u_control.push && dut.u_control.send_state == 2'd1
                    && dut.u_control.read_address == 5'h02;

  // A count at 255 takes no increment, so a drop at a clearing edge with the
  // count saturated is lost and the count becomes 0.
  int drops = 0;           // every drop since the reset
  int window = 0;          // drops since the last clearing edge, this edge's excluded
  int lost = 0;            // drops lost to saturation
  int on_clear = 0;        // drops at a clearing edge
  int on_saturated = 0;    // of those, drops with the count at 255
  int early = -1;          // cycles that pkt_out_ready rose before the report in this trial
  int hit_early = -1;      // the same in the first trial with a drop at a clearing edge
  int expected[$];         // the value that each queued COUNTS word must carry
  int reports_seen = 0;
  always @(posedge clk) begin
    if (rst_n) begin
      if (report_in) reports_seen++;
      if (clearing) begin
        expected.push_back(window > 255 ? 255 : window);
        lost += window > 255 ? window - 255 : 0;
        if (drop) begin
          on_clear++;
          if (hit_early < 0) hit_early = early;
          if (window >= 255) begin
            on_saturated++;
            lost++;
          end
        end
        window = drop && window < 255;
      end else if (drop) begin
        window++;
      end
      if (drop) drops++;
    end
  end

  // RECEIVER
  // Packets from the port; in each READ response, the word of 0x02.
  int errors = 0;
  int counts_read = 0;
  int dropped_read = 0;
  int word_index = 0;
  logic [31:0] header;
  always @(posedge clk) begin
    if (pkt_out_valid && pkt_out_ready) begin
      if (word_index == 0) begin
        header = pkt_out_data;
      end else if (header[31:24] == 8'h82 && header[23:16] <= 8'h02 && 8'h02 < header[23:16] + header[7:0]
                   && word_index == 1 + 2 - header[23:16]) begin
        check_counts(pkt_out_data);
      end
      word_index = pkt_out_last ? 0 : word_index + 1;
    end
  end

  task automatic check_counts(input logic [31:0] value);
    int tally;
    counts_read++;
    if (expected.size() == 0) begin
      $display("CLEAR STEP ERROR: COUNTS word %h with no clearing edge before it", value);
      errors++;
      return;
    end
    tally = expected.pop_front();
    dropped_read += value[23:16];
    if (int'(value[23:16]) != tally || value[15:0] != 16'd0 || value[31:24] != 8'd0) begin
      $display("CLEAR STEP ERROR: COUNTS read %0d gives %h, the dropped reports since the read before are %0d",
               counts_read, value, tally);
      errors++;
    end
  endtask

  task automatic wait_report();
    do @(posedge clk); while (!report_in);
  endtask

  // A READ of 0x00 to 0x02 sent with pkt_out_ready low, 40 cycles after a
  // report, and pkt_out_ready high again the given cycles before the report
  // that comes the given number of report periods after it.
  task automatic stall(input int periods, input int cycles_early);
    repeat (40) @(posedge clk);
    @(negedge clk) pkt_out_ready = 1'b0;
    offer({8'h02, 8'h00, 16'd3}, 1'b1);
    repeat (periods * REPORT_CYCLES - 40 - 2 - cycles_early) @(posedge clk);
    @(negedge clk) begin
      early = cycles_early;
      pkt_out_ready = 1'b1;
    end
    wait_report();
  endtask

  initial begin : main
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    repeat (20) @(posedge clk);

    // ACC_LOG 8 from slot 1,024; reports start after the fill.
    offer({8'h01, 8'h1F, 16'd1}, 1'b0);
    offer(32'd8, 1'b1);
    offer({8'h03, 8'h00, 16'd1}, 1'b0);
    offer(32'd1024, 1'b1);
    repeat (40) @(posedge clk);

    // A read that clears the counts before the trials.
    offer({8'h02, 8'h02, 16'd1}, 1'b1);
    wait_report();
    wait_report();

    for (int trial = 0; trial < TRIALS; trial++) begin
      // A report has just come and is sent with pkt_out_ready high.
      // Four reports fill the FIFO, then the fifth and sixth are dropped.
      // pkt_out_ready rises up to eleven cycles before the sixth report.
      stall(6, trial);
    end

    // With the release of the first trial that hit a clearing edge, 260 reports
    // dropped behind a waiting COUNTS word: the word gives 255, and the drop
    // at its edge is lost to saturation, so the next read gives 0.
    stall(4 + 260, hit_early < 0 ? 0 : hit_early);

    // The last read, with pkt_out_ready high and no drop after it.
    repeat (40) @(posedge clk);
    offer({8'h02, 8'h02, 16'd1}, 1'b1);
    repeat (100) @(posedge clk);

    if (counts_read != TRIALS + 3) begin
      $display("CLEAR STEP ERROR: %0d COUNTS words read, %0d expected", counts_read, TRIALS + 3);
      errors++;
    end
    if (dropped_read + lost != drops || window != 0) begin
      $display("CLEAR STEP ERROR: the reads give %0d dropped reports and %0d are lost to saturation, %0d were dropped",
               dropped_read, lost, drops);
      errors++;
    end
    if (on_clear == 0) begin
      $display("CLEAR STEP ERROR: no report was dropped at a clearing edge, so the case was not reached");
      errors++;
    end
    if (on_saturated == 0) begin
      $display("CLEAR STEP ERROR: no report was dropped at a clearing edge with the count at 255");
      errors++;
    end
    if (offers.size() != 0) begin
      $display("CLEAR STEP ERROR: %0d words were never taken", offers.size());
      errors++;
    end
    $display("CLEAR STEP: %0d reports, %0d dropped, %0d at a clearing edge (%0d at 255, first with pkt_out_ready %0d cycles early), %0d COUNTS reads adding up to %0d, %0d lost to saturation",
             reports_seen, drops, on_clear, on_saturated, hit_early, counts_read, dropped_read, lost);
    $display("CLEAR STEP %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

  initial begin
    #(150000 * PERIOD);
    $display("CLEAR STEP FAIL: watchdog");
    $finish;
  end
endmodule
