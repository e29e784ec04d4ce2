module eider_xbar
  import eider_pkg::*;
(
  input  logic           clk,
  input  logic           aclk,
  input  logic           rst_n,
  input  logic           aresetn,

  // port interfaces, south edge
  input  logic [511:0]   rx_data,
  input  logic [31:0]    rx_par,
  input  logic [7:0]     rx_valid,
  input  logic [7:0]     rx_sop,
  output logic [7:0]     rx_credit,
  output logic [511:0]   tx_data,
  output logic [31:0]    tx_par,
  output logic [7:0]     tx_valid,
  output logic [7:0]     tx_sop,
  input  logic [7:0]     tx_credit,

  // AXI4-Lite, north edge
  input  logic [11:0]    s_axi_awaddr,
  input  logic           s_axi_awvalid,
  output logic           s_axi_awready,
  input  logic [31:0]    s_axi_wdata,
  input  logic [3:0]     s_axi_wstrb,
  input  logic           s_axi_wvalid,
  output logic           s_axi_wready,
  output logic [1:0]     s_axi_bresp,
  output logic           s_axi_bvalid,
  input  logic           s_axi_bready,
  input  logic [11:0]    s_axi_araddr,
  input  logic           s_axi_arvalid,
  output logic           s_axi_arready,
  output logic [31:0]    s_axi_rdata,
  output logic [1:0]     s_axi_rresp,
  output logic           s_axi_rvalid,
  input  logic           s_axi_rready,

  // scan, west edge
  input  logic [23:0]    scan_in,
  output logic [23:0]    scan_out,
  input  logic           scan_en,
  input  logic           test_mode
);

  (* keep *) logic rst;
  logic axi_rst;

  logic [7:0]   ingress_req_valid;
  logic [7:0]   ingress_req_mcast;
  logic [23:0]  ingress_req_output;
  logic [63:0]  ingress_req_bitmap;
  logic [7:0]   spine_req_valid_q;
  logic [7:0]   spine_req_mcast_q;
  logic [23:0]  spine_req_output_q;
  logic [63:0]  spine_req_bitmap_q;

  logic [7:0]   allocator_gnt_valid;
  logic [7:0]   allocator_gnt_mcast;
  logic [7:0]   allocator_gnt_last;
  logic [23:0]  allocator_gnt_output;
  logic [7:0]   spine_gnt_valid_q;
  logic [7:0]   spine_gnt_mcast_q;
  logic [7:0]   spine_gnt_last_q;
  logic [23:0]  spine_gnt_output_q;

  logic         allocator_sel_strobe;
  logic [10:0]  allocator_sel_slot;
  logic [15:0]  allocator_sel_valid;
  logic [47:0]  allocator_sel_input;
  logic         spine_sel_strobe_q;
  logic [10:0]  spine_sel_slot_q;
  logic [15:0]  spine_sel_valid_q;
  logic [47:0]  spine_sel_input_q;

  logic [7:0]   register_port_enable;
  logic [7:0]   spine_port_enable_q;

  logic [511:0] cell_data;
  logic [7:0]   cell_valid;

  logic [511:0] eg_data;
  logic [31:0]  eg_par;
  logic [7:0]   eg_valid;
  logic [7:0]   eg_sop;
  logic [7:0]   eg_credit;
  logic [15:0]  readout;

  logic [511:0] carried_eg_data;
  logic [31:0]  carried_eg_par;
  logic [7:0]   carried_eg_valid;
  logic [7:0]   carried_eg_sop;
  logic [7:0]   carried_eg_credit;
  logic [511:0] carried_tx_data;
  logic [31:0]  carried_tx_par;
  logic [7:0]   carried_tx_valid;
  logic [7:0]   carried_tx_sop;
  logic [7:0]   carried_tx_credit;

  logic [7:0]   ev_cell_in;
  logic [7:0]   ev_par_drop;
  logic [7:0]   ev_bitmap_drop;

  logic         counter_clear;
  logic [4:0]   counter_index;
  logic [31:0]  counter_value;

  // resets
  reset_sync u_core_reset (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .rst      (rst)
  );

  reset_sync u_axi_reset (
    .clk      (aclk),
    .rst_n    (aresetn),
    .test_mode(test_mode),
    .rst      (axi_rst)
  );

  // ingress n carries the egress of ports 7-2n and 6-2n, so carried slot c is port 7-c
  for (genvar c = 0; c < NUM_PORTS; c++) begin : g_carried
    assign tx_data[64*(7-c) +: 64] = carried_tx_data[64*c +: 64];
    assign tx_par[4*(7-c) +: 4] = carried_tx_par[4*c +: 4];
    assign tx_valid[7-c] = carried_tx_valid[c];
    assign tx_sop[7-c] = carried_tx_sop[c];
    assign carried_tx_credit[c] = tx_credit[7-c];

    assign carried_eg_data[64*c +: 64] = eg_data[64*(7-c) +: 64];
    assign carried_eg_par[4*c +: 4] = eg_par[4*(7-c) +: 4];
    assign carried_eg_valid[c] = eg_valid[7-c];
    assign carried_eg_sop[c] = eg_sop[7-c];
    assign eg_credit[7-c] = carried_eg_credit[c];
  end

  // ingress partitions
  ingress u_ingress0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .rx_data       (rx_data[127:0]),
    .rx_par        (rx_par[7:0]),
    .rx_valid      (rx_valid[1:0]),
    .rx_sop        (rx_sop[1:0]),
    .rx_credit     (rx_credit[1:0]),
    .tx_data       (carried_tx_data[127:0]),
    .tx_par        (carried_tx_par[7:0]),
    .tx_valid      (carried_tx_valid[1:0]),
    .tx_sop        (carried_tx_sop[1:0]),
    .tx_credit     (carried_tx_credit[1:0]),
    .req_valid     (ingress_req_valid[1:0]),
    .req_mcast     (ingress_req_mcast[1:0]),
    .req_output    (ingress_req_output[5:0]),
    .req_bitmap    (ingress_req_bitmap[15:0]),
    .gnt_valid     (spine_gnt_valid_q[1:0]),
    .gnt_mcast     (spine_gnt_mcast_q[1:0]),
    .gnt_last      (spine_gnt_last_q[1:0]),
    .gnt_output    (spine_gnt_output_q[5:0]),
    .port_enable   (spine_port_enable_q[1:0]),
    .cell_data     (cell_data[127:0]),
    .cell_valid    (cell_valid[1:0]),
    .eg_data       (carried_eg_data[127:0]),
    .eg_par        (carried_eg_par[7:0]),
    .eg_valid      (carried_eg_valid[1:0]),
    .eg_sop        (carried_eg_sop[1:0]),
    .eg_credit     (carried_eg_credit[1:0]),
    .ev_cell_in    (ev_cell_in[1:0]),
    .ev_par_drop   (ev_par_drop[1:0]),
    .ev_bitmap_drop(ev_bitmap_drop[1:0])
  );

  ingress u_ingress1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .rx_data       (rx_data[255:128]),
    .rx_par        (rx_par[15:8]),
    .rx_valid      (rx_valid[3:2]),
    .rx_sop        (rx_sop[3:2]),
    .rx_credit     (rx_credit[3:2]),
    .tx_data       (carried_tx_data[255:128]),
    .tx_par        (carried_tx_par[15:8]),
    .tx_valid      (carried_tx_valid[3:2]),
    .tx_sop        (carried_tx_sop[3:2]),
    .tx_credit     (carried_tx_credit[3:2]),
    .req_valid     (ingress_req_valid[3:2]),
    .req_mcast     (ingress_req_mcast[3:2]),
    .req_output    (ingress_req_output[11:6]),
    .req_bitmap    (ingress_req_bitmap[31:16]),
    .gnt_valid     (spine_gnt_valid_q[3:2]),
    .gnt_mcast     (spine_gnt_mcast_q[3:2]),
    .gnt_last      (spine_gnt_last_q[3:2]),
    .gnt_output    (spine_gnt_output_q[11:6]),
    .port_enable   (spine_port_enable_q[3:2]),
    .cell_data     (cell_data[255:128]),
    .cell_valid    (cell_valid[3:2]),
    .eg_data       (carried_eg_data[255:128]),
    .eg_par        (carried_eg_par[15:8]),
    .eg_valid      (carried_eg_valid[3:2]),
    .eg_sop        (carried_eg_sop[3:2]),
    .eg_credit     (carried_eg_credit[3:2]),
    .ev_cell_in    (ev_cell_in[3:2]),
    .ev_par_drop   (ev_par_drop[3:2]),
    .ev_bitmap_drop(ev_bitmap_drop[3:2])
  );

  ingress u_ingress2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .rx_data       (rx_data[383:256]),
    .rx_par        (rx_par[23:16]),
    .rx_valid      (rx_valid[5:4]),
    .rx_sop        (rx_sop[5:4]),
    .rx_credit     (rx_credit[5:4]),
    .tx_data       (carried_tx_data[383:256]),
    .tx_par        (carried_tx_par[23:16]),
    .tx_valid      (carried_tx_valid[5:4]),
    .tx_sop        (carried_tx_sop[5:4]),
    .tx_credit     (carried_tx_credit[5:4]),
    .req_valid     (ingress_req_valid[5:4]),
    .req_mcast     (ingress_req_mcast[5:4]),
    .req_output    (ingress_req_output[17:12]),
    .req_bitmap    (ingress_req_bitmap[47:32]),
    .gnt_valid     (spine_gnt_valid_q[5:4]),
    .gnt_mcast     (spine_gnt_mcast_q[5:4]),
    .gnt_last      (spine_gnt_last_q[5:4]),
    .gnt_output    (spine_gnt_output_q[17:12]),
    .port_enable   (spine_port_enable_q[5:4]),
    .cell_data     (cell_data[383:256]),
    .cell_valid    (cell_valid[5:4]),
    .eg_data       (carried_eg_data[383:256]),
    .eg_par        (carried_eg_par[23:16]),
    .eg_valid      (carried_eg_valid[5:4]),
    .eg_sop        (carried_eg_sop[5:4]),
    .eg_credit     (carried_eg_credit[5:4]),
    .ev_cell_in    (ev_cell_in[5:4]),
    .ev_par_drop   (ev_par_drop[5:4]),
    .ev_bitmap_drop(ev_bitmap_drop[5:4])
  );

  ingress u_ingress3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .rx_data       (rx_data[511:384]),
    .rx_par        (rx_par[31:24]),
    .rx_valid      (rx_valid[7:6]),
    .rx_sop        (rx_sop[7:6]),
    .rx_credit     (rx_credit[7:6]),
    .tx_data       (carried_tx_data[511:384]),
    .tx_par        (carried_tx_par[31:24]),
    .tx_valid      (carried_tx_valid[7:6]),
    .tx_sop        (carried_tx_sop[7:6]),
    .tx_credit     (carried_tx_credit[7:6]),
    .req_valid     (ingress_req_valid[7:6]),
    .req_mcast     (ingress_req_mcast[7:6]),
    .req_output    (ingress_req_output[23:18]),
    .req_bitmap    (ingress_req_bitmap[63:48]),
    .gnt_valid     (spine_gnt_valid_q[7:6]),
    .gnt_mcast     (spine_gnt_mcast_q[7:6]),
    .gnt_last      (spine_gnt_last_q[7:6]),
    .gnt_output    (spine_gnt_output_q[23:18]),
    .port_enable   (spine_port_enable_q[7:6]),
    .cell_data     (cell_data[511:384]),
    .cell_valid    (cell_valid[7:6]),
    .eg_data       (carried_eg_data[511:384]),
    .eg_par        (carried_eg_par[31:24]),
    .eg_valid      (carried_eg_valid[7:6]),
    .eg_sop        (carried_eg_sop[7:6]),
    .eg_credit     (carried_eg_credit[7:6]),
    .ev_cell_in    (ev_cell_in[7:6]),
    .ev_par_drop   (ev_par_drop[7:6]),
    .ev_bitmap_drop(ev_bitmap_drop[7:6])
  );

  // crossbar partition
  crossbar u_crossbar (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[19:16]),
    .scan_out  (scan_out[19:16]),
    .in_data   (cell_data),
    .in_valid  (cell_valid),
    .sel_strobe(spine_sel_strobe_q),
    .sel_slot  (spine_sel_slot_q),
    .sel_valid (spine_sel_valid_q),
    .sel_input (spine_sel_input_q),
    .eg_data   (eg_data),
    .eg_par    (eg_par),
    .eg_valid  (eg_valid),
    .eg_sop    (eg_sop),
    .eg_credit (eg_credit),
    .readout   (readout)
  );

  // top chains are stitched at scan insertion
  assign scan_out[23:20] = '0;

  // spine registers, valid bits reset
  always_ff @(posedge clk) begin
    if (rst) begin
      spine_req_valid_q <= '0;
      spine_gnt_valid_q <= '0;
      spine_sel_strobe_q <= 1'b0;
      spine_sel_valid_q <= '0;
    end
    else begin
      spine_req_valid_q <= ingress_req_valid;
      spine_gnt_valid_q <= allocator_gnt_valid;
      spine_sel_strobe_q <= allocator_sel_strobe;
      spine_sel_valid_q <= allocator_sel_valid;
    end
  end

  always_ff @(posedge clk) begin
    spine_req_mcast_q <= ingress_req_mcast;
    spine_req_output_q <= ingress_req_output;
    spine_req_bitmap_q <= ingress_req_bitmap;

    spine_gnt_mcast_q <= allocator_gnt_mcast;
    spine_gnt_last_q <= allocator_gnt_last;
    spine_gnt_output_q <= allocator_gnt_output;

    spine_sel_slot_q <= allocator_sel_slot;
    spine_sel_input_q <= allocator_sel_input;
  end

  // launched on aclk and caught on the next clk edge, with no reset because the
  // ingress ignores port_enable while it is in core reset
  always_ff @(posedge clk) begin
    spine_port_enable_q <= register_port_enable;
  end

  // allocator
  allocator u_allocator (
    .clk       (clk),
    .rst       (rst),
    .req_valid (spine_req_valid_q),
    .req_mcast (spine_req_mcast_q),
    .req_output(spine_req_output_q),
    .req_bitmap(spine_req_bitmap_q),
    .readout   (readout),
    .gnt_valid (allocator_gnt_valid),
    .gnt_mcast (allocator_gnt_mcast),
    .gnt_last  (allocator_gnt_last),
    .gnt_output(allocator_gnt_output),
    .sel_strobe(allocator_sel_strobe),
    .sel_slot  (allocator_sel_slot),
    .sel_valid (allocator_sel_valid),
    .sel_input (allocator_sel_input)
  );

  // event counters
  event_counters u_event_counters (
    .clk        (clk),
    .rst        (rst),
    .cell_in    (ev_cell_in),
    .cell_out   (readout[7:0] | readout[15:8]),
    .parity_drop(ev_par_drop),
    .bitmap_drop(ev_bitmap_drop),
    .clear      (counter_clear),
    .read_index (counter_index),
    .read_count (counter_value)
  );

  // register file
  axi_lite_slave u_axi_lite_slave (
    .aclk         (aclk),
    .rst          (axi_rst),
    .aresetn      (aresetn),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata  (s_axi_wdata),
    .s_axi_wstrb  (s_axi_wstrb),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wready (s_axi_wready),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (s_axi_bready),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (s_axi_rready),
    .port_enable  (register_port_enable),
    .counter_clear(counter_clear),
    .counter_index(counter_index),
    .counter_value(counter_value)
  );

endmodule
