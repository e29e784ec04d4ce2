module alloc_input
  import eider_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // request from the input register
  input  logic                 arrival_valid,
  input  logic                 arrival_multicast,
  input  logic [PORT_BITS-1:0] arrival_output,
  input  logic [NUM_PORTS-1:0] arrival_bitmap,

  // outputs of the next visit, one-hot
  input  logic [NUM_PORTS-1:0] next_output0,
  input  logic [NUM_PORTS-1:0] next_output1,
  input  logic                 next_open0,
  input  logic                 next_open1,

  // current visit
  input  logic [NUM_PORTS-1:0] visit0_open,
  input  logic [NUM_PORTS-1:0] visit1_open,
  input  logic [PORT_BITS-1:0] output0,
  input  logic [PORT_BITS-1:0] output1,
  input  logic                 slot_start,
  input  logic                 slot_end,
  input  logic                 issue,

  // candidacy and result of the pick
  output logic                 candidate0,
  output logic                 candidate1,
  input  logic                 win0,
  input  logic                 win1,

  // grant register
  output logic                 gnt_valid,
  output logic                 gnt_mcast,
  output logic                 gnt_last,
  output logic [PORT_BITS-1:0] gnt_output
);

  localparam int COUNT_BITS = $clog2(MAX_OUTSTANDING + 1);
  localparam int QUEUE_BITS = $clog2(MCAST_DEPTH);

  logic [COUNT_BITS-1:0] count [NUM_PORTS];
  logic [NUM_PORTS-1:0]  pending;
  logic [NUM_PORTS-1:0]  arrive;
  logic [NUM_PORTS-1:0]  leave;
  logic [COUNT_BITS-1:0] count_kept [NUM_PORTS];
  logic [COUNT_BITS-1:0] count_granted [NUM_PORTS];

  logic [NUM_PORTS-1:0]  entry [MCAST_DEPTH];
  logic [QUEUE_BITS-1:0] read_pointer;
  logic [QUEUE_BITS-1:0] second_pointer;
  logic [QUEUE_BITS-1:0] write_pointer;
  logic [QUEUE_BITS:0]   fill;
  logic [QUEUE_BITS:0]   fill_pushed;
  logic                  head_valid;
  logic [NUM_PORTS-1:0]  residual;
  logic [NUM_PORTS-1:0]  following;
  logic [NUM_PORTS-1:0]  clear;
  logic                  push;
  logic                  push_to_head;
  (* keep *) logic       pop;
  logic                  residual_elsewhere;

  logic                  free0;
  logic                  unicast0;
  logic                  free1;
  logic                  unicast1;
  logic                  next_free;
  logic                  next_unicast;

  logic                  request0;
  logic                  request0_open;
  logic                  request1_open;

  logic                  hit0;
  logic                  hit0_open;
  logic                  hit1;
  logic                  next_hit0;
  logic                  next_hit1;
  logic                  unicast_candidate0;
  logic                  unicast_candidate1;
  logic                  eligible0;
  logic                  held;

  logic                  taken;
  logic                  taken_multicast;
  logic                  taken_last;
  logic [PORT_BITS-1:0]  taken_output;

  // candidacy
  assign unicast_candidate0 = free0 & ~hit0 & request0;
  assign eligible0 = (hit0 & ~unicast0) | unicast_candidate0;
  assign unicast_candidate1 = free1 & ~hit1 & request1_open;

  // engine 0 candidacy counts for withholding even when its buffer is full
  assign held = ~slot_start & eligible0 & (unicast_candidate0 | unicast_candidate1);

  assign candidate0 = (hit0_open & ~unicast0) | (free0 & ~hit0 & request0_open);
  assign candidate1 = ((hit1 & ~unicast1) | unicast_candidate1) & ~held;

  // unicast request counts
  always_comb begin
    for (int k = 0; k < NUM_PORTS; k++) begin
      pending[k] = |count[k];
      arrive[k] = arrival_valid & ~arrival_multicast & (arrival_output == PORT_BITS'(k));
      leave[k] = (win0 & ~hit0 & visit0_open[k]) | (win1 & ~hit1 & visit1_open[k]);
      count_kept[k] = count[k] + COUNT_BITS'(arrive[k]);
      count_granted[k] = count_kept[k] - 1'b1;
    end
  end

  // the grant arrives late, so it only selects between precomputed counts
  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_PORTS; k++) begin
      if (rst) begin
        count[k] <= '0;
      end else if (leave[k]) begin
        count[k] <= count_granted[k];
      end else begin
        count[k] <= count_kept[k];
      end
    end
  end

  // requests for the next visit, counts as held now
  always_ff @(posedge clk) begin
    if (rst) begin
      request0 <= 1'b0;
      request0_open <= 1'b0;
      request1_open <= 1'b0;
    end else begin
      request0 <= |(pending & next_output0);
      request0_open <= next_open0 & (|(pending & next_output0));
      request1_open <= next_open1 & (|(pending & next_output1));
    end
  end

  // multicast bitmap fifo, the head is held as its residual
  assign push = arrival_valid & arrival_multicast;
  assign head_valid = |fill;
  assign push_to_head = push & ~head_valid;
  assign fill_pushed = fill + (QUEUE_BITS+1)'(push);
  assign second_pointer = read_pointer + 1'b1;
  assign following = (fill > 1) ? entry[second_pointer] : (push ? arrival_bitmap : '0);
  assign clear = (visit0_open & {NUM_PORTS{win0}}) | (visit1_open & {NUM_PORTS{win1}});

  // pops happen only at slot start, where only the residual bits of the two
  // visited outputs can still clear. hit0_open and hit1 hold exactly those bits.
  assign residual_elsewhere = |(residual & ~(visit0_open | visit1_open));
  assign pop = slot_start & head_valid & ~residual_elsewhere & (~hit0_open | win0) & (~hit1 | win1);

  always_ff @(posedge clk) begin
    if (rst) begin
      residual <= '0;
      fill <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
    end else begin
      if (pop) begin
        residual <= following;
      end else if (push_to_head) begin
        residual <= arrival_bitmap;
      end else begin
        residual <= residual & ~clear;
      end
      fill <= pop ? (fill_pushed - 1'b1) : fill_pushed;
      read_pointer <= read_pointer + QUEUE_BITS'(pop);
      write_pointer <= write_pointer + QUEUE_BITS'(push);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= arrival_bitmap;
    end
  end

  // residual bits for the next visit are taken from the residual's next state.
  // wins in this cycle never clear engine 0's next output, and engine 1's next
  // output is the one engine 0 visits now.
  assign next_hit0 = pop ? (|(following & next_output0))
                   : push_to_head ? (|(arrival_bitmap & next_output0))
                   : (|(residual & next_output0));
  assign next_hit1 = pop ? (|(following & next_output1))
                   : push_to_head ? (|(arrival_bitmap & next_output1))
                   : (hit0 & ~win0);

  always_ff @(posedge clk) begin
    if (rst) begin
      hit0 <= 1'b0;
      hit0_open <= 1'b0;
      hit1 <= 1'b0;
    end else begin
      hit0 <= next_hit0;
      hit0_open <= next_open0 & next_hit0;
      hit1 <= next_open1 & next_hit1;
    end
  end

  // slot state
  assign next_free = free0 & ~win0 & ~(win1 & ~slot_start);
  assign next_unicast = unicast0 | (win0 & (~hit0 | pop)) | (win1 & ~hit1 & ~slot_start);

  // engine 0 reads this copy, which is cleared for the new slot one cycle before
  // engine 1 finishes the old one
  always_ff @(posedge clk) begin
    if (rst | slot_end) begin
      free0 <= 1'b1;
      unicast0 <= 1'b0;
    end else begin
      free0 <= next_free;
      unicast0 <= next_unicast;
    end
  end

  // engine 1 reads this copy. it needs no reset because it is loaded from the
  // engine 0 copy before engine 1 first visits an output.
  always_ff @(posedge clk) begin
    free1 <= next_free;
    unicast1 <= next_unicast;
  end

  // grants collected over the walk
  always_ff @(posedge clk) begin
    if (slot_start) begin
      taken <= win0;
      taken_multicast <= win0 & hit0;
      taken_last <= win0 & hit0 & pop;
      taken_output <= (win0 & ~hit0) ? output0 : '0;
    end else begin
      taken <= taken | win0 | win1;
      taken_multicast <= taken_multicast | (win0 & hit0) | (win1 & hit1);
      if (win0 & ~hit0) begin
        taken_output <= output0;
      end else if (win1 & ~hit1) begin
        taken_output <= output1;
      end
    end
  end

  // grant register
  always_ff @(posedge clk) begin
    if (rst | ~issue) begin
      gnt_valid <= 1'b0;
      gnt_mcast <= 1'b0;
      gnt_last <= 1'b0;
      gnt_output <= '0;
    end else begin
      gnt_valid <= taken | win1;
      gnt_mcast <= taken_multicast | (win1 & hit1);
      gnt_last <= taken_last | ((taken_multicast | (win1 & hit1)) & pop & ~(win0 & hit0));
      gnt_output <= (win1 & ~hit1) ? output1 : taken_output;
    end
  end

endmodule
