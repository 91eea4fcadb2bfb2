// Version field of the ID register, set by metal on eight pairs of tie cells.
module revision_id #(parameter logic [7:0] VERSION = 8'd2) (output logic [7:0] version);

  // Each bit has a tie of either value beside it, so that an ECO can move
  // the bit's net to the other one in metal alone. The ties are the kit's
  // cells, and synthesis keeps both of every pair.
  for (genvar i = 0; i < 8; i++) begin : g_bit
    logic high, low;

    (* keep *) TIEHIx1_ASAP7_75t_R u_high (.H(high));
    (* keep *) TIELOx1_ASAP7_75t_R u_low (.L(low));

    assign version[i] = VERSION[i] ? high : low;
  end

endmodule
