`timescale 1ns/1ps

module xcheck_tb;

  localparam int RESET_CYCLES  = 10;
  localparam int DEPTH         = 8160;
  localparam int ACC_LOG       = 8;
  localparam int APPLY_SLOT    = 512;
  localparam int HANDOVER_SLOT = 8448;
  localparam int REPORTS       = 3;
  localparam int CYCLE_LIMIT   = 20000;
  localparam int MAX_ERRORS    = 10;

  // DUT PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        sample_en = 1'b0;
  logic [9:0]  sub0_i = 'x, sub0_q = 'x, sub1_i = 'x, sub1_q = 'x;
  logic [9:0]  sub2_i = 'x, sub2_q = 'x, sub3_i = 'x, sub3_q = 'x;
  logic [9:0]  out_i, out_q;
  logic        out_valid;
  logic [31:0] pkt_in_data = 'x;
  logic        pkt_in_valid = 1'b0;
  logic        pkt_in_last = 1'bx;
  logic        pkt_in_ready;
  logic [31:0] pkt_out_data;
  logic        pkt_out_valid;
  logic        pkt_out_last;
  logic        pkt_out_ready = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  mendon dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .sample_en     (sample_en),
    .sub0_i        (sub0_i),
    .sub0_q        (sub0_q),
    .sub1_i        (sub1_i),
    .sub1_q        (sub1_q),
    .sub2_i        (sub2_i),
    .sub2_q        (sub2_q),
    .sub3_i        (sub3_i),
    .sub3_q        (sub3_q),
    .out_i         (out_i),
    .out_q         (out_q),
    .out_valid     (out_valid),
    .pkt_in_data   (pkt_in_data),
    .pkt_in_valid  (pkt_in_valid),
    .pkt_in_last   (pkt_in_last),
    .pkt_in_ready  (pkt_in_ready),
    .pkt_out_data  (pkt_out_data),
    .pkt_out_valid (pkt_out_valid),
    .pkt_out_last  (pkt_out_last),
    .pkt_out_ready (pkt_out_ready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCK
  initial forever #0.5 clk = ~clk;

  // RUN STATE
  int          cycle = 0;
  int          errors = 0;
  bit          judging = 0;              // the reset has reached the port gating
  int          reports = 0;
  int          reads = 0;
  int          responses = 0;
  int          samples = 0;
  int          enabled_cycles = 0;
  int          out_words = 0;
  logic [31:0] out_header = '0;
  logic [31:0] response[$];
  logic [31:0] offers[$];
  bit          offer_last[$];
  bit          in_taken = 0;

  // PACKETS
  task automatic send(input logic [31:0] words[$]);
    foreach (words[k]) begin
      offers.push_back(words[k]);
      offer_last.push_back(k == words.size() - 1);
    end
  endtask

  task automatic write_registers(input logic [7:0] address, input logic [31:0] values[$]);
    logic [31:0] words[$];
    words.push_back({8'h01, address, 16'(values.size())});
    foreach (values[k]) words.push_back(values[k]);
    send(words);
  endtask

  // Responses come in the order of the reads, so the last one is the answer.
  task automatic read_registers(input logic [7:0] address, input int length, output logic [31:0] data[$]);
    send('{{8'h02, address, 16'(length)}});
    reads++;
    while (responses < reads && cycle < CYCLE_LIMIT) @(negedge clk);
    data = response;
  endtask

  // PACKET DRIVER
  // Between words the data and last bit are unknown, so the design must never
  // depend on them while pkt_in_valid is low.
  always @(posedge clk)
    in_taken = pkt_in_valid === 1'b1 && pkt_in_ready === 1'b1;

  always @(negedge clk) begin
    if (in_taken) begin
      void'(offers.pop_front());
      void'(offer_last.pop_front());
    end
    if (in_taken || pkt_in_valid !== 1'b1) begin
      if (offers.size() > 0 && $urandom_range(99) < 80) begin
        pkt_in_valid <= 1'b1;
        pkt_in_data <= offers[0];
        pkt_in_last <= offer_last[0];
      end else begin
        pkt_in_valid <= 1'b0;
        pkt_in_data <= 'x;
        pkt_in_last <= 1'bx;
      end
    end
  end

  // SAMPLE DRIVER
  // Gaps come singly and in bursts of up to 20 cycles. The subarray ports
  // carry unknown values in every cycle without the enable.
  int gap_left = 0;

  always @(negedge clk) begin
    logic enable;
    if (!rst_n || cycle < RESET_CYCLES + 4)
      enable = rst_n && cycle >= RESET_CYCLES;
    else if (gap_left > 0) begin
      gap_left--;
      enable = 1'b0;
    end else begin
      if ($urandom_range(99) < 2) gap_left = $urandom_range(20, 1);
      enable = $urandom_range(99) < 85;
    end
    sample_en <= enable;
    {sub0_i, sub0_q, sub1_i, sub1_q, sub2_i, sub2_q, sub3_i, sub3_q} <=
        enable ? {$urandom, $urandom, $urandom} : 'x;
  end

  // MODEM BACKPRESSURE
  always @(negedge clk)
    pkt_out_ready <= $urandom_range(99) < 60;

  // PACKET RECEIVER
  always @(posedge clk)
    if (pkt_out_valid === 1'b1 && pkt_out_ready) begin
      if (out_words == 0) begin
        out_header = pkt_out_data;
        if (out_header[31:24] == 8'h82) response.delete();
      end else if (out_header[31:24] == 8'h82)
        response.push_back(pkt_out_data);
      out_words++;
      if (pkt_out_last === 1'b1) begin
        if (out_header[31:24] == 8'h90) begin
          reports++;
          $display("XCHECK report %0d at cycle %0d", reports, cycle);
        end else
          responses++;
        out_words = 0;
      end
    end

  // UNKNOWN CHECKS
  task automatic flag(string what, logic [31:0] value);
    errors++;
    $error("XCHECK ERROR cycle %0d: %s is unknown (%b)", cycle, what, value);
    if (errors >= MAX_ERRORS) begin
      $display("XCHECK FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endtask

  always @(negedge clk)
    if (judging) begin
      if ($isunknown(out_valid)) flag("out_valid", 32'(out_valid));
      if ($isunknown({out_i, out_q})) flag("out_i, out_q", {12'd0, out_i, out_q});
      if ($isunknown(pkt_in_ready)) flag("pkt_in_ready", 32'(pkt_in_ready));
      if ($isunknown(pkt_out_valid)) flag("pkt_out_valid", 32'(pkt_out_valid));
      if ($isunknown(pkt_out_last)) flag("pkt_out_last", 32'(pkt_out_last));
      if (pkt_out_valid === 1'b1 && $isunknown(pkt_out_data)) flag("pkt_out_data", pkt_out_data);
      if (out_valid === 1'b1) samples++;
    end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && sample_en) enabled_cycles <= enabled_cycles + 1;
  end

  // SEQUENCE
  initial begin : main
    logic [31:0] settings[$];
    logic [31:0] data[$];

    // The ports are judged from the cycle after the first edge that samples
    // rst_n low.
    @(posedge clk);
    @(negedge clk);
    judging = 1;
    repeat (RESET_CYCLES - 1) @(negedge clk);
    rst_n = 1'b1;

    // Settings for both beams at the largest depth
    settings = '{32'h0000_0040, 32'h0000_1020, 32'h0000_00c0, 32'h0000_f010,
                 32'h0000_3000, 32'h0000_0040, 32'h0000_e0f0, 32'h0000_0808,
                 32'h0000_0a0a, DEPTH, DEPTH, 32'h0000_0005,
                 32'h0001_2345, 32'h0040_0000, 32'h0000_0005, ACC_LOG};
    write_registers(8'h10, settings);
    send('{{8'h03, 8'h00, 16'd1}, APPLY_SLOT});
    read_registers(8'h19, 2, data);
    if (data.size() != 2 || data[0] != DEPTH || data[1] != DEPTH)
      $error("XCHECK ERROR: depths read back as %p", data);
    read_registers(8'h02, 1, data);
    if (data.size() != 1 || data[0][15:0] != 16'd0)
      $error("XCHECK ERROR: the settings were refused (COUNTS %p)", data);

    // Crossfade towards B during the first reports
    send('{{8'h04, 8'h00, 16'd2}, HANDOVER_SLOT, 32'h8000_0000});

    // Status reads in the report traffic
    while (reports < REPORTS && cycle < CYCLE_LIMIT) begin
      read_registers(8'h01, 3, data);
      repeat ($urandom_range(200, 20)) @(negedge clk);
    end

    read_registers(8'h01, 3, data);
    if (cycle >= CYCLE_LIMIT)
      $error("XCHECK ERROR: %0d of %0d reports after %0d cycles", reports, REPORTS, cycle);
    else if (data.size() != 3 || data[0][2:0] != 3'b100 || data[0][15:8] != 8'd128 || data[1][23:0] != 24'd0)
      $error("XCHECK ERROR: status and counts %p after the run", data);
    else if (samples < 500)
      $error("XCHECK ERROR: only %0d output samples", samples);
    else if (errors == 0)
      $display("XCHECK PASS: %0d cycles, %0d enabled, %0d output samples, %0d reports at depth %0d on both beams",
               cycle, enabled_cycles, samples, reports, DEPTH);
    $finish;
  end

endmodule
