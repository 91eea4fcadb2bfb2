`timescale 1ns/1ps

`ifndef CASE_DIR
`define CASE_DIR "tests/cases/"
`endif

module mendon_tb;

  localparam int FILL          = 8320;
  localparam int LATENCY_LIMIT = 28;
  localparam int TAIL_CYCLES   = 400;
  localparam int MAX_ERRORS    = 10;
  localparam int EPOCH_SLACK   = 32;   // samples an epoch may leave in the pipeline
  localparam int VALID_WINDOW  = 6;    // largest distance from an enabled input cycle to its out_valid
  localparam int COMBINER_LEAD = 20;   // slots presented after slot s when the combiner takes s
  localparam int RSP           = 0;
  localparam int REP           = 1;
  localparam int DNE           = 2;
  localparam int STREAMS       = 3;

  // DUT PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        sample_en = 1'b0;
  logic [9:0]  sub0_i = '0, sub0_q = '0, sub1_i = '0, sub1_q = '0;
  logic [9:0]  sub2_i = '0, sub2_q = '0, sub3_i = '0, sub3_q = '0;
  logic [9:0]  out_i, out_q;
  logic        out_valid;
  logic [31:0] pkt_in_data = '0;
  logic        pkt_in_valid = 1'b0;
  logic        pkt_in_last = 1'b0;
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

  // RUN SETTINGS
  real         period_ns = 0.694;
  string       test_name = "workload";
  int unsigned seed = 1;
  int          ready_override = -1;

  // CASE DATA
  typedef struct packed {
    logic        rst_n;
    logic        enable;
    logic [79:0] values;                 // s0i in the low bits
  } stim_t;

  typedef struct packed {
    logic [31:0] cycle;
    logic [31:0] word;
    logic        last;
  } offer_t;

  // Read responses and reports of the same epoch that may go ahead of a DONE packet.
  typedef struct packed {
    logic        given;
    logic [15:0] rsp_min, rsp_max;
    logic [15:0] rep_min, rep_max;
  } order_t;

  stim_t       stim[$];
  offer_t      offers[$];
  int          abandon_cycle[$];
  int          abandon_from[$];          // first word of the abandoned block
  int          abandon_to[$];            // first word after the A line
  logic [9:0]  expected_i[$], expected_q[$];
  int          sample_epoch_end[$];
  logic [31:0] stream_word[STREAMS][$], stream_mask[STREAMS][$];
  logic        stream_last[STREAMS][$];
  int          stream_epoch_end[STREAMS][$];
  order_t      done_order[$];            // one per word of dpk.txt, given on the headers
  int          ready_from[$], ready_pct[$];
  int          done_slot[$];
  int          stim_epochs = 1;

  // RUN STATE
  int          cycle = 0;
  int          total_cycles = 0;
  int          errors = 0;
  int unsigned rng = 1;
  int          ready_index = 0;

  int          epoch = 0;
  bit          released = 0;             // a reset has ended at least once
  int          release_edge = -100;      // c0 of the latest reset
  bit          judge_ports = 0;
  bit          judge_data = 0;
  int          slot_cycle[$];            // presentation cycle of each slot of the epoch
  int          disabled_upto[$];         // lines with the enable or rst_n low, up to and with c
  logic [VALID_WINDOW:1] valid_offsets = '1;  // distances from the enabled cycle that every out_valid has kept
  bit          done_checked[$];
  int          done_in_gap = 0;

  int          sample_next = 0;
  int          sample_epoch_start = 0;
  int          samples_seen = 0;
  int          slots_covered = 0;
  int          latency_ref = -1;
  int          latency_max = 0;
  int          latency_min = 1 << 30;
  int          latency_slots = 0;

  int          offer_next = 0;
  int          words_in = 0;
  int          words_in_reset = 0;

  int          stream_next[STREAMS] = '{0, 0, 0};
  int          stream_epoch_start[STREAMS] = '{0, 0, 0};
  int          stream_packets[STREAMS] = '{0, 0, 0};
  int          epoch_packets[STREAMS] = '{0, 0, 0};
  int          out_stream = -1;          // stream of the packet being received, -1 none
  bit          out_in_packet = 0;
  int          out_word_index = 0;
  logic [31:0] last_report_slot = '0;
  bit          have_report_slot = 0;
  longint      estimate_max = 0;

  logic        prev_out_valid = 1'b0;
  logic        prev_out_taken = 1'b0;
  logic [31:0] prev_out_data = '0;
  logic        prev_out_last = 1'b0;

  // CLOCK
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // WATCHDOG
  initial begin
    wait (total_cycles > 0);
    #((total_cycles + 2000) * period_ns);
    $display("BENCH FAIL %s: watchdog expired at cycle %0d", test_name, cycle);
    $finish;
  end

  // MESSAGES
  function automatic int current_slot();
    return slot_cycle.size() - 1;
  endfunction

  task automatic report_error(string what, int slot, string expected, string actual);
    errors++;
    $display("BENCH ERROR %s cycle %0d slot %0d: %s, expected %s, got %s",
             test_name, cycle, slot, what, expected, actual);
    if (errors >= MAX_ERRORS) finish_run(1);
  endtask

  task automatic setup_error(string what);
    $display("BENCH FAIL %s: %s", test_name, what);
    $finish;
  endtask

  function automatic string stream_name(int stream);
    case (stream)
      REP:     return "report";
      DNE:     return "DONE";
      default: return "read response";
    endcase
  endfunction

  function automatic string case_path(string file);
    return {`CASE_DIR, test_name, "/", file};
  endfunction

  function automatic bit reset_line(string line);
    return line.len() > 0 && line[0] == "R";
  endfunction

  // CASE FILES
  // Lines are split by hand because $sscanf counts differ between simulators at the end of a line.
  function automatic void split_line(string line, output string tokens[$]);
    string token;
    tokens.delete();
    token = "";
    for (int k = 0; k <= line.len(); k++) begin
      if (k == line.len() || line[k] inside {" ", "\t", "\n", "\r"}) begin
        if (token.len() > 0) tokens.push_back(token);
        token = "";
      end else
        token = {token, string'(line[k])};
    end
  endfunction

  function automatic void split_fields(string line, output logic [31:0] fields[$], output bit abandon);
    string tokens[$];
    split_line(line, tokens);
    fields.delete();
    abandon = tokens.size() > 0 && (tokens[0] == "A" || tokens[0] == "a");
    foreach (tokens[k]) fields.push_back(tokens[k].atohex());
  endfunction

  task automatic load_stim();
    int fd, count;
    string line;
    logic [31:0] f[$];
    bit abandon;
    stim_t entry;
    bit was_high = 0, seen_low = 0, seen_release = 0;

    fd = $fopen(case_path("stim.hex"), "r");
    if (fd == 0) setup_error("cannot open stim.hex");
    while ($fgets(line, fd) > 0) begin
      split_fields(line, f, abandon);
      count = f.size();
      if (count == 0) continue;
      if (count != 10) setup_error($sformatf("stim.hex line %0d has %0d fields", stim.size(), count));
      entry.rst_n  = f[0][0];
      entry.enable = f[1][0];
      entry.values = {f[9][9:0], f[8][9:0], f[7][9:0], f[6][9:0], f[5][9:0], f[4][9:0], f[3][9:0], f[2][9:0]};
      stim.push_back(entry);
    end
    $fclose(fd);
    if (stim.size() == 0) setup_error("stim.hex is empty");

    // Epochs are counted from the first release, so the opening reset starts none.
    stim_epochs = 1;
    foreach (stim[c]) begin
      if (stim[c].rst_n && !was_high && seen_low) seen_release = 1;
      if (!stim[c].rst_n) begin
        if (was_high && seen_release) stim_epochs++;
        seen_low = 1;
      end
      was_high = stim[c].rst_n;
    end
  endtask

  task automatic load_offers();
    int fd, count;
    string line;
    logic [31:0] f[$];
    bit abandon;
    offer_t entry;

    fd = $fopen(case_path("pkt.txt"), "r");
    if (fd == 0) return;
    while ($fgets(line, fd) > 0) begin
      split_fields(line, f, abandon);
      count = f.size();
      if (count == 0) continue;
      if (count == 2 && abandon) begin
        abandon_cycle.push_back(int'(f[1]));
        abandon_from.push_back(abandon_to.size() > 0 ? abandon_to[abandon_to.size() - 1] : 0);
        abandon_to.push_back(offers.size());
        continue;
      end
      if (count != 3) setup_error($sformatf("pkt.txt line %0d has %0d fields", offers.size(), count));
      entry.cycle = f[0];
      entry.word  = f[1];
      entry.last  = f[2][0];
      offers.push_back(entry);
    end
    $fclose(fd);
  endtask

  // A file may mark the opening reset or close its last epoch with R as well.
  function automatic string match_epochs(int ends[$], int total, string file, output int fixed[$]);
    int n;
    n = ends.size();
    fixed = ends;
    if (n == stim_epochs) return "";
    if (total == 0) begin
      fixed.delete();
      repeat (stim_epochs) fixed.push_back(0);
      return "";
    end
    if (n == stim_epochs + 1 && ends[0] == 0) begin
      void'(fixed.pop_front());
      return "";
    end
    if (n == stim_epochs + 1 && ends[n - 1] == ends[n - 2]) begin
      void'(fixed.pop_back());
      return "";
    end
    return $sformatf("%s has %0d epochs, stim.hex %0d", file, n, stim_epochs);
  endfunction

  task automatic load_samples();
    int fd, count;
    string line;
    logic [31:0] f[$];
    bit abandon;
    int fixed[$];
    string problem;

    fd = $fopen(case_path("out.hex"), "r");
    if (fd == 0) setup_error("cannot open out.hex");
    while ($fgets(line, fd) > 0) begin
      if (reset_line(line)) begin
        sample_epoch_end.push_back(expected_i.size());
        continue;
      end
      split_fields(line, f, abandon);
      count = f.size();
      if (count == 0) continue;
      if (count != 2) setup_error($sformatf("out.hex line %0d has %0d fields", expected_i.size(), count));
      expected_i.push_back(f[0][9:0]);
      expected_q.push_back(f[1][9:0]);
    end
    $fclose(fd);
    sample_epoch_end.push_back(expected_i.size());
    problem = match_epochs(sample_epoch_end, expected_i.size(), "out.hex", fixed);
    if (problem != "") setup_error(problem);
    sample_epoch_end = fixed;
  endtask

  // The lines are gathered in local queues first, because Verilator lost pushes made
  // through the stream index inside the read loop.
  task automatic load_stream(int stream, string file);
    int fd, count;
    string line;
    logic [31:0] f[$];
    bit abandon;
    int ends[$], fixed[$];
    logic [31:0] words[$], masks[$];
    logic lasts[$];
    string problem;
    order_t order;

    fd = $fopen(case_path(file), "r");
    if (fd != 0) begin
      while ($fgets(line, fd) > 0) begin
        if (reset_line(line)) begin
          ends.push_back(words.size());
          continue;
        end
        split_fields(line, f, abandon);
        count = f.size();
        if (count == 0) continue;
        if (count != 3 && !(stream == DNE && count == 7))
          setup_error($sformatf("%s line %0d has %0d fields", file, words.size(), count));
        words.push_back(f[0]);
        masks.push_back(f[1]);
        lasts.push_back(f[2][0]);
        if (stream == DNE) begin
          order = '0;
          if (count == 7) order = '{1'b1, f[3][15:0], f[4][15:0], f[5][15:0], f[6][15:0]};
          done_order.push_back(order);
        end
      end
      $fclose(fd);
    end
    ends.push_back(words.size());
    problem = match_epochs(ends, words.size(), file, fixed);
    if (problem != "") setup_error(problem);
    stream_word[stream] = words;
    stream_mask[stream] = masks;
    stream_last[stream] = lasts;
    stream_epoch_end[stream] = fixed;
  endtask

  task automatic load_ready();
    int fd, count;
    string line;
    string tokens[$];

    if (ready_override >= 0) begin
      ready_from.push_back(0);
      ready_pct.push_back(ready_override);
      return;
    end
    fd = $fopen(case_path("ready.txt"), "r");
    if (fd != 0) begin
      while ($fgets(line, fd) > 0) begin
        split_line(line, tokens);
        count = tokens.size();
        if (count == 0) continue;
        if (count != 2) setup_error($sformatf("ready.txt line %0d has %0d fields", ready_from.size(), count));
        ready_from.push_back(tokens[0].atoi());
        ready_pct.push_back(tokens[1].atoi());
      end
      $fclose(fd);
    end
    if (ready_from.size() == 0 || ready_from[0] != 0) begin
      ready_from.push_front(0);
      ready_pct.push_front(100);
    end
  endtask

  task automatic load_done();
    int fd, count;
    string line;
    string tokens[$];

    fd = $fopen(case_path("done.txt"), "r");
    if (fd == 0) return;
    while ($fgets(line, fd) > 0) begin
      split_line(line, tokens);
      count = tokens.size();
      if (count == 0) continue;
      if (count != 1) setup_error($sformatf("done.txt line %0d has %0d fields", done_slot.size(), count));
      done_slot.push_back(tokens[0].atoi());
      done_checked.push_back(0);
    end
    $fclose(fd);
  endtask

  // PSEUDO-RANDOM READY
  // A private generator keeps the ready pattern fixed when the simulator reseeds $urandom.
  function automatic int unsigned next_random();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic logic ready_for(int c);
    while (ready_index + 1 < ready_from.size() && ready_from[ready_index + 1] <= c) ready_index++;
    return (next_random() % 100) < ready_pct[ready_index];
  endfunction

  // EPOCH BOUNDARIES
  function automatic int packets_between(int stream, int from, int to);
    int count = 0;
    for (int k = from; k < to; k++)
      if (stream_last[stream][k]) count++;
    return count;
  endfunction

  // Samples and reports still in the pipeline may be lost, read responses only when cut mid-packet.
  task automatic close_epoch(bit at_end);
    int missing, expected, received, allowed;
    string where;

    where = at_end ? "at the end of the run" : "at the reset";
    missing = sample_epoch_end[epoch] - sample_next;
    if (missing > EPOCH_SLACK)
      report_error($sformatf("output samples missing %s", where), FILL + sample_next - sample_epoch_start,
                   $sformatf("%0d samples", sample_epoch_end[epoch] - sample_epoch_start),
                   $sformatf("%0d", sample_next - sample_epoch_start));

    for (int stream = 0; stream < STREAMS; stream++) begin
      expected = packets_between(stream, stream_epoch_start[stream], stream_epoch_end[stream][epoch]);
      received = packets_between(stream, stream_epoch_start[stream], stream_next[stream]);
      allowed = stream == REP || (out_in_packet && out_stream == stream) ? 1 : 0;
      if (expected - received > allowed)
        report_error($sformatf("%s packets missing %s", stream_name(stream), where), current_slot(),
                     $sformatf("%0d packets", expected), $sformatf("%0d", received));
    end

    if (at_end) return;
    epoch++;
    sample_next = sample_epoch_end[epoch - 1];
    sample_epoch_start = sample_next;
    for (int stream = 0; stream < STREAMS; stream++) begin
      stream_next[stream] = stream_epoch_end[stream][epoch - 1];
      stream_epoch_start[stream] = stream_next[stream];
      epoch_packets[stream] = 0;
    end
    out_in_packet = 0;
    out_stream = -1;
    have_report_slot = 0;
    slot_cycle.delete();
    valid_offsets = '1;
  endtask

  // HANDOVER DONE IN A GAP
  // The combiner takes slot s at the edge at which the beamformer takes slot s + 20, and its
  // done pulse stands in the cycle after that edge. So the line after slot s + 20 must have the
  // enable low, or the case has drifted and no longer puts the pulse in a gap.
  task automatic check_done_gaps(logic enable);
    int lead;
    foreach (done_slot[k]) begin
      lead = done_slot[k] + COMBINER_LEAD;
      if (epoch > 0 || done_checked[k] || lead >= slot_cycle.size() || slot_cycle[lead] != cycle - 1) continue;
      done_checked[k] = 1;
      if (enable) report_error("handover-done pulse outside an enable gap", done_slot[k], "enable low", "high");
      else done_in_gap++;
    end
  endtask

  // OUTPUT SAMPLES
  task automatic check_samples();
    int slot, index, latency, first;
    logic [VALID_WINDOW:1] offsets;

    if (out_valid === 1'b0) begin
      if (judge_data && (out_i !== '0 || out_q !== '0))
        report_error("output not zero while out_valid is low", current_slot(), "000 000",
                     $sformatf("%h %h", out_i, out_q));
      return;
    end
    if (out_valid !== 1'b1) begin
      report_error("out_valid unknown", current_slot(), "0 or 1", $sformatf("%b", out_valid));
      return;
    end

    // Every out_valid must stand at one fixed distance from an enabled input cycle.
    offsets = '0;
    for (int d = 1; d <= VALID_WINDOW; d++)
      offsets[d] = cycle - d >= 0 && cycle - d < stim.size() && stim[cycle - d].enable;
    if ((offsets & valid_offsets) == '0)
      report_error("out_valid not at the distance of an enabled input cycle", current_slot(),
                   $sformatf("distances %b", valid_offsets), $sformatf("%b", offsets));
    else
      valid_offsets &= offsets;

    samples_seen++;
    index = sample_next - sample_epoch_start;
    slot = FILL + index;
    if (sample_next >= sample_epoch_end[epoch]) begin
      report_error("unexpected output sample", slot, "none", $sformatf("%h %h", out_i, out_q));
      return;
    end
    sample_next++;
    slots_covered++;
    if (out_i !== expected_i[sample_next - 1] || out_q !== expected_q[sample_next - 1])
      report_error("output sample", slot,
                   $sformatf("%h %h", expected_i[sample_next - 1], expected_q[sample_next - 1]),
                   $sformatf("%h %h", out_i, out_q));

    // LATENCY
    if (slot >= slot_cycle.size()) begin
      report_error("output before its input slot was presented", slot,
                   $sformatf("slot below %0d", slot_cycle.size()), $sformatf("%0d", slot));
      return;
    end
    first = slot_cycle[slot];
    latency = cycle - first;
    if (disabled_upto[cycle - 1] - (first > 0 ? disabled_upto[first - 1] : 0) != 0) return;
    latency_slots++;
    if (latency > latency_max) latency_max = latency;
    if (latency < latency_min) latency_min = latency;
    if (latency > LATENCY_LIMIT)
      report_error("latency over the limit", slot, $sformatf("at most %0d", LATENCY_LIMIT),
                   $sformatf("%0d", latency));
    else if (latency_ref < 0)
      latency_ref = latency;
    else if (latency != latency_ref)
      report_error("latency changed", slot, $sformatf("%0d", latency_ref), $sformatf("%0d", latency));
  endtask

  // PACKETS TO THE MODEM
  // A DONE header must find between the least and the most read responses and reports of its
  // epoch already sent that the case allows, which fixes its place among the other packets.
  task automatic check_done_order();
    int k;
    order_t order;

    k = stream_next[DNE];
    if (k >= stream_epoch_end[DNE][epoch] || !done_order[k].given) return;
    order = done_order[k];
    if (epoch_packets[RSP] < int'(order.rsp_min) || epoch_packets[RSP] > int'(order.rsp_max)
        || epoch_packets[REP] < int'(order.rep_min) || epoch_packets[REP] > int'(order.rep_max))
      report_error("DONE packet out of order", current_slot(),
                   $sformatf("after %0d to %0d read responses and %0d to %0d reports", order.rsp_min,
                             order.rsp_max, order.rep_min, order.rep_max),
                   $sformatf("after %0d and %0d", epoch_packets[RSP], epoch_packets[REP]));
  endtask

  task automatic receive_word(logic [31:0] data, logic last);
    int k;

    if (!out_in_packet) begin
      out_in_packet = 1;
      out_word_index = 0;
      case (data[31:24])
        8'h82:   out_stream = RSP;
        8'h90:   out_stream = REP;
        8'h91:   out_stream = DNE;
        default: begin
          out_stream = -1;
          report_error("unknown opcode on pkt_out", current_slot(), "82, 90 or 91", $sformatf("%h", data[31:24]));
        end
      endcase
      if (out_stream == DNE) check_done_order();
    end

    if (out_stream >= 0) begin
      k = stream_next[out_stream];
      if (k >= stream_epoch_end[out_stream][epoch])
        report_error({stream_name(out_stream), " word not expected"}, current_slot(),
                     "none", $sformatf("%h last %b", data, last));
      else begin
        if (((data ^ stream_word[out_stream][k]) & stream_mask[out_stream][k]) !== 32'h0
            || last !== stream_last[out_stream][k])
          report_error($sformatf("%s word %0d", stream_name(out_stream), out_word_index),
                       current_slot(),
                       $sformatf("%h mask %h last %b", stream_word[out_stream][k], stream_mask[out_stream][k],
                                 stream_last[out_stream][k]),
                       $sformatf("%h last %b", data, last));
        stream_next[out_stream]++;
      end

      if (out_stream == REP && out_word_index == 1) begin
        if (have_report_slot && longint'(data - last_report_slot) > estimate_max)
          estimate_max = longint'(data - last_report_slot);
        last_report_slot = data;
        have_report_slot = 1;
      end
    end

    out_word_index++;
    if (last) begin
      if (out_stream >= 0) begin
        stream_packets[out_stream]++;
        epoch_packets[out_stream]++;
      end
      out_in_packet = 0;
      out_stream = -1;
    end
  endtask

  task automatic check_packet_out(logic ready, bit reset_before);
    if (pkt_out_valid !== 1'b0 && pkt_out_valid !== 1'b1) begin
      report_error("pkt_out_valid unknown", current_slot(), "0 or 1", $sformatf("%b", pkt_out_valid));
      return;
    end

    if (prev_out_valid && !prev_out_taken && !reset_before) begin
      if (pkt_out_valid !== 1'b1)
        report_error("pkt_out_valid dropped before the word was taken", current_slot(), "1", "0");
      else if (pkt_out_data !== prev_out_data || pkt_out_last !== prev_out_last)
        report_error("pkt_out word changed before it was taken", current_slot(),
                     $sformatf("%h last %b", prev_out_data, prev_out_last),
                     $sformatf("%h last %b", pkt_out_data, pkt_out_last));
    end

    prev_out_valid = pkt_out_valid;
    prev_out_data  = pkt_out_data;
    prev_out_last  = pkt_out_last;
    prev_out_taken = pkt_out_valid && ready;
    if (prev_out_taken) receive_word(pkt_out_data, pkt_out_last);
  endtask

  // PACKETS FROM THE MODEM
  // An A line drops whatever is left of the words between it and the A line before it.
  function automatic bit apply_abandons();
    bit dropped = 0;
    foreach (abandon_cycle[k])
      if (cycle >= abandon_cycle[k] && offer_next >= abandon_from[k] && offer_next < abandon_to[k]) begin
        offer_next = abandon_to[k];
        dropped = 1;
      end
    return dropped;
  endfunction

  // MAIN LOOP
  initial begin : main
    stim_t line;
    logic prev_rst_n = 1'b0;
    logic rst_history[3] = '{1'b1, 1'b1, 1'b1};   // rst_n of lines c-1, c-2, c-3
    bit in_window, reset_edge, reset_before;
    logic ready_out;
    int first_reset = -1;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ready_pct=%d", ready_override));
    rng = (seed * 32'h9E3779B9) ^ 32'h2545F491;
    if (rng == 0) rng = 32'h1;

    load_stim();
    load_offers();
    load_samples();
    load_stream(RSP, "rsp.txt");
    load_stream(REP, "rep.txt");
    load_stream(DNE, "dpk.txt");
    load_ready();
    load_done();

    total_cycles = stim.size() + TAIL_CYCLES;

    for (cycle = 0; cycle < total_cycles; cycle++) begin
      if (cycle > 0) @(negedge clk);

      // Drive line `cycle` half a period before its rising edge.
      if (cycle < stim.size()) line = stim[cycle];
      else begin
        line = '0;
        line.rst_n = stim[stim.size() - 1].rst_n;
      end
      rst_n     = line.rst_n;
      sample_en = line.enable;
      {sub3_q, sub3_i, sub2_q, sub2_i, sub1_q, sub1_i, sub0_q, sub0_i} = line.values;

      reset_edge = !line.rst_n && cycle > 0 && prev_rst_n && released;
      if (!line.rst_n && first_reset < 0) first_reset = cycle;
      if (line.rst_n && cycle > 0 && !prev_rst_n) begin
        release_edge = cycle;
        released = 1;
      end
      if (!line.rst_n) release_edge = total_cycles;

      // Slot 0 is the first sample presented at or after c0 + 2.
      if (line.enable && line.rst_n && released && cycle >= release_edge + 2) slot_cycle.push_back(cycle);
      disabled_upto.push_back((cycle > 0 ? disabled_upto[cycle - 1] : 0) + int'(!(line.enable && line.rst_n)));
      check_done_gaps(line.enable);

      if (!apply_abandons() && offer_next < offers.size() && int'(offers[offer_next].cycle) <= cycle) begin
        pkt_in_valid = 1'b1;
        pkt_in_data  = offers[offer_next].word;
        pkt_in_last  = offers[offer_next].last;
      end else begin
        pkt_in_valid = 1'b0;
        pkt_in_data  = '0;
        pkt_in_last  = 1'b0;
      end
      ready_out = ready_for(cycle);
      pkt_out_ready = ready_out;

      // Sample what stands at the coming edge.
      #(period_ns / 4.0);
      judge_ports = first_reset >= 0 && cycle >= first_reset + 2;
      judge_data  = judge_data || (released && cycle >= release_edge + 3);
      reset_before = !rst_history[0];

      if (judge_ports) begin
        check_samples();
        check_packet_out(ready_out, reset_before);

        // No word may be taken from the edge after rst_n is sampled low until c0 + 2.
        in_window = !(rst_history[0] && rst_history[1] && rst_history[2]);
        if (pkt_in_ready !== 1'b0 && pkt_in_ready !== 1'b1)
          report_error("pkt_in_ready unknown", current_slot(), "0 or 1", $sformatf("%b", pkt_in_ready));
        if (released && cycle == release_edge + 4 && pkt_in_ready !== 1'b1)
          report_error("pkt_in_ready low in the cycle after c0 + 3", current_slot(), "1", "0");
        if (pkt_in_valid && pkt_in_ready === 1'b1) begin
          words_in++;
          if (in_window) begin
            words_in_reset++;
            report_error("word taken during reset", current_slot(), "no handshake",
                         $sformatf("%h last %b", pkt_in_data, pkt_in_last));
          end
          offer_next++;
        end
      end

      if (reset_edge) close_epoch(0);
      rst_history = '{line.rst_n, rst_history[0], rst_history[1]};
      prev_rst_n = line.rst_n;
    end

    close_epoch(1);
    foreach (done_slot[k])
      if (!done_checked[k])
        report_error("fade end never reached the combiner", done_slot[k], "a done pulse", "none");
    finish_run(0);
  end

  // RESULTS
  task automatic finish_run(bit stopped);
    int slots;

    $display("BENCH %s: %0d cycles, %0d output samples, %0d reports, %0d read responses, %0d DONE packets, %0d words taken",
             test_name, total_cycles, samples_seen, stream_packets[REP], stream_packets[RSP], stream_packets[DNE],
             words_in);
    $display("BENCH %s: %0d words taken during reset", test_name, words_in_reset);
    if (done_slot.size() > 0)
      $display("BENCH %s: %0d of %0d handover-done pulses in an enable gap", test_name, done_in_gap,
               done_slot.size());
    if (latency_slots > 0)
      $display("BENCH %s: latency %0d to %0d cycles over %0d slots", test_name,
               latency_min, latency_max, latency_slots);

    if (test_name == "workload") begin
      // Output samples over the enabled input cycles from slot FILL to the last output slot.
      slots = slots_covered;
      if (slots > 0) $display("FIGURE samples_per_enable %0.4f", real'(samples_seen) / real'(slots));
      if (estimate_max > 0) $display("FIGURE samples_per_estimate %0d", estimate_max);
    end
    if ((test_name == "workload" || test_name == "latency") && latency_slots > 0)
      $display("FIGURE latency_cycles %0d", latency_max);

    if (errors == 0 && samples_seen > 0) $display("BENCH PASS");
    else if (stopped) $display("BENCH FAIL %s: stopped after %0d errors at cycle %0d", test_name, errors, cycle);
    else begin
      if (samples_seen == 0) $display("BENCH ERROR %s: no output sample was seen", test_name);
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  endtask

endmodule
