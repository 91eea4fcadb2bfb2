// Packet parser, register map, slot counter and report path.
module control #(parameter int LAGS = 64) (
  input  logic clk, en, rst, test_en,
  input  logic rst_n,                     // the reset pin itself, for the handshake outputs' registers
  input  logic [31:0] pkt_in_data, input logic pkt_in_valid, pkt_in_last, output logic pkt_in_ready,
  output logic [31:0] pkt_out_data, output logic pkt_out_valid, pkt_out_last, input logic pkt_out_ready,
  output logic [5:0] tag,
  output logic [3:0][7:0] wa_i, wa_q, wb_i, wb_q,
  output logic [3:0] sh_a, sh_b,
  output logic [12:0] depth_a, depth_b,
  output logic [3:0] interp_phase,
  output logic [23:0] nco_freq, nco_phase,
  output logic [2:0] comb_shift,
  output logic ho_dir, output logic [15:0] ho_period,
  input  logic [7:0] wb, input logic fading, apply_done, ho_done,
  input  logic rep_valid, input logic [7:0] rep_lag, input logic [3:0] rep_win, input logic [21:0] rep_mag,
  input  logic [15:0] rep_phase, rep_dopp, input logic rep_dvalid);

  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_APPLY = 8'h03;
  localparam logic [7:0] OP_HANDOVER = 8'h04;
  localparam logic [7:0] OP_READ_RESP = 8'h82;
  localparam logic [7:0] OP_REPORT = 8'h90;
  localparam logic [7:0] OP_DONE = 8'h91;
  localparam int FILL = 8320;
  localparam int DEPTH_MAX = 8160;
  localparam int LATE_LIMIT = 64;
  localparam logic [1:0] END_NONE = 2'd0;
  localparam logic [1:0] END_REPORT = 2'd1;
  localparam logic [1:0] END_DONE = 2'd2;

  typedef enum logic [2:0] {
    PARSE_HEADER,
    PARSE_WRITE,
    PARSE_READ,
    PARSE_APPLY,
    PARSE_HO_SLOT,
    PARSE_HO_PARAM,
    PARSE_COMMAND,
    PARSE_DROP
  } parse_state_t;

  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_RESPONSE,
    SEND_REPORT,
    SEND_DONE
  } send_state_t;

  typedef struct packed {
    logic [31:0] slot;
    logic [15:0] phase;
    logic [3:0] win;
    logic [7:0] lag;
    logic dvalid;
    logic [21:0] mag;
    logic [15:0] dopp;
  } report_t;

  // Handover busy already spans the fade, so the fading flag of the combiner is left unread.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_fading;
  assign unused_fading = fading;
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic is_aligned(input logic [11:0] value, input logic [3:0] log2_length);
    return (value & ~(12'hFFF << log2_length)) == 12'd0;
  endfunction

  // GATED CLOCK
  logic gclk;

  clock_gate u_cg (.clk(clk), .en(en | rst), .test_en(test_en), .gclk(gclk));

  // SIGNALS
  parse_state_t parse_state;
  parse_state_t parse_state_next;
  send_state_t send_state;
  send_state_t send_state_next;

  logic in_ready;
  logic in_valid;                         // word in the parser's register
  logic [31:0] in_data;
  logic in_last;
  logic [31:0] in_slot;                   // SLOT when the parser took the word
  logic in_ready_next;

  logic port_valid;                       // the packet inputs, a cycle after the pins
  logic [31:0] port_data;
  logic port_last;
  logic port_ready;                       // pkt_in_ready in the cycle of port_valid
  logic port_word;                        // a word was taken in the last cycle
  logic [1:0] skid_count;
  logic skid_head;                        // the older entry
  logic [1:0][31:0] skid_data;
  logic [1:0] skid_last;
  logic skid_push;
  logic skid_pop;
  logic [1:0] skid_after;                 // entries after this edge
  logic word_waiting;                     // a word in the skid buffer or the port registers
  logic [31:0] word_data;
  logic word_last;
  logic parser_open;                      // the parser can take a word at this edge
  logic parser_take;

  logic [31:0] slot;
  logic [31:0] slot_next;
  logic tag_apply;
  logic tag_handover;
  logic tag_acc;
  logic filled;
  logic apply_next;
  logic handover_next;
  logic filled_next;
  logic acc_next;
  logic [3:0] acc_log_next;
  logic [3:0] acc_log_in_force;
  logic [3:0] acc_log;                    // shadow ACC_LOG

  logic apply_pending;
  logic [31:0] apply_slot;
  logic update_busy;
  logic handover_pending;
  logic [31:0] handover_slot;
  logic handover_busy;
  logic done_waiting;                     // DONE queued or being sent
  logic done_sent;                        // its last word has been loaded for sending
  logic done_pushed;                      // its last word is in the output queue

  logic [7:0] header_opcode;
  logic [7:0] header_address;
  logic [15:0] header_length;
  logic [16:0] header_end;
  logic header_length_ok;
  logic write_range_ok;
  logic read_range_ok;
  logic header_ok;

  logic [3:0] write_address;
  logic [4:0] words_left;
  logic write_blocked;                    // packet arrived while an APPLY was busy
  logic value_refused;                    // a value of this packet was out of range
  logic final_word;
  logic value_ok;
  logic shadow_write;
  logic [31:0] command_slot;             // slot word of the command being parsed
  logic command_apply;                    // the command is an APPLY, else a HANDOVER
  logic command_dir;
  logic [15:0] command_period;
  logic [31:0] command_lead;
  logic command_late;
  logic apply_refused;
  logic handover_refused;
  logic apply_accept;
  logic handover_accept;
  logic malformed_event;
  logic refused_event;
  logic malformed_count_up;
  logic refused_count_up;

  logic [4:0] response_address;
  logic [4:0] response_length;
  logic [4:0] read_address;
  logic [31:0] read_data;
  logic response_done;

  logic [7:0] malformed_count;
  logic [7:0] refused_count;
  logic [7:0] dropped_count;

  logic [31:0] acc_slot_fifo [4];
  logic [1:0] acc_write_pointer;
  logic [1:0] acc_read_pointer;

  report_t [3:0] report_fifo;
  report_t report_head;
  logic [1:0] report_write_pointer;
  logic [1:0] report_read_pointer;
  logic [2:0] report_count;
  logic report_push;
  logic report_full;
  logic report_pop;                       // the head report's last word has been loaded for sending
  logic report_pushed;                    // the head report's last word is in the output queue
  logic reports_unsent;

  logic out_valid;
  logic [31:0] out_data;
  logic out_last;
  logic out_advance;                      // the output register takes the queue's head
  logic out_loaded;                       // it took a word at the last edge
  logic [1:0] queue_count;                // words pushed and not yet seen loaded
  logic queue_head;
  logic queue_tail;
  logic [1:0][31:0] queue_data;
  logic [1:0] queue_last;
  logic [1:0] queue_left;                 // words not yet loaded
  logic head_valid;
  logic [31:0] head_data;
  logic head_last;
  logic push;                             // the arbiter's word enters the queue
  logic [1:0] next_end;                   // the word ends a report or a DONE
  logic [1:0][1:0] queue_end;
  logic [1:0] loaded_end;                 // what the word that the output register took ends
  logic next_valid;
  logic [31:0] next_data;
  logic next_last;
  logic [4:0] send_index;                 // data word of the packet in progress, from 1

  // PORT REGISTERS
  // Each packet input is taken by a bare register beside its pin in every cycle,
  // with a copy of the ready that the pin showed, so that no logic stands
  // between the pins and their first registers. A word taken at an edge is
  // seen here in the cycle after it.
  always_ff @(posedge clk) begin
    port_valid <= pkt_in_valid;
    port_data <= pkt_in_data;
    port_last <= pkt_in_last;
    port_ready <= in_ready;
  end

  assign port_word = port_valid && port_ready;

  // SKID BUFFER
  // pkt_in_ready is decided a cycle ahead and each word is seen a cycle after it
  // is taken, so up to two words may come after the parser stops taking them.
  // They wait here, oldest first.
  assign word_waiting = skid_count != 2'd0 || port_word;
  assign word_data = skid_count != 2'd0 ? skid_data[skid_head] : port_data;
  assign word_last = skid_count != 2'd0 ? skid_last[skid_head] : port_last;

  // The parser takes a word in every cycle but while a read response is being
  // loaded and in the cycle that judges a command, as in release 1.2.
  assign parser_open = parse_state_next != PARSE_READ && parse_state_next != PARSE_COMMAND;
  assign parser_take = parser_open && word_waiting;
  assign skid_pop = parser_take && skid_count != 2'd0;
  assign skid_push = port_word && !(parser_take && skid_count == 2'd0);
  assign skid_after = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= '0;
      skid_head <= 1'b0;
    end else begin
      skid_count <= skid_after;
      if (skid_pop) begin
        skid_head <= !skid_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid_data[skid_head ^ skid_count[0]] <= port_data;
      skid_last[skid_head ^ skid_count[0]] <= port_last;
    end
  end

  skid_bound: assert property (@(posedge clk) disable iff (rst) (skid_count == 2'd2 && !skid_pop) |-> !skid_push);

  // PARSER'S REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= parser_take;
    end
  end

  always_ff @(posedge clk) begin
    if (parser_take) begin
      in_data <= word_data;
      in_last <= word_last;
      in_slot <= slot;
    end
  end

  // READY
  // Ready is high only if the skid buffer can hold the word that may be taken
  // in this cycle and one more, whatever the parser does. The register takes
  // the reset pin itself, so that ready falls in the cycle after the first edge
  // that samples rst_n low.
  assign in_ready_next = {1'b0, skid_after} + {2'd0, in_ready} <= 3'd1;

  always_ff @(posedge clk) begin
    in_ready <= rst_n && !rst && in_ready_next;
  end

  assign pkt_in_ready = in_ready;

  // HEADER DECODE
  assign header_opcode = in_data[31:24];
  assign header_address = in_data[23:16];
  assign header_length = in_data[15:0];
  assign header_end = {9'd0, header_address} + {1'b0, header_length};
  assign header_length_ok = header_length != 16'd0 && header_length <= 16'd16;
  assign write_range_ok = header_address >= 8'h10 && header_end <= 17'h20;
  assign read_range_ok = write_range_ok || header_end <= 17'h04;

  always_comb begin
    case (header_opcode)
      OP_WRITE: header_ok = header_length_ok && write_range_ok && !in_last;
      OP_READ: header_ok = header_length_ok && read_range_ok && in_last;
      OP_APPLY: header_ok = header_length == 16'd1 && !in_last;
      OP_HANDOVER: header_ok = header_length == 16'd2 && !in_last;
      default: header_ok = 1'b0;
    endcase
  end

  // WRITE DATA
  assign final_word = words_left == 5'd1;

  always_comb begin
    case (write_address)
      4'h9, 4'hA: value_ok = in_data[12:0] <= 13'(DEPTH_MAX);
      4'hF: value_ok = in_data[3:0] >= 4'd8 && in_data[3:0] <= 4'd12;
      default: value_ok = 1'b1;
    endcase
  end

  // A word that ends the packet early, or that should end it and does not, is not written.
  assign shadow_write = in_valid && parse_state == PARSE_WRITE && !write_blocked && value_ok
                        && in_last == final_word;

  // COMMAND CHECKS
  // A command is judged in the cycle after its last word, from registered words, to keep
  // the 32-bit lead subtraction apart from the accept fan-out.
  assign command_lead = (parse_state == PARSE_APPLY ? in_data : command_slot) - in_slot;

  always_ff @(posedge clk) begin
    command_late <= command_lead[31] || command_lead[30:0] < 31'(LATE_LIMIT);
  end

  // The command words, the apply slot and the handover slot are loaded by
  // packets alone, and each group has a clock gate enabled by its load.
  logic command_load;
  logic command_clk;

  assign command_load = in_valid && (parse_state == PARSE_APPLY || parse_state == PARSE_HO_SLOT
                                     || parse_state == PARSE_HO_PARAM);

  clock_gate u_cg_command (.clk(clk), .en(command_load), .test_en(test_en), .gclk(command_clk));

  always_ff @(posedge command_clk) begin
    if (in_valid && (parse_state == PARSE_APPLY || parse_state == PARSE_HO_SLOT)) begin
      command_slot <= in_data;
      command_apply <= parse_state == PARSE_APPLY;
    end
    if (in_valid && parse_state == PARSE_HO_PARAM) begin
      command_dir <= in_data[31];
      command_period <= in_data[15:0];
    end
  end

  assign apply_refused = update_busy || command_slot[1:0] != 2'd0 || command_late
                         || (acc_log != acc_log_in_force && !is_aligned(command_slot[11:0], acc_log));
  // The DONE echoes the slot, direction and period registers, so no HANDOVER may
  // overwrite them until its last word has been loaded.
  assign handover_refused = handover_busy || done_waiting || command_late;

  // PARSER
  always_comb begin
    parse_state_next = parse_state;
    malformed_event = 1'b0;
    refused_event = 1'b0;
    apply_accept = 1'b0;
    handover_accept = 1'b0;
    if (parse_state == PARSE_READ) begin
      if (response_done && push) begin
        parse_state_next = PARSE_HEADER;
      end
    end else if (parse_state == PARSE_COMMAND) begin
      refused_event = command_apply ? apply_refused : handover_refused;
      apply_accept = command_apply && !apply_refused;
      handover_accept = !command_apply && !handover_refused;
      parse_state_next = PARSE_HEADER;
    end else if (in_valid) begin
      case (parse_state)
        PARSE_HEADER: begin
          if (!header_ok) begin
            malformed_event = 1'b1;
            parse_state_next = in_last ? PARSE_HEADER : PARSE_DROP;
          end else if (header_opcode == OP_WRITE) begin
            refused_event = update_busy;
            parse_state_next = PARSE_WRITE;
          end else if (header_opcode == OP_READ) begin
            parse_state_next = PARSE_READ;
          end else if (header_opcode == OP_APPLY) begin
            parse_state_next = PARSE_APPLY;
          end else begin
            parse_state_next = PARSE_HO_SLOT;
          end
        end

        PARSE_WRITE: begin
          malformed_event = in_last != final_word;
          refused_event = in_last && final_word && (value_refused || (!write_blocked && !value_ok));
          if (in_last) begin
            parse_state_next = PARSE_HEADER;
          end else if (final_word) begin
            parse_state_next = PARSE_DROP;
          end
        end

        PARSE_APPLY: begin
          if (in_last) begin
            parse_state_next = PARSE_COMMAND;
          end else begin
            malformed_event = 1'b1;
            parse_state_next = PARSE_DROP;
          end
        end

        PARSE_HO_SLOT: begin
          malformed_event = in_last;
          parse_state_next = in_last ? PARSE_HEADER : PARSE_HO_PARAM;
        end

        PARSE_HO_PARAM: begin
          if (in_last) begin
            parse_state_next = PARSE_COMMAND;
          end else begin
            malformed_event = 1'b1;
            parse_state_next = PARSE_DROP;
          end
        end

        default: begin
          if (in_last) begin
            parse_state_next = PARSE_HEADER;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      parse_state <= PARSE_HEADER;
    end else begin
      parse_state <= parse_state_next;
    end
  end

  // Packet context
  always_ff @(posedge clk) begin
    if (in_valid && parse_state == PARSE_HEADER) begin
      write_address <= header_address[3:0];
      words_left <= header_length[4:0];
      write_blocked <= update_busy;
      value_refused <= 1'b0;
      response_address <= header_address[4:0];
      response_length <= header_length[4:0];
    end else if (in_valid && parse_state == PARSE_WRITE) begin
      write_address <= write_address + 4'd1;
      words_left <= words_left - 5'd1;
      value_refused <= value_refused || (!write_blocked && !value_ok);
    end
  end

  // SHADOW REGISTERS
  // They change only in reset and on a write packet, so their clock gate opens
  // for those cycles alone.
  logic shadow_clk;

  clock_gate u_cg_shadow (.clk(clk), .en(rst | shadow_write), .test_en(test_en), .gclk(shadow_clk));

  always_ff @(posedge shadow_clk) begin
    if (rst) begin
      wa_i <= '0;
      wa_q <= '0;
      wb_i <= '0;
      wb_q <= '0;
      sh_a <= '0;
      sh_b <= '0;
      depth_a <= '0;
      depth_b <= '0;
      interp_phase <= '0;
      nco_freq <= '0;
      nco_phase <= '0;
      comb_shift <= 3'd5;
      acc_log <= 4'd12;
    end else if (shadow_write) begin
      case (write_address)
        4'h0, 4'h1, 4'h2, 4'h3: begin
          wa_i[write_address[1:0]] <= in_data[7:0];
          wa_q[write_address[1:0]] <= in_data[15:8];
        end
        4'h4, 4'h5, 4'h6, 4'h7: begin
          wb_i[write_address[1:0]] <= in_data[7:0];
          wb_q[write_address[1:0]] <= in_data[15:8];
        end
        4'h8: begin
          sh_a <= in_data[3:0];
          sh_b <= in_data[11:8];
        end
        4'h9: depth_a <= in_data[12:0];
        4'hA: depth_b <= in_data[12:0];
        4'hB: interp_phase <= in_data[3:0];
        4'hC: nco_freq <= in_data[23:0];
        4'hD: nco_phase <= in_data[23:0];
        4'hE: comb_shift <= in_data[2:0];
        default: acc_log <= in_data[3:0];
      endcase
    end
  end

  // The shadow registers feed every unit until the apply bit has passed the combiner.
  shadow_locked: assert property (@(posedge clk) disable iff (rst) shadow_write |-> !update_busy);

  // COMMANDS
  always_ff @(posedge clk) begin
    if (rst) begin
      apply_pending <= 1'b0;
      update_busy <= 1'b0;
    end else if (apply_accept) begin
      apply_pending <= 1'b1;
      update_busy <= 1'b1;
    end else begin
      if (en && tag_apply) begin
        apply_pending <= 1'b0;
      end
      if (apply_done) begin
        update_busy <= 1'b0;
      end
    end
  end

  logic apply_clk;

  clock_gate u_cg_apply (.clk(clk), .en(apply_accept), .test_en(test_en), .gclk(apply_clk));

  always_ff @(posedge apply_clk) begin
    apply_slot <= command_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      handover_pending <= 1'b0;
      handover_busy <= 1'b0;
      ho_dir <= 1'b0;
      ho_period <= '0;
    end else if (handover_accept) begin
      handover_pending <= 1'b1;
      handover_busy <= 1'b1;
      ho_dir <= command_dir;
      ho_period <= command_period;
    end else begin
      if (en && tag_handover) begin
        handover_pending <= 1'b0;
      end
      if (ho_done) begin
        handover_busy <= 1'b0;
      end
    end
  end

  logic handover_clk;

  clock_gate u_cg_handover (.clk(clk), .en(handover_accept), .test_en(test_en), .gclk(handover_clk));

  always_ff @(posedge handover_clk) begin
    handover_slot <= command_slot;
  end

  // DONE PACKET
  // A DONE is sent when its last word has been loaded into the output register,
  // which the output queue tells a cycle later. The arbiter starts it only once.
  assign done_sent = loaded_end == END_DONE;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_pushed <= 1'b0;
    end else if (push && next_end == END_DONE) begin
      done_pushed <= 1'b1;
    end else if (done_sent) begin
      done_pushed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done_waiting <= 1'b0;
    end else if (ho_done) begin
      done_waiting <= 1'b1;
    end else if (done_sent) begin
      done_waiting <= 1'b0;
    end
  end

  // COUNTS
  // The parser events are counted one cycle late, which keeps the header decode
  // off the counter adders.
  always_ff @(posedge clk) begin
    if (rst) begin
      malformed_count_up <= 1'b0;
      refused_count_up <= 1'b0;
    end else begin
      malformed_count_up <= malformed_event;
      refused_count_up <= refused_event;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      malformed_count <= '0;
      refused_count <= '0;
      dropped_count <= '0;
    end else begin
      if (malformed_count_up && malformed_count != 8'hFF) begin
        malformed_count <= malformed_count + 8'd1;
      end
      if (refused_count_up && refused_count != 8'hFF) begin
        refused_count <= refused_count + 8'd1;
      end
      if (report_push && report_full && dropped_count != 8'hFF) begin
        dropped_count <= dropped_count + 8'd1;
      end
    end
  end

  // SLOT COUNTER AND TAG
  // The tag is registered for the slot that the counter holds, so each bit is
  // decided one enabled cycle ahead from slot + 1.
  assign slot_next = slot + 32'd1;
  assign apply_next = apply_pending && apply_slot == slot_next;
  assign handover_next = handover_pending && handover_slot == slot_next;
  assign filled_next = filled || slot[13:0] == 14'(FILL - 1);
  assign acc_log_next = apply_next ? acc_log : acc_log_in_force;
  assign acc_next = filled_next && is_aligned(slot_next[11:0], acc_log_next);

  always_ff @(posedge gclk) begin
    if (rst) begin
      slot <= '0;
      tag_apply <= 1'b0;
      tag_handover <= 1'b0;
      tag_acc <= 1'b0;
      filled <= 1'b0;
      acc_log_in_force <= 4'd12;
    end else begin
      slot <= slot_next;
      tag_apply <= apply_next;
      tag_handover <= handover_next;
      tag_acc <= acc_next;
      filled <= filled_next;
      acc_log_in_force <= acc_log_next;
    end
  end

  assign tag = {slot[1:0], filled, tag_acc, tag_handover, tag_apply};

  // SLOT FIFO
  always_ff @(posedge gclk) begin
    if (rst) begin
      acc_write_pointer <= '0;
      acc_read_pointer <= '0;
    end else begin
      if (tag_acc) begin
        acc_write_pointer <= acc_write_pointer + 2'd1;
      end
      if (rep_valid) begin
        acc_read_pointer <= acc_read_pointer + 2'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst && tag_acc) begin
      acc_slot_fifo[acc_write_pointer] <= slot;
    end
  end

  // REPORT FIFO
  assign report_push = en && rep_valid;
  assign report_full = report_count == 3'd4;
  // The report being sent keeps its entry until its last word has been loaded
  // into the output register; the arbiter starts each report once.
  assign report_pop = loaded_end == END_REPORT;
  assign reports_unsent = report_count != {2'd0, report_pushed};

  always_ff @(posedge clk) begin
    if (rst) begin
      report_pushed <= 1'b0;
    end else if (push && next_end == END_REPORT) begin
      report_pushed <= 1'b1;
    end else if (report_pop) begin
      report_pushed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      report_write_pointer <= '0;
      report_read_pointer <= '0;
      report_count <= '0;
    end else begin
      if (report_push && !report_full) begin
        report_write_pointer <= report_write_pointer + 2'd1;
      end
      if (report_pop) begin
        report_read_pointer <= report_read_pointer + 2'd1;
      end
      report_count <= report_count + {2'd0, report_push && !report_full} - {2'd0, report_pop};
    end
  end

  // Each entry is written once a report and holds for thousands of cycles,
  // so it has a clock gate of its own, enabled in the cycle that writes it.
  for (genvar entry = 0; entry < 4; entry++) begin : g_report
    logic write;
    logic wclk;

    assign write = report_push && !report_full && report_write_pointer == 2'(entry);

    clock_gate u_cg (.clk(clk), .en(write), .test_en(test_en), .gclk(wclk));

    always_ff @(posedge wclk) begin
      report_fifo[entry] <= '{
        slot: acc_slot_fifo[acc_read_pointer],
        phase: rep_phase,
        win: rep_win,
        lag: rep_lag,
        dvalid: rep_dvalid,
        mag: rep_mag,
        dopp: rep_dopp
      };
    end
  end

  // While the head report's last word waits in the output queue, the arbiter
  // reads the entry after it.
  assign report_head = report_fifo[report_read_pointer + {1'b0, report_pushed}];

  // REVISION ID
  logic [7:0] version;

  revision_id #(.VERSION(8'd2)) u_revision_id (.version);

  // REGISTER READ
  always_comb begin
    case (read_address)
      5'h00: read_data = {16'h4D48, version, 8'(LAGS)};
      5'h01: read_data = {16'd0, wb, 4'd0, done_waiting, filled, handover_busy, update_busy};
      5'h02: read_data = {8'd0, dropped_count, refused_count, malformed_count};
      5'h03: read_data = slot;
      5'h10, 5'h11, 5'h12, 5'h13: read_data = {16'd0, wa_q[read_address[1:0]], wa_i[read_address[1:0]]};
      5'h14, 5'h15, 5'h16, 5'h17: read_data = {16'd0, wb_q[read_address[1:0]], wb_i[read_address[1:0]]};
      5'h18: read_data = {20'd0, sh_b, 4'd0, sh_a};
      5'h19: read_data = {19'd0, depth_a};
      5'h1A: read_data = {19'd0, depth_b};
      5'h1B: read_data = {28'd0, interp_phase};
      5'h1C: read_data = {8'd0, nco_freq};
      5'h1D: read_data = {8'd0, nco_phase};
      5'h1E: read_data = {29'd0, comb_shift};
      5'h1F: read_data = {28'd0, acc_log};
      default: read_data = '0;
    endcase
  end

  // OUTPUT ARBITER

  always_comb begin
    send_state_next = send_state;
    next_valid = 1'b1;
    next_data = '0;
    next_last = 1'b0;
    response_done = 1'b0;
    next_end = END_NONE;
    case (send_state)
      SEND_RESPONSE: begin
        next_data = read_data;
        next_last = send_index == response_length;
        response_done = next_last;
        if (next_last) begin
          send_state_next = SEND_IDLE;
        end
      end

      SEND_DONE: begin
        next_data = send_index[1] ? {ho_dir, 15'd0, ho_period} : handover_slot;
        next_last = send_index[1];
        next_end = send_index[1] ? END_DONE : END_NONE;
        if (send_index[1]) begin
          send_state_next = SEND_IDLE;
        end
      end

      SEND_REPORT: begin
        case (send_index[2:0])
          3'd1: next_data = report_head.slot;
          3'd2: next_data = {report_head.phase, 4'd0, report_head.win, report_head.lag};
          3'd3: next_data = {report_head.dvalid, 9'd0, report_head.mag};
          default: next_data = {16'd0, report_head.dopp};
        endcase
        next_last = send_index[2];
        next_end = send_index[2] ? END_REPORT : END_NONE;
        if (send_index[2]) begin
          send_state_next = SEND_IDLE;
        end
      end

      default: begin
        if (parse_state == PARSE_READ) begin
          next_data = {OP_READ_RESP, 3'd0, response_address, 11'd0, response_length};
          send_state_next = SEND_RESPONSE;
        end else if (done_waiting && !done_pushed) begin
          next_data = {OP_DONE, 8'd0, 16'd2};
          send_state_next = SEND_DONE;
        end else if (reports_unsent) begin
          next_data = {OP_REPORT, 8'd0, 16'd4};
          send_state_next = SEND_REPORT;
        end else begin
          next_valid = 1'b0;
        end
      end
    endcase
  end

  // The arbiter moves on with each word that it pushes into the output queue.
  always_ff @(posedge clk) begin
    if (rst) begin
      send_state <= SEND_IDLE;
    end else if (push) begin
      send_state <= send_state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      if (send_state == SEND_IDLE) begin
        send_index <= 5'd1;
        read_address <= response_address;
      end else begin
        send_index <= send_index + 5'd1;
        read_address <= read_address + 5'd1;
      end
    end
  end

  // OUTPUT QUEUE
  // Two words wait ahead of the output register. The queue learns that the
  // register took its head from a registered copy a cycle later, so its head
  // is the entry after that one while the copy is high.
  assign queue_left = queue_count - {1'b0, out_loaded};
  assign head_valid = queue_left != 2'd0;
  assign head_data = queue_data[queue_head ^ out_loaded];
  assign head_last = queue_last[queue_head ^ out_loaded];
  assign loaded_end = out_loaded ? queue_end[queue_head] : END_NONE;
  assign push = next_valid && queue_left != 2'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
    end else begin
      queue_count <= queue_left + {1'b0, push};
      queue_head <= queue_head ^ out_loaded;
      queue_tail <= queue_tail ^ push;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_data[queue_tail] <= next_data;
      queue_last[queue_tail] <= next_last;
      queue_end[queue_tail] <= next_end;
    end
  end

  // OUTPUT REGISTER
  // pkt_out_ready only chooses between holding this register and advancing it.
  // Its valid and last bits take the reset pin itself, so that pkt_out_valid
  // falls, and pkt_out_last is known and low, from the cycle after the first
  // edge that samples rst_n low.
  assign out_advance = !out_valid || pkt_out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || rst) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else if (out_advance) begin
      out_valid <= head_valid;
      out_last <= head_valid && head_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_data <= '0;
      out_loaded <= 1'b0;
    end else begin
      out_loaded <= out_advance && head_valid;
      if (out_advance && head_valid) begin
        out_data <= head_data;
      end
    end
  end

  assign pkt_out_valid = out_valid;
  assign pkt_out_data = out_data;
  assign pkt_out_last = out_last;

endmodule
