// The arrays are black boxes whose pins become outputs of each copy and whose
// read word becomes one input of both copies. Equal pins in every cycle give
// equal contents, so the proof needs no array state. The read registers stay,
// with the enables of the kit models.

(* blackbox, keep *)
module formal_array_128x64 (
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire [6:0]  raddr_in,
  output wire [63:0] word
);
endmodule

(* blackbox, keep *)
module formal_array_256x128 (
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output wire [127:0] word
);
endmodule

module fakeregfile_128x64 (
  input  wire        wclk,
  input  wire        rclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out
);

  wire [63:0] word;

  formal_array_128x64 u_array (
    .wen_in  (wen_in),
    .waddr_in(waddr_in),
    .wdata_in(wdata_in),
    .wmask_in(wmask_in),
    .raddr_in(raddr_in),
    .word    (word)
  );

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= word;
    end
  end

endmodule

module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  wire [127:0] word;

  formal_array_256x128 u_array (
    .ce_in  (ce_in),
    .we_in  (we_in),
    .addr_in(addr_in),
    .wd_in  (wd_in),
    .word   (word)
  );

  always @(posedge clk) begin
    if (ce_in & ~we_in) begin
      rd_out <= word;
    end
  end

endmodule
