module ingress_view (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_mode,
  input  logic           scan_en,
  input  logic [3:0]     scan_in,
  output logic [3:0]     scan_out,
  input  logic [127:0]   rx_data,
  input  logic [7:0]     rx_par,
  input  logic [1:0]     rx_valid,
  input  logic [1:0]     rx_sop,
  output logic [1:0]     rx_credit,
  output logic [127:0]   tx_data,
  output logic [7:0]     tx_par,
  output logic [1:0]     tx_valid,
  output logic [1:0]     tx_sop,
  input  logic [1:0]     tx_credit,
  output logic [1:0]     req_valid,
  output logic [1:0]     req_mcast,
  output logic [5:0]     req_output,
  output logic [15:0]    req_bitmap,
  input  logic [1:0]     gnt_valid,
  input  logic [1:0]     gnt_mcast,
  input  logic [1:0]     gnt_last,
  input  logic [5:0]     gnt_output,
  input  logic [1:0]     port_enable,
  output logic [127:0]   cell_data,
  output logic [1:0]     cell_valid,
  input  logic [127:0]   eg_data,
  input  logic [7:0]     eg_par,
  input  logic [1:0]     eg_valid,
  input  logic [1:0]     eg_sop,
  output logic [1:0]     eg_credit,
  output logic [1:0]     ev_cell_in,
  output logic [1:0]     ev_par_drop,
  output logic [1:0]     ev_bitmap_drop
);

  logic [2:0] reset_count_q = '0;
  logic       partition_rst_n;

  // reset pin held low for the first four cycles, free after that
  always_ff @(posedge clk) begin
    if (reset_count_q != 3'd4) begin
      reset_count_q <= reset_count_q + 1'b1;
    end
  end

  assign partition_rst_n = rst_n & (reset_count_q == 3'd4);

  ingress u_partition (
    .clk           (clk),
    .rst_n         (partition_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .rx_data       (rx_data),
    .rx_par        (rx_par),
    .rx_valid      (rx_valid),
    .rx_sop        (rx_sop),
    .rx_credit     (rx_credit),
    .tx_data       (tx_data),
    .tx_par        (tx_par),
    .tx_valid      (tx_valid),
    .tx_sop        (tx_sop),
    .tx_credit     (tx_credit),
    .req_valid     (req_valid),
    .req_mcast     (req_mcast),
    .req_output    (req_output),
    .req_bitmap    (req_bitmap),
    .gnt_valid     (gnt_valid),
    .gnt_mcast     (gnt_mcast),
    .gnt_last      (gnt_last),
    .gnt_output    (gnt_output),
    .port_enable   (port_enable),
    .cell_data     (cell_data),
    .cell_valid    (cell_valid),
    .eg_data       (eg_data),
    .eg_par        (eg_par),
    .eg_valid      (eg_valid),
    .eg_sop        (eg_sop),
    .eg_credit     (eg_credit),
    .ev_cell_in    (ev_cell_in),
    .ev_par_drop   (ev_par_drop),
    .ev_bitmap_drop(ev_bitmap_drop)
  );

endmodule
