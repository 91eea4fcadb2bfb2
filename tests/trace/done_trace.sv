// Traces the combiner's handover-done pulses in the testbench's run, with the
// control region's registered enable in the same cycle, so that a run can show
// whether each pulse stands in an enable gap. It reads the design by
// hierarchical names and drives nothing.
module done_trace;
  int cycle = 0;

  always @(posedge mendon_tb.dut.clk) begin
    cycle <= cycle + 1;
    if (mendon_tb.dut.u_combiner.ho_done === 1'b1)
      $display("DONE TRACE cycle %0d pulse with the control enable at %b", cycle,
               mendon_tb.dut.en[11]);
  end
endmodule
