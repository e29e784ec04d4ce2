module allocator
  import eider_pkg::*;
(
  input  logic           clk,
  input  logic           rst,

  // requests by input port, from the allocator input registers' side
  input  logic [7:0]     req_valid,
  input  logic [7:0]     req_mcast,
  input  logic [23:0]    req_output,
  input  logic [63:0]    req_bitmap,

  // read-out reports, index plane*8+output
  input  logic [15:0]    readout,

  // grant register outputs, by input port
  output logic [7:0]     gnt_valid,
  output logic [7:0]     gnt_mcast,
  output logic [7:0]     gnt_last,
  output logic [23:0]    gnt_output,

  // selection outputs, index plane*8+output
  output logic           sel_strobe,
  output logic [10:0]    sel_slot,
  output logic [15:0]    sel_valid,
  output logic [47:0]    sel_input
);

  localparam int OCCUPANCY_BITS = $clog2(BUFFER_CELLS + 1);
  localparam int LAST = NUM_PORTS - 1;

  function automatic logic [PORT_BITS-1:0] encode(input logic [NUM_PORTS-1:0] one_hot);
    encode = '0;
    for (int i = 0; i < NUM_PORTS; i++) begin
      if (one_hot[i]) begin
        encode = encode | PORT_BITS'(i);
      end
    end
  endfunction

  logic [NUM_PORTS-1:0]           request_valid;
  logic [NUM_PORTS-1:0]           request_multicast;
  logic [NUM_PORTS*PORT_BITS-1:0] request_output;
  logic [NUM_PORTS*NUM_PORTS-1:0] request_bitmap;
  logic [NUM_PLANES*NUM_PORTS-1:0] readout_seen;

  logic [PORT_BITS-1:0]           phase;
  logic [PORT_BITS-1:0]           next_phase;
  logic                           last_phase;
  logic                           next_last_phase;
  logic                           engine0_on;
  logic                           next_engine0_on;

  logic [PORT_BITS-1:0]           next_index0;
  logic [PORT_BITS-1:0]           index0;
  logic [PORT_BITS-1:0]           index1;
  logic [PORT_BITS-1:0]           step_index0;
  logic [NUM_PORTS-1:0]           step_output0;

  logic [OCCUPANCY_BITS-1:0]      occupancy [NUM_PLANES][NUM_PORTS];
  logic [OCCUPANCY_BITS-1:0]      next_occupancy0;
  logic [OCCUPANCY_BITS-1:0]      next_occupancy1;
  logic                           next_plane0;
  logic                           next_full0;
  logic                           next_full1;
  logic                           next_open0;
  logic                           next_open1;
  logic [NUM_PORTS-1:0]           next_output0;
  logic [NUM_PORTS-1:0]           next_output1;

  logic [PORT_BITS-1:0]           pointer [2][NUM_PORTS];

  logic [NUM_PORTS-1:0]           visit0;
  logic [NUM_PORTS-1:0]           visit0_open;
  logic [NUM_PORTS-1:0]           visit1;
  logic [NUM_PORTS-1:0]           visit1_open;
  logic                           plane0;
  logic                           plane1;
  logic [NUM_PORTS-1:0]           mask0;
  logic [NUM_PORTS-1:0]           mask1;
  logic                           slot_start;
  logic                           slot_end;
  logic                           issue;

  (* keep *) logic [NUM_PORTS-1:0] candidate0;
  (* keep *) logic [NUM_PORTS-1:0] candidate1;
  (* keep *) logic [NUM_PORTS-1:0] win0;
  (* keep *) logic [NUM_PORTS-1:0] win1;
  logic                           any0;
  logic                           any1;
  logic [PORT_BITS-1:0]           winner0;
  logic [PORT_BITS-1:0]           winner1;

  logic [NUM_PORTS-1:0]           raise [NUM_PLANES];
  logic [OCCUPANCY_BITS-1:0]      occupancy_read [NUM_PLANES][NUM_PORTS];
  logic [NUM_PORTS-1:0]           selection_valid [NUM_PLANES];
  logic [PORT_BITS-1:0]           selection_input [NUM_PLANES][NUM_PORTS];

  // input registers
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= '0;
      readout_seen <= '0;
    end else begin
      request_valid <= req_valid;
      readout_seen <= readout;
    end
  end

  always_ff @(posedge clk) begin
    request_multicast <= req_mcast;
    request_output <= req_output;
    request_bitmap <= req_bitmap;
  end

  // walk position of engine 0
  assign next_phase = phase + 1'b1;
  assign last_phase = (phase == PORT_BITS'(LAST));
  assign next_last_phase = (phase == PORT_BITS'(LAST - 1));
  assign next_engine0_on = engine0_on | last_phase;

  // engine 0 output, one further each cycle and two further into a new slot
  assign step_index0 = next_index0 + (next_last_phase ? PORT_BITS'(2) : PORT_BITS'(1));
  assign step_output0 = next_last_phase ? {next_output0[NUM_PORTS-3:0], next_output0[NUM_PORTS-1:NUM_PORTS-2]}
                                        : {next_output0[NUM_PORTS-2:0], next_output0[NUM_PORTS-1]};

  // the walk resets to position 6 of a slot that starts at output 7, so that
  // slot 0 walks from output 0 in the third cycle out of reset
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PORT_BITS'(LAST - 1);
      engine0_on <= 1'b0;
      next_index0 <= PORT_BITS'(LAST - 1);
      next_output0 <= NUM_PORTS'(1) << (LAST - 1);
    end else begin
      phase <= next_phase;
      engine0_on <= next_engine0_on;
      next_index0 <= step_index0;
      next_output0 <= step_output0;
    end
  end

  // engine 0's current output is engine 1's next one. these copies need no
  // reset because both engines are off until they hold the walk.
  always_ff @(posedge clk) begin
    index0 <= next_index0;
    index1 <= index0;
    next_output1 <= next_output0;
  end

  // plane and buffer space for the next visit
  assign next_occupancy0 = occupancy[0][next_index0];
  assign next_occupancy1 = occupancy[1][next_index0];
  assign next_plane0 = (next_occupancy0 > next_occupancy1);
  assign next_full0 = next_plane0 ? (next_occupancy1 == OCCUPANCY_BITS'(BUFFER_CELLS))
                                  : (next_occupancy0 == OCCUPANCY_BITS'(BUFFER_CELLS));
  assign next_full1 = (occupancy[!plane0][index0] == OCCUPANCY_BITS'(BUFFER_CELLS));
  assign next_open0 = next_engine0_on & ~next_full0;
  assign next_open1 = engine0_on & ~next_full1;

  // visit registers
  always_ff @(posedge clk) begin
    if (rst) begin
      visit0 <= '0;
      visit0_open <= '0;
      visit1 <= '0;
      visit1_open <= '0;
      slot_start <= 1'b0;
      slot_end <= 1'b0;
      issue <= 1'b0;
    end else begin
      visit0 <= next_engine0_on ? next_output0 : '0;
      visit0_open <= next_open0 ? next_output0 : '0;
      visit1 <= engine0_on ? next_output1 : '0;
      visit1_open <= next_open1 ? next_output1 : '0;
      slot_start <= last_phase;
      slot_end <= next_last_phase;
      issue <= last_phase & engine0_on;
    end
  end

  always_ff @(posedge clk) begin
    plane0 <= next_plane0;
    plane1 <= ~plane0;
    mask0 <= {NUM_PORTS{1'b1}} << pointer[0][next_index0];
    mask1 <= {NUM_PORTS{1'b1}} << pointer[1][index0];
  end

  // per-input state
  for (genvar i = 0; i < NUM_PORTS; i++) begin : g_input
    alloc_input u_input (
      .clk               (clk),
      .rst               (rst),
      .arrival_valid     (request_valid[i]),
      .arrival_multicast (request_multicast[i]),
      .arrival_output    (request_output[i*PORT_BITS +: PORT_BITS]),
      .arrival_bitmap    (request_bitmap[i*NUM_PORTS +: NUM_PORTS]),
      .next_output0      (next_output0),
      .next_output1      (next_output1),
      .next_open0        (next_open0),
      .next_open1        (next_open1),
      .visit0_open       (visit0_open),
      .visit1_open       (visit1_open),
      .output0           (index0),
      .output1           (index1),
      .slot_start        (slot_start),
      .slot_end          (slot_end),
      .issue             (issue),
      .candidate0        (candidate0[i]),
      .candidate1        (candidate1[i]),
      .win0              (win0[i]),
      .win1              (win1[i]),
      .gnt_valid         (gnt_valid[i]),
      .gnt_mcast         (gnt_mcast[i]),
      .gnt_last          (gnt_last[i]),
      .gnt_output        (gnt_output[i*PORT_BITS +: PORT_BITS])
    );
  end

  // pick
  alloc_arbiter u_arbiter0 (
    .request (candidate0),
    .mask    (mask0),
    .grant   (win0),
    .any     (any0)
  );

  alloc_arbiter u_arbiter1 (
    .request (candidate1),
    .mask    (mask1),
    .grant   (win1),
    .any     (any1)
  );

  assign winner0 = encode(win0);
  assign winner1 = encode(win1);

  // round-robin pointers, one past the winner
  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_PORTS; k++) begin
      if (rst) begin
        pointer[0][k] <= '0;
        pointer[1][k] <= '0;
      end else begin
        if (any0 & visit0[k]) begin
          pointer[0][k] <= winner0 + 1'b1;
        end
        if (any1 & visit1[k]) begin
          pointer[1][k] <= winner1 + 1'b1;
        end
      end
    end
  end

  // buffer occupancy
  always_comb begin
    for (int p = 0; p < NUM_PLANES; p++) begin
      for (int k = 0; k < NUM_PORTS; k++) begin
        raise[p][k] = (any0 & visit0[k] & (plane0 == p[0])) | (any1 & visit1[k] & (plane1 == p[0]));
        occupancy_read[p][k] = occupancy[p][k] - OCCUPANCY_BITS'(readout_seen[p*NUM_PORTS + k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PLANES; p++) begin
      for (int k = 0; k < NUM_PORTS; k++) begin
        if (rst) begin
          occupancy[p][k] <= '0;
        end else if (raise[p][k]) begin
          occupancy[p][k] <= occupancy_read[p][k] + 1'b1;
        end else begin
          occupancy[p][k] <= occupancy_read[p][k];
        end
      end
    end
  end

  // selections collected over the walk, every entry is rewritten once per slot
  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PLANES; p++) begin
      for (int k = 0; k < NUM_PORTS; k++) begin
        if (visit0[k] && plane0 == p[0]) begin
          selection_valid[p][k] <= any0;
          selection_input[p][k] <= winner0;
        end else if (visit1[k] && plane1 == p[0]) begin
          selection_valid[p][k] <= any1;
          selection_input[p][k] <= winner1;
        end
      end
    end
  end

  // selection register, engine 1's last output of the slot goes straight in
  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PLANES; p++) begin
      for (int k = 0; k < NUM_PORTS; k++) begin
        if (rst | ~issue) begin
          sel_valid[p*NUM_PORTS + k] <= 1'b0;
          sel_input[(p*NUM_PORTS + k)*PORT_BITS +: PORT_BITS] <= '0;
        end else if (visit1[k] && plane1 == p[0]) begin
          sel_valid[p*NUM_PORTS + k] <= any1;
          sel_input[(p*NUM_PORTS + k)*PORT_BITS +: PORT_BITS] <= winner1;
        end else begin
          sel_valid[p*NUM_PORTS + k] <= selection_valid[p][k];
          sel_input[(p*NUM_PORTS + k)*PORT_BITS +: PORT_BITS] <= selection_input[p][k];
        end
      end
    end
  end

  // the slot counter resets to all ones so that the first walk is issued as slot 0
  always_ff @(posedge clk) begin
    if (rst) begin
      sel_strobe <= 1'b0;
      sel_slot <= '1;
    end else begin
      sel_strobe <= issue;
      if (issue) begin
        sel_slot <= sel_slot + 1'b1;
      end
    end
  end

endmodule
