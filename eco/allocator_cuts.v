// The allocator change of eco/allocator_priority.patch as logic between nets
// that the base top keeps: the candidacies into each pick, the picks' grants,
// each input's pop, the reset and the outputs of registers (QN, as the scan
// flops have no Q). compete0 and compete1 take the place of the candidacies
// at the picks, and won_d feeds the D of the spare flop whose QN is won_n.
//
// An input yields its engine 0 candidacy where yield0 = ~slot_start & won &
// hit1. A favored candidacy (won & multicast candidacy) implies that its
// engine has one, and with no favored candidacy in engine 0 a yielding
// input has only a unicast candidacy there, while engine 1's patched
// candidacy differs from the base one only for favored inputs. The picks'
// requests therefore reduce to
//   compete0 = (candidate0 & ~yield0 & ~any_favored0) | favored0
//   compete1 = (candidate1 & ~any_favored1) | favored1
// in which only the candidacy arrives late. Where the base carries a
// candidacy low-true from its root, INVERTED0 or INVERTED1 has that input's
// bit set, and both the candidacy in and the request out are low-true.

module allocator_cuts #(
  parameter [7:0] INVERTED0 = 8'h00,
  parameter [7:0] INVERTED1 = 8'h00
) (
  input  wire        rst,
  input  wire        slot_start_n,
  input  wire [7:0]  candidate0,
  input  wire [7:0]  candidate1,
  input  wire [7:0]  win0,
  input  wire [7:0]  win1,
  input  wire [7:0]  pop,
  input  wire [7:0]  hit0_n,
  input  wire [7:0]  hit0_open_n,
  input  wire [7:0]  hit1_n,
  input  wire [7:0]  unicast0_n,
  input  wire [7:0]  unicast1_n,
  input  wire [7:0]  won_n,
  output wire [7:0]  compete0,
  output wire [7:0]  compete1,
  output wire [7:0]  won_d
);

  wire [7:0] won = ~won_n;
  wire [7:0] multicast0;
  wire [7:0] multicast1;
  wire [7:0] favored0;
  wire [7:0] favored1;
  wire [7:0] yield0;

  genvar i;
  for (i = 0; i < 8; i = i + 1) begin : g_input
    assign multicast0[i] = ~hit0_open_n[i] & unicast0_n[i];
    assign multicast1[i] = ~hit1_n[i] & unicast1_n[i];
    assign favored0[i] = won[i] & multicast0[i];
    assign favored1[i] = won[i] & multicast1[i];
    assign yield0[i] = slot_start_n & won[i] & ~hit1_n[i];
    assign won_d[i] = ~rst & ~pop[i] & (won[i] | (win0[i] & ~hit0_n[i]) | (win1[i] & ~hit1_n[i]));
  end

  wire any0 = |favored0;
  wire any1 = |favored1;
  wire [7:0] request0 = ((candidate0 ^ INVERTED0) & ~yield0 & {8{~any0}}) | favored0;
  wire [7:0] request1 = ((candidate1 ^ INVERTED1) & {8{~any1}}) | favored1;

  assign compete0 = request0 ^ INVERTED0;
  assign compete1 = request1 ^ INVERTED1;

endmodule
