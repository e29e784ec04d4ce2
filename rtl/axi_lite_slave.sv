module axi_lite_slave
  import eider_pkg::*;
(
  input  logic           aclk,
  input  logic           rst,
  input  logic           aresetn,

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

  // registers
  output logic [7:0]     port_enable,
  output logic           counter_clear,

  // event counters, read through on clk
  output logic [4:0]     counter_index,
  input  logic [31:0]    counter_value
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [1:0] WORD_ID = 2'd0;
  localparam logic [1:0] WORD_REVISION = 2'd1;
  localparam logic [1:0] WORD_CONTROL = 2'd2;
  localparam logic [1:0] WORD_PORT_ENABLE = 2'd3;

  logic        write_open;
  logic        address_taken;
  logic        data_taken;
  logic        address_held_q;
  logic        data_held_q;
  logic [11:2] awaddr_q;
  logic [7:0]  wdata_q;
  logic        wstrb_q;
  logic [11:2] write_address;
  logic [7:0]  write_data;
  logic        write_strobe;
  logic        write_accept;
  logic        write_base;
  logic        write_counter;
  logic        bvalid_q;
  logic [1:0]  bresp_q;

  logic        read_ready;
  logic        read_accept;
  logic        read_base;
  logic        read_counter;
  logic [31:0] read_value;
  logic [31:0] revision;
  logic        rvalid_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;

  logic [7:0]  port_enable_q;
  logic        clear_q;

  // write channels
  // The readies follow registered state only, so that no path runs from an
  // AXI4-Lite input to an output within the cycle. AW and W are taken as they
  // come, and one that arrives ahead of the other is held until its partner
  // is taken; the write then lands at that edge, as if both had been taken
  // together. The raw pin gates the readies as well, because a transfer held
  // valid as aresetn falls would otherwise be taken in the two cycles before
  // the synchronized reset takes the slave.
  assign write_open = ~bvalid_q & ~rst & aresetn;
  assign address_taken = s_axi_awvalid & write_open & ~address_held_q;
  assign data_taken = s_axi_wvalid & write_open & ~data_held_q;
  assign write_accept = (address_taken | address_held_q) & (data_taken | data_held_q);

  always_ff @(posedge aclk) begin
    if (rst | write_accept) begin
      address_held_q <= 1'b0;
      data_held_q <= 1'b0;
    end
    else begin
      address_held_q <= address_held_q | address_taken;
      data_held_q <= data_held_q | data_taken;
    end
  end

  always_ff @(posedge aclk) begin
    if (address_taken) begin
      awaddr_q <= s_axi_awaddr[11:2];
    end
    if (data_taken) begin
      wdata_q <= s_axi_wdata[7:0];
      wstrb_q <= s_axi_wstrb[0];
    end
  end

  assign write_address = address_held_q ? awaddr_q : s_axi_awaddr[11:2];
  assign write_data = data_held_q ? wdata_q : s_axi_wdata[7:0];
  assign write_strobe = data_held_q ? wstrb_q : s_axi_wstrb[0];

  // address map, bits [1:0] ignored
  assign write_base = write_address[11:4] == 8'h00;
  assign write_counter = write_address[11:7] == 5'b00010;
  assign read_base = s_axi_araddr[11:4] == 8'h00;
  assign read_counter = s_axi_araddr[11:7] == 5'b00010;

  always_ff @(posedge aclk) begin
    if (rst) begin
      bvalid_q <= 1'b0;
      bresp_q <= RESP_OKAY;
    end
    else if (write_accept) begin
      bvalid_q <= 1'b1;
      bresp_q <= (write_base | write_counter) ? RESP_OKAY : RESP_SLVERR;
    end
    else if (s_axi_bready) begin
      bvalid_q <= 1'b0;
    end
  end

  // control and port enable
  always_ff @(posedge aclk) begin
    if (rst) begin
      port_enable_q <= 8'hff;
      clear_q <= 1'b0;
    end
    else begin
      if (write_accept & write_base & (write_address[3:2] == WORD_PORT_ENABLE) & write_strobe) begin
        port_enable_q <= write_data;
      end
      clear_q <= write_accept & write_base & (write_address[3:2] == WORD_CONTROL) & write_strobe & write_data[0];
    end
  end

  // revision from tie cells
  revision_ties #(.VALUE(BLOCK_REVISION)) u_revision (.value(revision));

  // read data mux
  assign counter_index = s_axi_araddr[6:2];

  always_comb begin
    read_value = '0;
    if (read_base) begin
      case (s_axi_araddr[3:2])
        WORD_ID: read_value = BLOCK_ID;
        WORD_REVISION: read_value = revision;
        WORD_PORT_ENABLE: read_value = {24'h0, port_enable_q};
        default: read_value = '0;
      endcase
    end
    else if (read_counter) begin
      read_value = counter_value;
    end
  end

  // read channel
  assign read_ready = ~rvalid_q & ~rst & aresetn;
  assign read_accept = s_axi_arvalid & read_ready;

  always_ff @(posedge aclk) begin
    if (rst) begin
      rvalid_q <= 1'b0;
      rresp_q <= RESP_OKAY;
    end
    else if (read_accept) begin
      rvalid_q <= 1'b1;
      rresp_q <= (read_base | read_counter) ? RESP_OKAY : RESP_SLVERR;
    end
    else if (s_axi_rready) begin
      rvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge aclk) begin
    if (read_accept) begin
      rdata_q <= read_value;
    end
  end

  // handshake outputs fall with the reset pin
  assign s_axi_awready = write_open & ~address_held_q;
  assign s_axi_wready = write_open & ~data_held_q;
  assign s_axi_bvalid = bvalid_q & aresetn;
  assign s_axi_arready = read_ready;
  assign s_axi_rvalid = rvalid_q & aresetn;

  assign s_axi_bresp = bresp_q;
  assign s_axi_rresp = rresp_q;
  assign s_axi_rdata = rdata_q;

  assign port_enable = port_enable_q;
  assign counter_clear = clear_q;

endmodule
