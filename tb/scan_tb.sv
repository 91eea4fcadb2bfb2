`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS     = 16;
  localparam int MAX_ERRORS = 20;

  // DUT PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [9:0]  out_i, out_q;
  logic        out_valid, pkt_in_ready, pkt_out_valid, pkt_out_last;
  logic [31:0] pkt_out_data;

  mendon dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .sample_en     (1'b0),
    .sub0_i        (10'd0),
    .sub0_q        (10'd0),
    .sub1_i        (10'd0),
    .sub1_q        (10'd0),
    .sub2_i        (10'd0),
    .sub2_q        (10'd0),
    .sub3_i        (10'd0),
    .sub3_q        (10'd0),
    .out_i         (out_i),
    .out_q         (out_q),
    .out_valid     (out_valid),
    .pkt_in_data   (32'd0),
    .pkt_in_valid  (1'b0),
    .pkt_in_last   (1'b0),
    .pkt_in_ready  (pkt_in_ready),
    .pkt_out_data  (pkt_out_data),
    .pkt_out_valid (pkt_out_valid),
    .pkt_out_last  (pkt_out_last),
    .pkt_out_ready (1'b1),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCK
  initial forever #2.5 clk = ~clk;

  // CHAINS
  int length[CHAINS];
  bit invert[CHAINS];
  int checked[CHAINS];
  int wrong[CHAINS];

  task automatic read_chains();
    string path;
    int fd, chain, count, value_length, value_invert;
    string line;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "SCAN FAIL: no +chains file");
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "SCAN FAIL: cannot open %s", path);
    for (int k = 0; k < CHAINS; k++) length[k] = -1;
    while ($fgets(line, fd)) begin
      count = $sscanf(line, "%d %d %d", chain, value_length, value_invert);
      if (count != 3 || chain < 0 || chain >= CHAINS || value_length < 1 || value_invert > 1)
        $fatal(1, "SCAN FAIL: cannot read '%s' in %s", line, path);
      length[chain] = value_length;
      invert[chain] = value_invert;
    end
    $fclose(fd);
    for (int k = 0; k < CHAINS; k++)
      if (length[k] < 0) $fatal(1, "SCAN FAIL: chain %0d missing in %s", k, path);
  endtask

  // PATTERN
  // Ones walk through zeros in the first half and zeros through ones in the
  // second, with a period that differs per chain.
  function automatic bit pattern(int chain, int edge_index, int half);
    return ((edge_index + chain) % (chain + 3) == 0) ^ (edge_index >= half);
  endfunction

  // SHIFT
  initial begin : main
    int longest, cycles, half, errors;
    read_chains();
    longest = 0;
    foreach (length[k]) longest = length[k] > longest ? length[k] : longest;
    cycles = 2 * longest + 10;
    half = cycles / 2;
    errors = 0;

    // scan_in for edge e is driven in the half cycle before it, and after
    // edge e the chain output shows the bit that went in at e - length + 1.
    for (int e = 1; e <= cycles; e++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        int source;
        source = e - 1 - length[k] + 1;
        if (e > 1 && source >= 1) begin
          bit expected;
          expected = pattern(k, source, half) ^ invert[k];
          checked[k]++;
          if (scan_out[k] !== expected) begin
            wrong[k]++;
            errors++;
            if (errors <= MAX_ERRORS)
              $error("SCAN ERROR after edge %0d: scan_out[%0d] is %b, expected %b", e - 1, k, scan_out[k], expected);
          end
        end
        scan_in[k] = pattern(k, e, half);
      end
    end

    for (int k = 0; k < CHAINS; k++) begin
      $display("SCAN chain %0d: %0d flops, %s, %0d of %0d bits right", k, length[k],
               invert[k] ? "inverting" : "true", checked[k] - wrong[k], checked[k]);
      if (checked[k] < length[k] + 10) begin
        $error("SCAN ERROR: chain %0d checked only %0d times", k, checked[k]);
        errors++;
      end
    end
    if (errors == 0)
      $display("SCAN PASS: %0d chains, %0d cycles, every bit at every scan_out", CHAINS, cycles);
    else
      $display("SCAN FAIL: %0d wrong bits", errors);
    $finish;
  end

endmodule
