(* keep_hierarchy *)
module alloc_arbiter
  import eider_pkg::*;
(
  input  logic [NUM_PORTS-1:0] request,
  input  logic [NUM_PORTS-1:0] mask,
  output logic [NUM_PORTS-1:0] grant,
  output logic                 any
);

  logic [NUM_PORTS-1:0] upper;
  logic [NUM_PORTS-1:0] upper_below;
  logic [NUM_PORTS-1:0] request_below;

  assign upper = request & mask;

  // requests at lower positions
  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      upper_below[i] = |(upper & ((NUM_PORTS'(1) << i) - NUM_PORTS'(1)));
      request_below[i] = |(request & ((NUM_PORTS'(1) << i) - NUM_PORTS'(1)));
    end
  end

  // first request at or above the pointer, else the first one below it
  assign grant = (|upper) ? (upper & ~upper_below) : (request & ~request_below);
  assign any = |request;

endmodule
