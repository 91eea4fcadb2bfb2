// Alignment buffer of one beam, with its read window and interpolator taps.
module align_buffer (
  input  logic clk, en, rst, test_en,
  input  logic [7:0] in_i, in_q,
  input  logic [5:0] tag_in,
  input  logic [12:0] depth,
  output logic [3:0][7:0] tap_i, tap_q,
  output logic [5:0] tag_out);

  localparam int BUF_LAT = 9;

  logic gclk;

  clock_gate u_cg (.clk(clk), .en(en | rst), .test_en(test_en), .gclk(gclk));

  // TAG DELAY LINE
  logic [BUF_LAT-1:0][5:0] tag_delay;

  always_ff @(posedge gclk)
    if (rst)
      tag_delay <= '0;
    else
      tag_delay <= {tag_delay[BUF_LAT-2:0], tag_in};

  assign tag_out = tag_delay[BUF_LAT-1];

  // Steps of a depth change, counted in enabled cycles after the apply bit
  // stands at the input.
  logic [1:0] phase;
  logic       apply_now;
  logic       change_step1;
  logic       change_step2;
  logic       change_step5;
  logic       window_switch;

  assign phase = tag_in[5:4];
  assign apply_now = tag_in[0];
  assign change_step1 = tag_delay[0][0];
  assign change_step2 = tag_delay[1][0];
  assign change_step5 = tag_delay[4][0];
  assign window_switch = tag_delay[6][0];

  // PACKING AND WORD COUNT
  logic [3:0][15:0] pack;         // also the write data of the macros
  logic [10:0]      word_count;   // word of the sample at the input

  always_ff @(posedge gclk)
    pack[phase] <= {in_q, in_i};

  always_ff @(posedge gclk)
    if (rst)
      word_count <= '0;
    else if (phase == 2'd3)
      word_count <= word_count + 11'd1;

  // DEPTH SETTINGS
  // The read side changes over after the switch reads, the lane select
  // when the new window is loaded.
  logic [10:0] read_offset;       // steady read word is word_count - read_offset
  logic [1:0]  read_low;
  logic [10:0] read_offset_new;
  logic [10:0] switch_offset;     // both switch reads use word_count - switch_offset
  logic [1:0]  depth_low_new;
  logic [1:0]  tap_low;

  always_ff @(posedge gclk)
    if (apply_now) begin
      read_offset_new <= depth[12:2] + 11'd1;
      switch_offset <= 11'((depth + 13'd6) >> 2);
      depth_low_new <= depth[1:0];
    end

  always_ff @(posedge gclk)
    if (rst) begin
      read_offset <= 11'd1;
      read_low <= 2'd0;
    end
    else if (change_step5) begin
      read_offset <= read_offset_new;
      read_low <= depth_low_new;
    end

  always_ff @(posedge gclk)
    if (rst)
      tap_low <= 2'd0;
    else if (window_switch)
      tap_low <= depth_low_new;

  // ACCESS SCHEDULE
  // A word is written in phase 0. The steady read of a word falls in phase
  // depth + 1 (mod 4). At depth 3 (mod 4) that would be phase 0, so the read
  // moves one cycle earlier and the window shifts one slot early.
  logic [1:0]  read_phase;
  logic        write_request;
  logic        steady_read;
  logic        stage_read;
  logic        switch_read;
  logic        read_request;
  logic [10:0] read_word;

  assign read_phase = (read_low == 2'd3) ? 2'd3 : read_low + 2'd1;

  assign write_request = (phase == 2'd3);
  assign steady_read = (phase + 2'd1 == read_phase) && !change_step5;
  assign stage_read = (change_step1 && read_phase == 2'd3) || (change_step2 && read_phase != 2'd3);
  assign switch_read = change_step5;
  assign read_request = steady_read || stage_read || switch_read;

  assign read_word = steady_read ? word_count - read_offset : word_count - switch_offset;

  // MACRO INPUT REGISTERS
  logic [7:0] bank_enable;
  logic       write_enable;
  logic [7:0] row;

  always_ff @(posedge gclk)
    if (rst) begin
      bank_enable <= '0;
      write_enable <= 1'b0;
    end
    else begin
      for (int bank = 0; bank < 8; bank++)
        if (write_request)
          bank_enable[bank] <= (word_count[2:0] == 3'(bank));
        else
          bank_enable[bank] <= read_request && (read_word[2:0] == 3'(bank));
      write_enable <= write_request;
    end

  always_ff @(posedge gclk)
    row <= write_request ? word_count[10:3] : read_word[10:3];

  // One access per cycle at most. A write wins, but the two never meet
  // while the apply bit comes in phase 0.
  always_ff @(posedge gclk)
    if (!rst) begin
      assert (!(write_request && read_request));
      assert (!(apply_now && phase != 2'd0));
    end

  // MACROS
  // Each macro has a clock gate of its own below the buffer's gate, enabled
  // by its bank enable register, so it sees an edge only in an enabled cycle
  // that accesses it. The register is its ce too, so every edge has ce high.
  // The gate stays below the buffer's gate so that the macro pins keep the
  // common clock path with pack, row, the bank enables and the window.
  logic [7:0]       bank_clk;
  logic [7:0][63:0] bank_data;

  clock_gate u_cg_bank0 (.clk(gclk), .en(bank_enable[0]), .test_en(test_en), .gclk(bank_clk[0]));
  clock_gate u_cg_bank1 (.clk(gclk), .en(bank_enable[1]), .test_en(test_en), .gclk(bank_clk[1]));
  clock_gate u_cg_bank2 (.clk(gclk), .en(bank_enable[2]), .test_en(test_en), .gclk(bank_clk[2]));
  clock_gate u_cg_bank3 (.clk(gclk), .en(bank_enable[3]), .test_en(test_en), .gclk(bank_clk[3]));
  clock_gate u_cg_bank4 (.clk(gclk), .en(bank_enable[4]), .test_en(test_en), .gclk(bank_clk[4]));
  clock_gate u_cg_bank5 (.clk(gclk), .en(bank_enable[5]), .test_en(test_en), .gclk(bank_clk[5]));
  clock_gate u_cg_bank6 (.clk(gclk), .en(bank_enable[6]), .test_en(test_en), .gclk(bank_clk[6]));
  clock_gate u_cg_bank7 (.clk(gclk), .en(bank_enable[7]), .test_en(test_en), .gclk(bank_clk[7]));

  sram_256x64 u_bank0 (.clk(bank_clk[0]), .ce(bank_enable[0]), .we(write_enable), .addr(row), .wdata(pack), .rdata(bank_data[0]));
  sram_256x64 u_bank1 (.clk(bank_clk[1]), .ce(bank_enable[1]), .we(write_enable), .addr(row), .wdata(pack), .rdata(bank_data[1]));
  sram_256x64 u_bank2 (.clk(bank_clk[2]), .ce(bank_enable[2]), .we(write_enable), .addr(row), .wdata(pack), .rdata(bank_data[2]));
  sram_256x64 u_bank3 (.clk(bank_clk[3]), .ce(bank_enable[3]), .we(write_enable), .addr(row), .wdata(pack), .rdata(bank_data[3]));
  sram_256x64 u_bank4 (.clk(bank_clk[4]), .ce(bank_enable[4]), .we(write_enable), .addr(row), .wdata(pack), .rdata(bank_data[4]));
  sram_256x64 u_bank5 (.clk(bank_clk[5]), .ce(bank_enable[5]), .we(write_enable), .addr(row), .wdata(pack), .rdata(bank_data[5]));
  sram_256x64 u_bank6 (.clk(bank_clk[6]), .ce(bank_enable[6]), .we(write_enable), .addr(row), .wdata(pack), .rdata(bank_data[6]));
  sram_256x64 u_bank7 (.clk(bank_clk[7]), .ce(bank_enable[7]), .we(write_enable), .addr(row), .wdata(pack), .rdata(bank_data[7]));

  // READ CAPTURE
  logic       access_shift;
  logic       access_stage;
  logic       access_switch;
  logic       capture_shift;
  logic       capture_stage;
  logic       capture_switch;
  logic [7:0] capture_bank;

  always_ff @(posedge gclk)
    if (rst) begin
      access_shift <= 1'b0;
      access_stage <= 1'b0;
      access_switch <= 1'b0;
      capture_shift <= 1'b0;
      capture_stage <= 1'b0;
      capture_switch <= 1'b0;
    end
    else begin
      access_shift <= steady_read && !write_request;
      access_stage <= stage_read && !write_request;
      access_switch <= switch_read && !write_request;
      capture_shift <= access_shift;
      capture_stage <= access_stage;
      capture_switch <= access_switch;
    end

  always_ff @(posedge gclk)
    capture_bank <= write_enable ? 8'd0 : bank_enable;

  // Only the macro read and this mux lie before the window registers.
  logic [63:0] read_data;

  always_comb begin
    read_data = '0;
    for (int bank = 0; bank < 8; bank++)
      read_data = read_data | (bank_data[bank] & {64{capture_bank[bank]}});
  end

  // READ WINDOW
  logic [63:0]      staged_word;
  logic [1:0][63:0] window;       // older word low

  always_ff @(posedge gclk)
    if (capture_stage)
      staged_word <= read_data;

  always_ff @(posedge gclk)
    if (capture_switch) begin
      window[0] <= staged_word;
      window[1] <= read_data;
    end
    else if (capture_shift) begin
      window[0] <= window[1];
      window[1] <= read_data;
    end

  // LANE SELECT
  // Tap 3 of the slot being loaded sits at window sample tap_offset.
  logic [1:0]       tap_phase;
  logic [1:0]       newest_lane;
  logic [2:0]       tap_offset;
  logic [7:0][15:0] window_sample;

  assign tap_phase = tag_delay[BUF_LAT-2][5:4];
  assign newest_lane = tap_phase - tap_low + 2'd1;
  assign tap_offset = (tap_low == 2'd3 && newest_lane == 2'd3) ? 3'd0 : {1'b0, newest_lane} + 3'd1;
  assign window_sample = window;

  always_ff @(posedge gclk)
    for (int j = 0; j < 4; j++) begin
      tap_i[j] <= window_sample[tap_offset + 3'(3 - j)][7:0];
      tap_q[j] <= window_sample[tap_offset + 3'(3 - j)][15:8];
    end

endmodule
