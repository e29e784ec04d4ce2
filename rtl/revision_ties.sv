module revision_ties #(
  parameter logic [31:0] VALUE = '0
) (
  output logic [31:0] value
);

  // A metal-only revision moves a bit from one tie to the other, so every bit
  // has both, and synthesis keeps them rather than folding the constant.
  for (genvar i = 0; i < 32; i++) begin : g_bit
    logic high;
    logic low;

    (* keep *) TIEHIx1_ASAP7_75t_R u_high (.H(high));
    (* keep *) TIELOx1_ASAP7_75t_R u_low (.L(low));

    assign value[i] = VALUE[i] ? high : low;
  end

endmodule
