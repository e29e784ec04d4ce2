module ingress_lemmas (
  input  logic clk
);

  logic [2:0] beat;
  logic       held_original;
  logic       held_mutant;
  logic       parity_drop;
  logic       bitmap_drop;

  // The miter's other inputs are left open and become free inputs.
  miter u_miter (
    .in_clk (clk),
    .\gold.u_partition.g_port[0].u_port.u_receive.beat_q (beat),
    .\gold.u_partition.g_port[0].u_port.u_receive.held_q (held_original),
    .\gate.u_partition.g_port[0].g_mutant.u_port.u_receive.held_q (held_mutant),
    .\gold.u_partition.g_port[0].u_port.u_receive.parity_drop_q (parity_drop),
    .\gold.u_partition.g_port[0].u_port.u_receive.bitmap_drop_q (bitmap_drop)
  );

  // held_q agrees at every beat 0, is 0 inside a cell in the original, and a
  // drop is flagged only at beat 0
  always_comb begin
    assert (beat != 3'd0 || held_original == held_mutant);
    assert (beat == 3'd0 || !held_original);
    assert (!(parity_drop | bitmap_drop) || beat == 3'd0);
  end

endmodule
