module crossbar_view #(
  parameter bit FUNCTIONAL_ONLY = 1'b0,
  parameter bit DATA_EVERY_CYCLE = 1'b0
)
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_mode,
  input  logic           scan_en,
  input  logic [3:0]     scan_in,
  output logic [3:0]     scan_out,
  input  logic [511:0]   in_data,
  input  logic [7:0]     in_valid,
  input  logic           sel_strobe,
  input  logic [10:0]    sel_slot,
  input  logic [15:0]    sel_valid,
  input  logic [47:0]    sel_input,
  output logic [511:0]   eg_data_compared,
  output logic [31:0]    eg_par_compared,
  output logic [7:0]     eg_valid,
  output logic [7:0]     eg_sop,
  input  logic [7:0]     eg_credit,
  output logic [15:0]    readout
);

  logic [2:0]   reset_count_q = '0;
  logic         partition_rst_n;
  logic         partition_test_mode;
  logic         partition_scan_en;
  logic [511:0] eg_data;
  logic [31:0]  eg_par;

  // reset pin held low for the first four cycles, free after that
  always_ff @(posedge clk) begin
    if (reset_count_q != 3'd4) begin
      reset_count_q <= reset_count_q + 1'b1;
    end
  end

  assign partition_rst_n = rst_n & (reset_count_q == 3'd4);

  // test_mode and scan_en are free inputs, or held at 0 for functional operation
  assign partition_test_mode = test_mode & ~FUNCTIONAL_ONLY;
  assign partition_scan_en = scan_en & ~FUNCTIONAL_ONLY;

  crossbar u_partition (
    .clk       (clk),
    .rst_n     (partition_rst_n),
    .test_mode (partition_test_mode),
    .scan_en   (partition_scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .in_data   (in_data),
    .in_valid  (in_valid),
    .sel_strobe(sel_strobe),
    .sel_slot  (sel_slot),
    .sel_valid (sel_valid),
    .sel_input (sel_input),
    .eg_data   (eg_data),
    .eg_par    (eg_par),
    .eg_valid  (eg_valid),
    .eg_sop    (eg_sop),
    .eg_credit (eg_credit),
    .readout   (readout)
  );

  // Data and parity carry no meaning while eg_valid is 0 (tx_data and tx_par
  // at the top), so they are compared only in the cycles in which it is 1,
  // unless DATA_EVERY_CYCLE is set.
  for (genvar o = 0; o < 8; o++) begin : g_output
    assign eg_data_compared[64*o +: 64] = eg_data[64*o +: 64] & {64{eg_valid[o] | DATA_EVERY_CYCLE}};
    assign eg_par_compared[4*o +: 4] = eg_par[4*o +: 4] & {4{eg_valid[o] | DATA_EVERY_CYCLE}};
  end

endmodule
