module axi_split_tb;
  import eider_pkg::*;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_REVISION = 12'h004;
  localparam logic [11:0] ADDR_CONTROL = 12'h008;
  localparam logic [11:0] ADDR_PORT_ENABLE = 12'h00c;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int HISTORY = 4096;
  localparam int WAIT_LIMIT = 40;
  localparam int SCENARIOS = 13;

  // bit positions in handshake_history
  localparam int AWREADY = 0;
  localparam int WREADY = 1;
  localparam int BVALID = 2;
  localparam int ARREADY = 3;
  localparam int RVALID = 4;
  localparam int CLEAR = 5;

  logic        clk = 1'b0;
  logic        aclk = 1'b0;
  logic        aresetn = 1'b0;
  logic        axi_rst;

  logic [11:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready = 1'b1;
  logic [11:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready = 1'b1;
  logic [7:0]  port_enable;
  logic        counter_clear;
  logic [4:0]  counter_index;
  logic [31:0] counter_value;

  reset_sync u_axi_reset (
    .clk      (aclk),
    .rst_n    (aresetn),
    .test_mode(1'b0),
    .rst      (axi_rst)
  );

  axi_lite_slave dut (
    .aclk         (aclk),
    .rst          (axi_rst),
    .aresetn      (aresetn),
    .s_axi_awaddr (awaddr),
    .s_axi_awvalid(awvalid),
    .s_axi_awready(awready),
    .s_axi_wdata  (wdata),
    .s_axi_wstrb  (wstrb),
    .s_axi_wvalid (wvalid),
    .s_axi_wready (wready),
    .s_axi_bresp  (bresp),
    .s_axi_bvalid (bvalid),
    .s_axi_bready (bready),
    .s_axi_araddr (araddr),
    .s_axi_arvalid(arvalid),
    .s_axi_arready(arready),
    .s_axi_rdata  (rdata),
    .s_axi_rresp  (rresp),
    .s_axi_rvalid (rvalid),
    .s_axi_rready (rready),
    .port_enable  (port_enable),
    .counter_clear(counter_clear),
    .counter_index(counter_index),
    .counter_value(counter_value)
  );

  // every second clk edge is an aclk edge
  initial begin
    forever begin
      #5;
      clk = 1'b1;
      aclk = ~aclk;
      #5;
      clk = 1'b0;
    end
  end

  // counter stand-in
  // Each counter reads as its index and the number of the clk cycle, so a
  // read shows which counter was selected and in which cycle it was taken.
  integer clk_cycle = 0;

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
  end

  assign counter_value = {3'b000, counter_index, clk_cycle[23:0]};

  // clear pulses by clk cycle
  logic   clear_history [0:2*HISTORY-1];
  logic   clear_last = 1'b0;
  integer clear_pulses = 0;

  always @(posedge clk) begin
    clear_history[clk_cycle] = counter_clear;
    if (counter_clear === 1'b1 && clear_last !== 1'b1) begin
      clear_pulses = clear_pulses + 1;
    end
    clear_last = counter_clear;
  end

  // results
  string  scenario = "start";
  integer scenarios_done = 0;
  integer checks = 0;
  integer cycle_checks = 0;
  integer failures = 0;
  integer scenario_checks = 0;
  integer scenario_cycle_checks = 0;
  integer scenario_failures = 0;

  task automatic end_bench;
    if (failures == 0 && checks > 0 && cycle_checks > 0 && scenarios_done == SCENARIOS) begin
      $display("AXI_SPLIT PASS: %0d of %0d scenarios, %0d checks, %0d cycle checks",
               scenarios_done, SCENARIOS, checks, cycle_checks);
      $finish;
    end
    $display("AXI_SPLIT FAIL: %0d failures, %0d of %0d scenarios, %0d checks, %0d cycle checks",
             failures, scenarios_done, SCENARIOS, checks, cycle_checks);
    $fatal(1, "axi_split_tb failed");
  endtask

  task automatic expect_value(input string what, input logic [31:0] got, input logic [31:0] expected);
    checks = checks + 1;
    if (got === expected) begin
      $display("ok   %s: %s is 0x%0h", scenario, what, got);
    end
    else begin
      failures = failures + 1;
      $display("FAIL %s: %s is 0x%0h, expected 0x%0h", scenario, what, got, expected);
    end
  endtask

  task automatic expect_count(input string what, input integer got, input integer expected);
    checks = checks + 1;
    if (got == expected) begin
      $display("ok   %s: %s is %0d", scenario, what, got);
    end
    else begin
      failures = failures + 1;
      $display("FAIL %s: %s is %0d, expected %0d", scenario, what, got, expected);
    end
  endtask

  task automatic expect_bits(input string what, input logic [3:0] got, input logic [3:0] expected);
    checks = checks + 1;
    if (got === expected) begin
      $display("ok   %s: %s is %b", scenario, what, got);
    end
    else begin
      failures = failures + 1;
      $display("FAIL %s: %s is %b, expected %b", scenario, what, got, expected);
    end
  endtask

  task automatic expect_cycle(input string what, input integer cycle, input logic [31:0] got,
                              input logic [31:0] expected);
    cycle_checks = cycle_checks + 1;
    if (got !== expected) begin
      failures = failures + 1;
      $display("FAIL %s: %s is 0x%0h in aclk cycle %0d, the register model gives 0x%0h",
               scenario, what, got, cycle, expected);
    end
  endtask

  task automatic begin_scenario(input string name);
    scenario = name;
    scenario_checks = checks;
    scenario_cycle_checks = cycle_checks;
    scenario_failures = failures;
    $display("scenario %s", name);
  endtask

  task automatic end_scenario;
    scenarios_done = scenarios_done + 1;
    $display("%s %s: %0d checks, %0d cycle checks, %0d failures",
             failures == scenario_failures ? "ok  " : "FAIL", scenario,
             checks - scenario_checks, cycle_checks - scenario_cycle_checks, failures - scenario_failures);
  endtask

  // register model, from the AXI4-Lite rules and the register table
  // The model holds the slave's state in the current aclk cycle. At every aclk
  // edge it first judges the outputs of the cycle that ends and then takes the
  // handshakes of that cycle.
  integer      edge_number = 0;
  integer      clk_at_edge [0:HISTORY];
  logic [5:0]  handshake_history [0:HISTORY-1];
  logic [7:0]  port_enable_history [0:HISTORY-1];
  logic [1:0]  bresp_history [0:HISTORY-1];
  logic [1:0]  rresp_history [0:HISTORY-1];
  logic [31:0] rdata_history [0:HISTORY-1];

  logic        model_known = 1'b0;
  logic        model_reset = 1'bx;
  logic        pin_last = 1'bx;
  logic        address_held = 1'b0;
  logic        data_held = 1'b0;
  logic [11:0] held_address = '0;
  logic [31:0] held_data = '0;
  logic [3:0]  held_strobe = '0;
  logic        bvalid_model = 1'b0;
  logic [1:0]  bresp_model = OKAY;
  logic        rvalid_model = 1'b0;
  logic [1:0]  rresp_model = OKAY;
  logic [31:0] rdata_model = '0;
  logic [7:0]  port_enable_model = 8'hff;
  logic        clear_model = 1'b0;

  function automatic logic mapped(input logic [11:0] address);
    return address[11:2] <= 10'h003 || (address[11:2] >= 10'h040 && address[11:2] <= 10'h05f);
  endfunction

  function automatic logic [31:0] register_value(input logic [11:0] address);
    logic [9:0] counter;
    counter = address[11:2] - 10'h040;
    if (!mapped(address)) begin
      return 32'h0;
    end
    if (address[11:2] >= 10'h040) begin
      return {3'b000, counter[4:0], clk_cycle[23:0]};
    end
    case (address[3:2])
      2'd0: return BLOCK_ID;
      2'd1: return BLOCK_REVISION;
      2'd3: return {24'h0, port_enable_model};
      default: return 32'h0;
    endcase
  endfunction

  always @(posedge aclk) begin : monitor
    integer      cycle;
    logic        write_open;
    logic        read_open;
    logic        address_taken;
    logic        data_taken;
    logic        read_taken;
    logic        accept;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;

    edge_number = edge_number + 1;
    cycle = edge_number - 1;
    clk_at_edge[edge_number] = clk_cycle + 1;
    handshake_history[cycle] = {counter_clear, rvalid, arready, bvalid, wready, awready};
    port_enable_history[cycle] = port_enable;
    bresp_history[cycle] = bresp;
    rresp_history[cycle] = rresp;
    rdata_history[cycle] = rdata;

    // outputs of the cycle that ends
    write_open = ~model_reset & aresetn & ~bvalid_model;
    read_open = ~model_reset & aresetn & ~rvalid_model;
    if (model_known) begin
      expect_cycle("s_axi_awready", cycle, awready, write_open & ~address_held);
      expect_cycle("s_axi_wready", cycle, wready, write_open & ~data_held);
      expect_cycle("s_axi_bvalid", cycle, bvalid, bvalid_model & aresetn);
      expect_cycle("s_axi_arready", cycle, arready, read_open);
      expect_cycle("s_axi_rvalid", cycle, rvalid, rvalid_model & aresetn);
      if (bvalid_model & aresetn) begin
        expect_cycle("s_axi_bresp", cycle, bresp, bresp_model);
      end
      if (rvalid_model & aresetn) begin
        expect_cycle("s_axi_rresp", cycle, rresp, rresp_model);
        expect_cycle("s_axi_rdata", cycle, rdata, rdata_model);
      end
      expect_cycle("port_enable", cycle, port_enable, port_enable_model);
      expect_cycle("counter_clear", cycle, counter_clear, clear_model);
    end
    else if (aresetn === 1'b0) begin
      expect_cycle("s_axi_awready", cycle, awready, 1'b0);
      expect_cycle("s_axi_wready", cycle, wready, 1'b0);
      expect_cycle("s_axi_bvalid", cycle, bvalid, 1'b0);
      expect_cycle("s_axi_arready", cycle, arready, 1'b0);
      expect_cycle("s_axi_rvalid", cycle, rvalid, 1'b0);
    end

    // handshakes of that cycle
    if (model_reset === 1'b1) begin
      model_known = 1'b1;
      address_held = 1'b0;
      data_held = 1'b0;
      bvalid_model = 1'b0;
      bresp_model = OKAY;
      rvalid_model = 1'b0;
      rresp_model = OKAY;
      port_enable_model = 8'hff;
      clear_model = 1'b0;
    end
    else if (model_known) begin
      address_taken = awvalid & write_open & ~address_held;
      data_taken = wvalid & write_open & ~data_held;
      read_taken = arvalid & read_open;
      accept = (address_taken | address_held) & (data_taken | data_held);
      address = address_held ? held_address : awaddr;
      data = data_held ? held_data : wdata;
      strobe = data_held ? held_strobe : wstrb;

      if (read_taken) begin
        rvalid_model = 1'b1;
        rresp_model = mapped(araddr) ? OKAY : SLVERR;
        rdata_model = register_value(araddr);
      end
      else if (rready) begin
        rvalid_model = 1'b0;
      end

      clear_model = 1'b0;
      if (accept) begin
        bvalid_model = 1'b1;
        bresp_model = mapped(address) ? OKAY : SLVERR;
        if (address[11:2] == ADDR_PORT_ENABLE[11:2] && strobe[0]) begin
          port_enable_model = data[7:0];
        end
        clear_model = address[11:2] == ADDR_CONTROL[11:2] && strobe[0] && data[0];
        address_held = 1'b0;
        data_held = 1'b0;
      end
      else begin
        if (bready) begin
          bvalid_model = 1'b0;
        end
        if (address_taken) begin
          address_held = 1'b1;
          held_address = awaddr;
        end
        if (data_taken) begin
          data_held = 1'b1;
          held_data = wdata;
          held_strobe = wstrb;
        end
      end
    end

    // two synchronizer flops on aclk
    model_reset = ~pin_last;
    pin_last = aresetn;
  end

  function automatic integer cycles_high(input integer signal, input integer first, input integer last);
    integer count;
    count = 0;
    for (int c = first; c <= last; c++) begin
      if (handshake_history[c][signal] === 1'b1) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  // master
  // Every input changes 1 time unit after an aclk edge, and a handshake is
  // read at the edge itself, before the slave's registers load.
  task automatic step;
    @(posedge aclk);
    #1;
  endtask

  task automatic wait_edge(input integer target);
    while (edge_number < target) begin
      step();
    end
  endtask

  task automatic timeout(input string what);
    failures = failures + 1;
    $display("FAIL %s: no %s within %0d cycles", scenario, what, WAIT_LIMIT);
    end_bench();
  endtask

  // After its handshake each channel carries other values, so that a slave
  // which reads the bus instead of what it took gives a wrong result.
  task automatic send_address(input logic [11:0] address, input integer delay, output integer taken);
    logic done;
    done = 1'b0;
    repeat (delay) step();
    awaddr = address;
    awvalid = 1'b1;
    for (int n = 0; n < WAIT_LIMIT && !done; n++) begin
      @(posedge aclk);
      done = awready === 1'b1;
      #1;
    end
    if (!done) begin
      timeout("AW handshake");
    end
    taken = edge_number;
    awvalid = 1'b0;
    awaddr = address ^ 12'h204;
  endtask

  task automatic send_data(input logic [31:0] data, input logic [3:0] strobe, input integer delay,
                           output integer taken);
    logic done;
    done = 1'b0;
    repeat (delay) step();
    wdata = data;
    wstrb = strobe;
    wvalid = 1'b1;
    for (int n = 0; n < WAIT_LIMIT && !done; n++) begin
      @(posedge aclk);
      done = wready === 1'b1;
      #1;
    end
    if (!done) begin
      timeout("W handshake");
    end
    taken = edge_number;
    wvalid = 1'b0;
    wdata = ~data;
    wstrb = ~strobe;
  endtask

  task automatic send_read(input logic [11:0] address, input integer delay, output integer taken);
    logic done;
    done = 1'b0;
    repeat (delay) step();
    araddr = address;
    arvalid = 1'b1;
    for (int n = 0; n < WAIT_LIMIT && !done; n++) begin
      @(posedge aclk);
      done = arready === 1'b1;
      #1;
    end
    if (!done) begin
      timeout("AR handshake");
    end
    taken = edge_number;
    arvalid = 1'b0;
    araddr = address ^ 12'h204;
  endtask

  task automatic write_channels(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input integer address_delay, input integer data_delay,
                                output integer address_edge, output integer data_edge, output integer accepted);
    integer address_taken;
    integer data_taken;
    fork
      send_address(address, address_delay, address_taken);
      send_data(data, strobe, data_delay, data_taken);
    join
    address_edge = address_taken;
    data_edge = data_taken;
    accepted = address_taken > data_taken ? address_taken : data_taken;
  endtask

  // Waits for the response on one channel, keeps its ready low for the given
  // number of cycles from the first cycle of the response and raises it for
  // one cycle.
  task automatic respond(input logic read_channel, input integer low_cycles, output integer handshake);
    logic done;
    done = 1'b0;
    for (int n = 0; n < WAIT_LIMIT && !done; n++) begin
      @(posedge aclk);
      done = (read_channel ? rvalid : bvalid) === 1'b1;
      #1;
    end
    if (!done) begin
      timeout(read_channel ? "s_axi_rvalid" : "s_axi_bvalid");
    end
    repeat (low_cycles - 1) step();
    if (read_channel) begin
      rready = 1'b1;
    end
    else begin
      bready = 1'b1;
    end
    step();
    handshake = edge_number;
    if (read_channel) begin
      rready = 1'b0;
    end
    else begin
      bready = 1'b0;
    end
  endtask

  // effect of one write accepted at the given edge
  // pulses_before below 0 leaves the pulse count to the caller.
  task automatic check_write(input string label, input integer accepted, input logic [7:0] enable_before,
                             input integer pulses_before, input logic [1:0] resp, input logic [7:0] enable,
                             input logic clear);
    integer x;
    wait_edge(accepted + 2);
    x = clk_at_edge[accepted];
    expect_value($sformatf("%s, s_axi_bvalid in aclk cycle %0d before the accepting edge", label, accepted - 1),
                 handshake_history[accepted - 1][BVALID], 1'b0);
    expect_value($sformatf("%s, s_axi_bvalid in aclk cycle %0d after it", label, accepted),
                 handshake_history[accepted][BVALID], 1'b1);
    expect_value($sformatf("%s, s_axi_bresp", label), bresp_history[accepted], resp);
    expect_value($sformatf("%s, port_enable in aclk cycle %0d", label, accepted - 1),
                 port_enable_history[accepted - 1], enable_before);
    expect_value($sformatf("%s, port_enable from aclk cycle %0d", label, accepted),
                 port_enable_history[accepted], enable);
    expect_bits($sformatf("%s, counter_clear in clk cycles x-1 to x+2 (x is %0d)", label, x),
                {clear_history[x - 1], clear_history[x], clear_history[x + 1], clear_history[x + 2]},
                {1'b0, clear, clear, 1'b0});
    if (pulses_before >= 0) begin
      expect_count($sformatf("%s, counter_clear pulses", label), clear_pulses - pulses_before, clear);
    end
  endtask

  // one write on an idle slave with bready at 1
  task automatic write_checked(input string label, input logic [11:0] address, input logic [31:0] data,
                               input logic [3:0] strobe, input integer address_delay, input integer data_delay,
                               input logic [1:0] resp, input logic [7:0] enable, input logic clear);
    integer address_edge;
    integer data_edge;
    integer accepted;
    integer pulses;
    logic [7:0] enable_before;
    string ordering;
    enable_before = port_enable;
    pulses = clear_pulses;
    write_channels(address, data, strobe, address_delay, data_delay, address_edge, data_edge, accepted);
    if (address_delay == data_delay) begin
      ordering = "AW and W together";
    end
    else if (address_delay < data_delay) begin
      ordering = $sformatf("AW %0d ahead of W", data_delay - address_delay);
    end
    else begin
      ordering = $sformatf("W %0d ahead of AW", address_delay - data_delay);
    end
    label = $sformatf("%s (0x%03h, %s)", label, address, ordering);

    expect_count($sformatf("%s, edges from AW to W", label), data_edge - address_edge, data_delay - address_delay);
    if (address_edge < data_edge) begin
      expect_count($sformatf("%s, cycles with s_axi_awready at 1 while the address is held", label),
                   cycles_high(AWREADY, address_edge, data_edge - 1), 0);
      expect_count($sformatf("%s, cycles with s_axi_wready at 1 while the address is held", label),
                   cycles_high(WREADY, address_edge, data_edge - 1), data_edge - address_edge);
    end
    if (data_edge < address_edge) begin
      expect_count($sformatf("%s, cycles with s_axi_wready at 1 while the data is held", label),
                   cycles_high(WREADY, data_edge, address_edge - 1), 0);
      expect_count($sformatf("%s, cycles with s_axi_awready at 1 while the data is held", label),
                   cycles_high(AWREADY, data_edge, address_edge - 1), address_edge - data_edge);
    end
    check_write(label, accepted, enable_before, pulses, resp, enable, clear);
    expect_value($sformatf("%s, s_axi_bvalid in aclk cycle %0d with s_axi_bready at 1", label, accepted + 1),
                 handshake_history[accepted + 1][BVALID], 1'b0);
  endtask

  task automatic read_checked(input string label, input logic [11:0] address, input integer delay,
                              input logic [31:0] data, input logic [1:0] resp);
    integer accepted;
    send_read(address, delay, accepted);
    wait_edge(accepted + 2);
    label = $sformatf("%s (read 0x%03h)", label, address);
    expect_value($sformatf("%s, s_axi_rvalid in aclk cycle %0d", label, accepted),
                 handshake_history[accepted][RVALID], 1'b1);
    expect_value($sformatf("%s, s_axi_rdata", label), rdata_history[accepted], data);
    expect_value($sformatf("%s, s_axi_rresp", label), rresp_history[accepted], resp);
  endtask

  // A counter read returns the counter as held in the clk cycle before the
  // accepting edge.
  task automatic read_counter(input string label, input logic [11:0] address, input logic [4:0] index);
    integer accepted;
    integer x;
    send_read(address, 0, accepted);
    wait_edge(accepted + 2);
    x = clk_at_edge[accepted];
    label = $sformatf("%s (read 0x%03h, accepted at clk cycle %0d)", label, address, x);
    expect_value($sformatf("%s, s_axi_rdata", label), rdata_history[accepted], {3'b000, index, 24'(x - 1)});
    expect_value($sformatf("%s, s_axi_rresp", label), rresp_history[accepted], OKAY);
  endtask

  // The pin moves 3 time units into the current aclk cycle, which is cycle f
  // of an assertion or cycle 0 of a release.
  task automatic pin_fall(output integer fall_cycle);
    #2;
    aresetn = 1'b0;
    fall_cycle = edge_number;
    #1;
    expect_value($sformatf("s_axi_awready just after aresetn falls in aclk cycle %0d", fall_cycle), awready, 1'b0);
    expect_value("s_axi_wready just after aresetn falls", wready, 1'b0);
    expect_value("s_axi_bvalid just after aresetn falls", bvalid, 1'b0);
    expect_value("s_axi_arready just after aresetn falls", arready, 1'b0);
    expect_value("s_axi_rvalid just after aresetn falls", rvalid, 1'b0);
  endtask

  task automatic pin_rise(output integer release_cycle);
    #2;
    aresetn = 1'b1;
    release_cycle = edge_number;
  endtask

  // cycles f to f+2 keep the registers, f+3 on hold reset values
  task automatic check_assertion(input integer fall, input logic [7:0] enable);
    for (int c = fall; c <= fall + 2; c++) begin
      expect_value($sformatf("port_enable in aclk cycle f+%0d", c - fall), port_enable_history[c], enable);
    end
    expect_value("port_enable in aclk cycle f+3", port_enable_history[fall + 3], 8'hff);
  endtask

  // readies at 0 in release cycles 0 and 1 and back in cycle 2
  task automatic check_release(input integer release_cycle);
    expect_count("cycles 0 and 1 of the release with s_axi_awready at 1",
                 cycles_high(AWREADY, release_cycle, release_cycle + 1), 0);
    expect_count("cycles 0 and 1 of the release with s_axi_wready at 1",
                 cycles_high(WREADY, release_cycle, release_cycle + 1), 0);
    expect_count("cycles 0 and 1 of the release with s_axi_arready at 1",
                 cycles_high(ARREADY, release_cycle, release_cycle + 1), 0);
    expect_value("s_axi_awready in cycle 2 of the release", handshake_history[release_cycle + 2][AWREADY], 1'b1);
    expect_value("s_axi_wready in cycle 2 of the release", handshake_history[release_cycle + 2][WREADY], 1'b1);
    expect_value("s_axi_arready in cycle 2 of the release", handshake_history[release_cycle + 2][ARREADY], 1'b1);
  endtask

  // scenarios
  integer address_edge;
  integer data_edge;
  integer read_edge;
  integer accepted [0:2];
  integer handshake [0:2];
  integer fall;
  integer release_cycle;
  integer pulses;

  initial begin
    #(20 * (HISTORY - 8));
    failures = failures + 1;
    $display("FAIL %s: the bench ran past %0d aclk cycles", scenario, HISTORY - 8);
    end_bench();
  end

  initial begin
    begin_scenario("reset release");
    wait_edge(6);
    pin_rise(release_cycle);
    fork
      write_channels(ADDR_PORT_ENABLE, 32'ha5, 4'hf, 0, 0, address_edge, data_edge, accepted[0]);
      send_read(ADDR_PORT_ENABLE, 0, read_edge);
    join
    wait_edge(accepted[0] + 2);
    expect_count("cycles with a handshake output at 1 while aresetn is low",
                 cycles_high(AWREADY, 0, release_cycle - 1) + cycles_high(WREADY, 0, release_cycle - 1) +
                 cycles_high(BVALID, 0, release_cycle - 1) + cycles_high(ARREADY, 0, release_cycle - 1) +
                 cycles_high(RVALID, 0, release_cycle - 1), 0);
    check_release(release_cycle);
    expect_count("AW edge, counted from release cycle 0", address_edge - release_cycle, 3);
    expect_count("W edge, counted from release cycle 0", data_edge - release_cycle, 3);
    expect_count("AR edge, counted from release cycle 0", read_edge - release_cycle, 3);
    check_write("write in release cycle 2", accepted[0], 8'hff, 0, OKAY, 8'ha5, 1'b0);
    expect_value("read of PORT_ENABLE accepted with the write", rdata_history[read_edge], 32'hff);
    end_scenario();

    begin_scenario("identity");
    read_checked("ID", ADDR_ID, 0, BLOCK_ID, OKAY);
    read_checked("REVISION", ADDR_REVISION, 2, BLOCK_REVISION, OKAY);
    read_checked("CONTROL reads 0", ADDR_CONTROL, 0, 32'h0, OKAY);
    read_checked("PORT_ENABLE", ADDR_PORT_ENABLE, 1, 32'ha5, OKAY);
    end_scenario();

    begin_scenario("same cycle");
    write_checked("PORT_ENABLE", ADDR_PORT_ENABLE, 32'h5a, 4'hf, 0, 0, OKAY, 8'h5a, 1'b0);
    write_checked("CONTROL clear", ADDR_CONTROL, 32'h1, 4'hf, 0, 0, OKAY, 8'h5a, 1'b1);
    write_checked("CONTROL without clear", ADDR_CONTROL, 32'hfffffffe, 4'hf, 2, 2, OKAY, 8'h5a, 1'b0);
    read_checked("PORT_ENABLE", ADDR_PORT_ENABLE, 0, 32'h5a, OKAY);
    end_scenario();

    begin_scenario("AW first");
    write_checked("PORT_ENABLE", ADDR_PORT_ENABLE, 32'h3c, 4'hf, 0, 3, OKAY, 8'h3c, 1'b0);
    write_checked("PORT_ENABLE", ADDR_PORT_ENABLE, 32'h81, 4'hf, 0, 1, OKAY, 8'h81, 1'b0);
    write_checked("CONTROL clear", ADDR_CONTROL, 32'h1, 4'hf, 0, 3, OKAY, 8'h81, 1'b1);
    write_checked("CONTROL clear", ADDR_CONTROL, 32'h1, 4'hf, 1, 2, OKAY, 8'h81, 1'b1);
    write_checked("CONTROL without clear", ADDR_CONTROL, 32'h0, 4'hf, 0, 5, OKAY, 8'h81, 1'b0);
    read_checked("PORT_ENABLE", ADDR_PORT_ENABLE, 0, 32'h81, OKAY);
    read_checked("CONTROL reads 0", ADDR_CONTROL, 0, 32'h0, OKAY);
    end_scenario();

    begin_scenario("W first");
    write_checked("PORT_ENABLE", ADDR_PORT_ENABLE, 32'hc3, 4'hf, 4, 0, OKAY, 8'hc3, 1'b0);
    write_checked("PORT_ENABLE", ADDR_PORT_ENABLE, 32'h18, 4'hf, 1, 0, OKAY, 8'h18, 1'b0);
    write_checked("CONTROL clear", ADDR_CONTROL, 32'h1, 4'hf, 4, 0, OKAY, 8'h18, 1'b1);
    write_checked("CONTROL clear", ADDR_CONTROL, 32'h1, 4'hf, 3, 1, OKAY, 8'h18, 1'b1);
    write_checked("CONTROL without clear", ADDR_CONTROL, 32'h0, 4'hf, 5, 0, OKAY, 8'h18, 1'b0);
    read_checked("PORT_ENABLE", ADDR_PORT_ENABLE, 0, 32'h18, OKAY);
    end_scenario();

    begin_scenario("byte strobes");
    write_checked("PORT_ENABLE without byte 0", ADDR_PORT_ENABLE, 32'h00, 4'he, 0, 0, OKAY, 8'h18, 1'b0);
    write_checked("PORT_ENABLE without byte 0", ADDR_PORT_ENABLE, 32'h00, 4'he, 0, 3, OKAY, 8'h18, 1'b0);
    write_checked("PORT_ENABLE without byte 0", ADDR_PORT_ENABLE, 32'h00, 4'h0, 3, 0, OKAY, 8'h18, 1'b0);
    write_checked("CONTROL without byte 0", ADDR_CONTROL, 32'hffffffff, 4'he, 0, 0, OKAY, 8'h18, 1'b0);
    write_checked("CONTROL without byte 0", ADDR_CONTROL, 32'hffffffff, 4'he, 0, 4, OKAY, 8'h18, 1'b0);
    write_checked("CONTROL without byte 0", ADDR_CONTROL, 32'hffffffff, 4'he, 4, 0, OKAY, 8'h18, 1'b0);
    write_checked("PORT_ENABLE byte 0 only", ADDR_PORT_ENABLE, 32'hffffff96, 4'h1, 0, 2, OKAY, 8'h96, 1'b0);
    write_checked("PORT_ENABLE, address bits 1:0 set", 12'h00f, 32'h42, 4'hf, 2, 0, OKAY, 8'h42, 1'b0);
    write_checked("CONTROL, address bits 1:0 set", 12'h00b, 32'h1, 4'h1, 0, 3, OKAY, 8'h42, 1'b1);
    read_checked("PORT_ENABLE, address bits 1:0 set", 12'h00d, 0, 32'h42, OKAY);
    end_scenario();

    begin_scenario("address map");
    write_checked("unmapped", 12'h010, 32'h1, 4'hf, 0, 0, SLVERR, 8'h42, 1'b0);
    write_checked("unmapped", 12'h0fc, 32'h1, 4'hf, 0, 3, SLVERR, 8'h42, 1'b0);
    write_checked("unmapped", 12'h180, 32'h1, 4'hf, 3, 0, SLVERR, 8'h42, 1'b0);
    write_checked("unmapped", 12'h200, 32'h1, 4'hf, 0, 2, SLVERR, 8'h42, 1'b0);
    write_checked("unmapped", 12'h208, 32'h1, 4'hf, 2, 0, SLVERR, 8'h42, 1'b0);
    write_checked("unmapped", 12'hffc, 32'h1, 4'hf, 0, 1, SLVERR, 8'h42, 1'b0);
    write_checked("ID is RO", ADDR_ID, 32'h0, 4'hf, 0, 2, OKAY, 8'h42, 1'b0);
    write_checked("REVISION is RO", ADDR_REVISION, 32'h0, 4'hf, 2, 0, OKAY, 8'h42, 1'b0);
    write_checked("CELLS_OUT_0 is RO", 12'h104, 32'h1, 4'hf, 0, 3, OKAY, 8'h42, 1'b0);
    write_checked("BITMAP_DROPS_7 is RO", 12'h17c, 32'h1, 4'hf, 3, 0, OKAY, 8'h42, 1'b0);
    read_checked("unmapped", 12'h010, 0, 32'h0, SLVERR);
    read_checked("unmapped", 12'h180, 0, 32'h0, SLVERR);
    read_checked("unmapped", 12'hffc, 0, 32'h0, SLVERR);
    read_checked("ID after the write", ADDR_ID, 0, BLOCK_ID, OKAY);
    read_counter("CELLS_IN_0", 12'h100, 5'd0);
    read_counter("CELLS_OUT_3", 12'h134, 5'd13);
    read_counter("PARITY_DROPS_5", 12'h158, 5'd22);
    read_counter("BITMAP_DROPS_7", 12'h17f, 5'd31);
    end_scenario();

    // write 1 together, write 2 with AW waiting at once and W late, write 3
    // with W waiting at once and AW late
    begin_scenario("back to back, bready low");
    bready = 1'b0;
    pulses = clear_pulses;
    fork
      begin
        write_channels(ADDR_PORT_ENABLE, 32'h11, 4'hf, 0, 0, address_edge, data_edge, accepted[0]);
        write_channels(ADDR_CONTROL, 32'h1, 4'hf, 0, 9, address_edge, data_edge, accepted[1]);
        expect_count("write 2, AW edge after the response of write 1", address_edge - handshake[0], 1);
        expect_count("write 2, accepting edge after write 1", accepted[1] - accepted[0], 10);
        write_channels(ADDR_PORT_ENABLE, 32'h22, 4'hf, 6, 0, address_edge, data_edge, accepted[2]);
        expect_count("write 3, W edge after the response of write 2", data_edge - handshake[1], 1);
        expect_count("write 3, accepting edge after write 2", accepted[2] - accepted[1], 7);
      end
      begin
        respond(1'b0, 5, handshake[0]);
        respond(1'b0, 2, handshake[1]);
        respond(1'b0, 1, handshake[2]);
      end
    join
    bready = 1'b1;
    check_write("write 1", accepted[0], 8'h42, -1, OKAY, 8'h11, 1'b0);
    check_write("write 2", accepted[1], 8'h11, -1, OKAY, 8'h11, 1'b1);
    check_write("write 3", accepted[2], 8'h11, -1, OKAY, 8'h22, 1'b0);
    expect_count("counter_clear pulses in three writes", clear_pulses - pulses, 1);
    for (int k = 0; k < 3; k++) begin
      expect_count($sformatf("write %0d, cycles of s_axi_bvalid", k + 1),
                   cycles_high(BVALID, accepted[k], handshake[k]), handshake[k] - accepted[k]);
      expect_count($sformatf("write %0d, cycles with a write ready at 1 while s_axi_bvalid is 1", k + 1),
                   cycles_high(AWREADY, accepted[k], handshake[k] - 1) +
                   cycles_high(WREADY, accepted[k], handshake[k] - 1), 0);
    end
    end_scenario();

    // the next AW or W waits on the bus while the first write is still open
    begin_scenario("next request while one is held");
    pulses = clear_pulses;
    fork
      begin
        send_address(ADDR_PORT_ENABLE, 0, address_edge);
        send_address(ADDR_CONTROL, 0, handshake[0]);
      end
      begin
        send_data(32'h6d, 4'hf, 4, data_edge);
        send_data(32'h1, 4'hf, 2, handshake[1]);
      end
    join
    accepted[0] = data_edge;
    accepted[1] = handshake[1];
    expect_count("first write, edges from AW to W", data_edge - address_edge, 4);
    expect_count("second AW, edges after the first write", handshake[0] - accepted[0], 2);
    expect_count("second W, edges after the second AW", handshake[1] - handshake[0], 1);
    check_write("first write, second AW waiting", accepted[0], 8'h22, -1, OKAY, 8'h6d, 1'b0);
    check_write("second write", accepted[1], 8'h6d, -1, OKAY, 8'h6d, 1'b1);

    fork
      begin
        send_data(32'h5, 4'hf, 0, data_edge);
        send_data(32'hb6, 4'hf, 0, handshake[1]);
      end
      begin
        send_address(ADDR_CONTROL, 3, address_edge);
        send_address(ADDR_PORT_ENABLE, 2, handshake[0]);
      end
    join
    accepted[0] = address_edge;
    accepted[1] = handshake[0];
    expect_count("first write, edges from W to AW", address_edge - data_edge, 3);
    expect_count("second W, edges after the first write", handshake[1] - accepted[0], 2);
    expect_count("second AW, edges after the second W", handshake[0] - handshake[1], 1);
    check_write("first write, second W waiting", accepted[0], 8'h6d, -1, OKAY, 8'h6d, 1'b1);
    check_write("second write", accepted[1], 8'h6d, -1, OKAY, 8'hb6, 1'b0);
    expect_count("counter_clear pulses in four writes", clear_pulses - pulses, 2);
    end_scenario();

    begin_scenario("read and write");
    pulses = clear_pulses;
    fork
      write_channels(ADDR_PORT_ENABLE, 32'h77, 4'hf, 0, 0, address_edge, data_edge, accepted[0]);
      send_read(ADDR_PORT_ENABLE, 0, read_edge);
    join
    expect_count("edges from write to read", read_edge - accepted[0], 0);
    check_write("write with a read of one register", accepted[0], 8'hb6, pulses, OKAY, 8'h77, 1'b0);
    expect_value("read accepted with the write returns the old value", rdata_history[read_edge], 32'hb6);
    read_checked("next read", ADDR_PORT_ENABLE, 0, 32'h77, OKAY);

    pulses = clear_pulses;
    fork
      write_channels(ADDR_PORT_ENABLE, 32'h3e, 4'hf, 0, 6, address_edge, data_edge, accepted[0]);
      begin
        read_checked("while the address is held", ADDR_PORT_ENABLE, 1, 32'h77, OKAY);
        read_counter("while the address is held", 12'h11c, 5'd7);
      end
    join
    check_write("write around two reads", accepted[0], 8'h77, pulses, OKAY, 8'h3e, 1'b0);

    pulses = clear_pulses;
    fork
      write_channels(ADDR_CONTROL, 32'h1, 4'hf, 5, 0, address_edge, data_edge, accepted[0]);
      read_checked("while the data is held", ADDR_PORT_ENABLE, 1, 32'h3e, OKAY);
    join
    check_write("write around a read", accepted[0], 8'h3e, pulses, OKAY, 8'h3e, 1'b1);

    // both responses held back, and the read channel does not wait for bready
    bready = 1'b0;
    rready = 1'b0;
    fork
      begin
        write_channels(ADDR_PORT_ENABLE, 32'h5c, 4'hf, 0, 0, address_edge, data_edge, accepted[0]);
        send_read(ADDR_PORT_ENABLE, 1, read_edge);
        expect_count("edges from write to read with s_axi_bvalid pending", read_edge - accepted[0], 2);
        send_read(ADDR_REVISION, 0, accepted[1]);
      end
      begin
        respond(1'b0, 7, handshake[0]);
      end
      begin
        respond(1'b1, 4, handshake[1]);
        respond(1'b1, 1, handshake[2]);
      end
    join
    bready = 1'b1;
    rready = 1'b1;
    expect_value("read with s_axi_bvalid pending returns the new value", rdata_history[read_edge], 32'h5c);
    expect_count("cycles of s_axi_rvalid", cycles_high(RVALID, read_edge, handshake[1]), handshake[1] - read_edge);
    expect_count("cycles with s_axi_arready at 1 while s_axi_rvalid is 1",
                 cycles_high(ARREADY, read_edge, handshake[1] - 1), 0);
    expect_count("second AR edge after the first R handshake", accepted[1] - handshake[1], 1);
    expect_value("second read", rdata_history[accepted[1]], BLOCK_REVISION);
    expect_count("cycles of s_axi_bvalid", cycles_high(BVALID, accepted[0], handshake[0]), handshake[0] - accepted[0]);
    for (int c = read_edge; c < handshake[1]; c++) begin
      expect_value($sformatf("s_axi_rdata held in aclk cycle %0d", c), rdata_history[c], 32'h5c);
    end
    end_scenario();

    begin_scenario("AXI reset, address held");
    write_checked("set", ADDR_PORT_ENABLE, 32'h5a, 4'hf, 0, 0, OKAY, 8'h5a, 1'b0);
    pulses = clear_pulses;
    send_address(ADDR_PORT_ENABLE, 0, address_edge);
    step();
    wdata = 32'h11;
    wstrb = 4'hf;
    wvalid = 1'b1;
    pin_fall(fall);
    repeat (4) step();
    pin_rise(release_cycle);
    send_data(32'h11, 4'hf, 0, data_edge);
    repeat (4) step();
    check_assertion(fall, 8'h5a);
    check_release(release_cycle);
    expect_count("W edge, counted from release cycle 0", data_edge - release_cycle, 3);
    expect_count("cycles of s_axi_bvalid from the fall", cycles_high(BVALID, fall, data_edge + 3), 0);
    expect_count("cycles with s_axi_wready at 1 with the data held", cycles_high(WREADY, data_edge, data_edge + 3), 0);
    expect_value("port_enable after W alone", port_enable, 8'hff);
    send_address(ADDR_CONTROL, 0, address_edge);
    check_write("AW to CONTROL after the reset", address_edge, 8'hff, pulses, OKAY, 8'hff, 1'b1);
    end_scenario();

    begin_scenario("AXI reset, data held");
    write_checked("set", ADDR_PORT_ENABLE, 32'h5a, 4'hf, 0, 0, OKAY, 8'h5a, 1'b0);
    pulses = clear_pulses;
    send_data(32'h01, 4'hf, 0, data_edge);
    step();
    awaddr = ADDR_PORT_ENABLE;
    awvalid = 1'b1;
    pin_fall(fall);
    repeat (5) step();
    pin_rise(release_cycle);
    send_address(ADDR_PORT_ENABLE, 0, address_edge);
    repeat (4) step();
    check_assertion(fall, 8'h5a);
    check_release(release_cycle);
    expect_count("AW edge, counted from release cycle 0", address_edge - release_cycle, 3);
    expect_count("cycles of s_axi_bvalid from the fall", cycles_high(BVALID, fall, address_edge + 3), 0);
    expect_count("cycles with s_axi_awready at 1 with the address held",
                 cycles_high(AWREADY, address_edge, address_edge + 3), 0);
    expect_value("port_enable after AW alone", port_enable, 8'hff);
    send_data(32'h66, 4'hf, 0, data_edge);
    check_write("W to PORT_ENABLE after the reset", data_edge, 8'hff, pulses, OKAY, 8'h66, 1'b0);
    end_scenario();

    // the pin falls in the first cycle after a write is accepted, with both
    // responses pending, and a write and a read wait through the release
    begin_scenario("AXI reset, responses pending");
    bready = 1'b0;
    rready = 1'b0;
    fork
      write_channels(ADDR_PORT_ENABLE, 32'h24, 4'hf, 0, 0, address_edge, data_edge, accepted[0]);
      send_read(ADDR_ID, 0, read_edge);
    join
    pin_fall(fall);
    expect_count("cycles from the accepting edge to the fall", fall - accepted[0], 0);
    repeat (4) step();
    bready = 1'b1;
    rready = 1'b1;
    pin_rise(release_cycle);
    pulses = clear_pulses;
    fork
      write_channels(ADDR_CONTROL, 32'h1, 4'hf, 0, 0, address_edge, data_edge, accepted[1]);
      send_read(ADDR_PORT_ENABLE, 0, read_edge);
    join
    wait_edge(accepted[1] + 2);
    check_assertion(fall, 8'h24);
    check_release(release_cycle);
    expect_count("cycles of s_axi_bvalid from the fall to the next write",
                 cycles_high(BVALID, fall, accepted[1] - 1), 0);
    expect_count("cycles of s_axi_rvalid from the fall to the next read",
                 cycles_high(RVALID, fall, read_edge - 1), 0);
    expect_count("write edge, counted from release cycle 0", accepted[1] - release_cycle, 3);
    expect_count("read edge, counted from release cycle 0", read_edge - release_cycle, 3);
    check_write("first write after the release", accepted[1], 8'hff, pulses, OKAY, 8'hff, 1'b1);
    expect_value("first read after the release", rdata_history[read_edge], 32'hff);
    end_scenario();

    repeat (3) step();
    end_bench();
  end

endmodule
