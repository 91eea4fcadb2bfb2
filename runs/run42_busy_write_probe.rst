Run 42: port probe of a WRITE sent while an APPLY is busy
=========================================================

A simulation at the ports of release 1.5's RTL (``rtl/`` with
``eco/counts_clear.patch``) at the default LAGS, seed 1, one thread, run on
2026-12-26 on the RTL of commit d5a4c8f (unchanged since 9e782ca). It checks
the row "WRITE ... while an APPLY is busy" of the interface specification,
Conflicts and order. The bench below is not part of the project's tests; it is
kept here so that the run can be repeated. It is the start of
``tests/own/read_hold_tb.sv``, up to its main block, under the name
``probe_tb``, followed by this:

.. code-block:: systemverilog

     task automatic counts_after(input string name, input logic [32:0] w0, input logic [32:0] w1, input bit two);
       // reset, APPLY for slot 3000, then the WRITE, then READ STATUS and COUNTS
       @(negedge clk) rst_n = 1'b0;
       repeat (10) @(posedge clk);
       rst_n <= 1'b1;
       repeat (10) @(posedge clk);
       received.delete();
       offer(32'h03000001, 1'b0); offer(32'd3000, 1'b1);
       repeat (30) @(posedge clk);
       offer(w0[31:0], w0[32]);
       if (two) offer(w1[31:0], w1[32]);
       if (two && !w1[32] && !w0[32]) offer(32'd7, 1'b1);
       repeat (30) @(posedge clk);
       offer(32'h02010001, 1'b1);
       offer(32'h02020001, 1'b1);
       repeat (40) @(posedge clk);
       $display("%s: words %0d, STATUS %h, COUNTS %h", name, received.size(),
                received.size() > 1 ? received[1] : 32'hx, received.size() > 3 ? received[3] : 32'hx);
     endtask
     initial begin : main
       counts_after("header 0x011B0002 with last", {1'b1, 32'h011B0002}, '0, 0);
       counts_after("0x01050001 (address out of range), then 9 with last", {1'b0, 32'h01050001}, {1'b1, 32'd9}, 1);
       counts_after("0x01120001 with last on header, then 9 with last", {1'b1, 32'h01120001}, {1'b1, 32'd9}, 1);
       counts_after("well-formed 0x01120001, 9 with last", {1'b0, 32'h01120001}, {1'b1, 32'd9}, 1);
       counts_after("well-formed 0x01120002, last on first data word", {1'b0, 32'h01120002}, {1'b1, 32'd9}, 1);
       counts_after("well-formed 0x01120001, no last on data word, then a word with last", {1'b0, 32'h01120001}, {1'b0, 32'd9}, 1);
       $finish;
     end
   endmodule

Each case resets the block, sends an APPLY for slot 3000 (accepted, STATUS
bit 0 high), then the WRITE 30 cycles later, then READs of STATUS and COUNTS.
The simulator exited 0 and printed:

.. code-block:: text

   header 0x011B0002 with last: words 4, STATUS 00000001, COUNTS 00000001
   0x01050001 (address out of range), then 9 with last: words 4, STATUS 00000001, COUNTS 00000001
   0x01120001 with last on header, then 9 with last: words 4, STATUS 00000001, COUNTS 00000002
   well-formed 0x01120001, 9 with last: words 4, STATUS 00000001, COUNTS 00000100
   well-formed 0x01120002, last on first data word: words 4, STATUS 00000001, COUNTS 00000101
   well-formed 0x01120001, no last on data word, then a word with last: words 4, STATUS 00000001, COUNTS 00000101

COUNTS is dropped, refused and malformed from byte 2 down. A WRITE whose header
carries ``pkt_in_last`` (0x011B0002) or names an address outside the writable
set (0x01050001) counts malformed alone; in the third case the word after the
header is parsed as a new header (opcode 0, malformed again). A WRITE with a
well-formed header counts refused once, and malformed as well when
``pkt_in_last`` comes on an earlier data word or not on the last one. Commit d5a4c8f
rewrote the row to say so.
