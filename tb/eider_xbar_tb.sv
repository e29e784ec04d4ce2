module eider_xbar_tb;

  import eider_pkg::*;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_REVISION = 12'h004;
  localparam logic [11:0] ADDR_CONTROL = 12'h008;
  localparam logic [11:0] ADDR_PORT_ENABLE = 12'h00c;
  localparam logic [31:0] ID_VALUE = 32'h4558_4231;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // set at declaration so that a random start leaves no clock edge at time 0
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  logic [511:0] rx_data;
  logic [31:0] rx_par;
  logic [7:0] rx_valid;
  logic [7:0] rx_sop;
  logic [7:0] rx_credit;
  logic [511:0] tx_data;
  logic [31:0] tx_par;
  logic [7:0] tx_valid;
  logic [7:0] tx_sop;
  logic [7:0] tx_credit;
  logic [11:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [23:0] scan_in;
  logic [23:0] scan_out;
  logic scan_en;
  logic test_mode;

  eider_xbar dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .aresetn       (aresetn),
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
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  eider_model model;
  eider_links links;

  // run settings
  string test;
  bit eco;
  int seed;
  real period_ns;
  int period_ps;
  int cycle_limit;

  // bench state
  event tick;
  int bench_cycle;
  int core_cycle;
  int reset_age;
  int axi_age;
  bit checking;
  bit noise;
  int noise_cycles;
  int errors;
  int rx_credit_total[8];
  bit early_credit_seen;
  bit credit_gap_seen;

  // cycles the reset synchronizers add to a release, 0 with test_mode high
  int sync_stages;

  // cells seen on the tx pins, stamp included
  typedef struct packed {
    logic [511:0] data;
    int           port;
    int           cycle;
  } egress_cell_t;

  bit log_egress;
  egress_cell_t egress_log[$];
  logic [511:0] egress_data[8];
  int egress_beat[8];

  // register shadow and counter baselines
  logic [7:0] enable_shadow;
  int base_in[8];
  int base_out[8];
  int base_parity[8];
  int base_bitmap[8];
  int clear_cycles[$];
  int read_cycle;

  // AXI4-Lite master
  localparam logic [1:0] AXI_PLAIN = 2'd0;
  localparam logic [1:0] AXI_RELEASE = 2'd1;
  localparam logic [1:0] AXI_RESET_READY = 2'd2;
  localparam logic [1:0] AXI_RESET_RESPONSE = 2'd3;

  typedef struct packed {
    logic        write;
    logic        read;
    logic [1:0]  mode;
    logic [11:0] waddr;
    logic [31:0] wdata;
    logic [3:0]  wstrb;
    logic [11:0] raddr;
    logic [3:0]  delay;
  } axi_request_t;

  typedef struct packed {
    logic [31:0] rdata;
    logic [1:0]  bresp;
    logic [1:0]  rresp;
  } axi_result_t;

  axi_request_t axi_requests[$];
  axi_result_t axi_results[$];

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR: %s", text);
    end
  endfunction

  function automatic void finish_run();
    string line;
    line = "coverage";
    for (int n = 0; n < eider_model::COV_POINTS; n++) begin
      line = {line, $sformatf(" %s=%0d", model.cov_name(n), model.cov[n])};
    end
    $display("%s", line);
    if (errors == 0 && model.errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d errors", errors + model.errors);
    end
    $finish;
  endfunction

  function automatic string show(bit valid, bit sop, logic [63:0] word, logic [3:0] parity);
    if (!valid) begin
      return sop ? "idle with sop" : "idle";
    end
    if (sop) begin
      return $sformatf("sop mcast=%0d source=%0d plane=%0d slot=%0d head=%h par=%h", word[15], word[14:12],
                       word[11], word[10:0], word[63:16], parity);
    end
    return $sformatf("beat %h par=%h", word, parity);
  endfunction

  function automatic void compare_tx();
    for (int k = 0; k < 8; k++) begin
      logic [63:0] seen;
      logic [63:0] expected;
      bit bad;
      seen = tx_data[64*k +: 64];
      expected = model.exp_data[k];
      bad = tx_valid[k] !== model.exp_valid[k] || tx_sop[k] !== model.exp_sop[k];
      if (model.exp_valid[k] && tx_valid[k]) begin
        bad = bad || seen !== expected || tx_par[4*k +: 4] !== links.lane_parity(seen);
      end
      if (bad) begin
        fail($sformatf("cycle %0d tx port %0d: expected %s, seen %s", core_cycle, k,
                       show(model.exp_valid[k], model.exp_sop[k], expected, links.lane_parity(expected)),
                       show(tx_valid[k], tx_sop[k], seen, tx_par[4*k +: 4])));
      end
    end
  endfunction

  function automatic void count_credits();
    int first;
    first = eider_links::FIRST_CREDIT - 2 + sync_stages;
    for (int p = 0; p < 8; p++) begin
      if (rx_credit[p]) begin
        rx_credit_total[p]++;
        if (rx_credit_total[p] > CELL_ENTRIES + model.owed_now[p]) begin
          fail($sformatf("cycle %0d rx_credit port %0d: credit %0d returned, only %0d owed", core_cycle, p,
                         rx_credit_total[p], CELL_ENTRIES + model.owed_now[p]));
        end
      end
    end

    // one report of each kind per reset
    if (core_cycle < first && rx_credit != 8'h00 && !early_credit_seen) begin
      early_credit_seen = 1;
      fail($sformatf("cycle %0d: rx_credit %b before cycle %0d", core_cycle, rx_credit, first));
    end
    if (core_cycle >= first && core_cycle < first + CELL_ENTRIES && rx_credit != 8'hff && !credit_gap_seen) begin
      credit_gap_seen = 1;
      fail($sformatf("cycle %0d: rx_credit %b, expected a credit on every port in cycles %0d to %0d", core_cycle,
                     rx_credit, first, first + CELL_ENTRIES - 1));
    end
  endfunction

  function automatic void record_egress();
    for (int k = 0; k < 8; k++) begin
      if (tx_valid[k] && tx_sop[k]) begin
        egress_beat[k] = 0;
      end
      if (tx_valid[k] && egress_beat[k] < 8) begin
        egress_data[k][64*egress_beat[k] +: 64] = tx_data[64*k +: 64];
        egress_beat[k]++;
        if (egress_beat[k] == 8) begin
          egress_cell_t entry;
          entry.data = egress_data[k];
          entry.port = k;
          entry.cycle = core_cycle;
          egress_log.push_back(entry);
        end
      end
    end
  endfunction

  // first logged cell from `sender` on `port` granted in `slot`, or -1
  function automatic int find_egress(int port, int sender, bit mcast, int slot);
    foreach (egress_log[n]) begin
      logic [15:0] stamp;
      stamp = egress_log[n].data[15:0];
      if (egress_log[n].port == port && stamp[15] == mcast && stamp[14:12] == sender[2:0]
          && stamp[10:0] == slot[10:0]) begin
        return n;
      end
    end
    return -1;
  endfunction

  // first logged cell from `sender` on `port` and `plane` granted in `slot`, or -1
  function automatic int find_stamp(int port, int sender, int plane, int slot);
    foreach (egress_log[n]) begin
      logic [15:0] stamp;
      stamp = egress_log[n].data[15:0];
      if (egress_log[n].port == port && stamp[14:12] == sender[2:0] && stamp[11] == plane[0]
          && stamp[10:0] == slot[10:0]) begin
        return n;
      end
    end
    return -1;
  endfunction

  // first logged cell at or after `from` from `sender` on `port`, or -1
  function automatic int next_egress(int from, int port, int sender, bit mcast);
    for (int n = from; n < egress_log.size(); n++) begin
      logic [15:0] stamp;
      stamp = egress_log[n].data[15:0];
      if (egress_log[n].port == port && stamp[15] == mcast && stamp[14:12] == sender[2:0]) begin
        return n;
      end
    end
    return -1;
  endfunction

  function automatic int egress_slot(int n);
    return int'(egress_log[n].data[10:0]);
  endfunction

  function automatic void check_axi_gating();
    if (!aresetn && (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid)) begin
      fail($sformatf("AXI ready or valid high while aresetn is low (aw %b w %b b %b ar %b r %b)", s_axi_awready,
                     s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
    end
    if (aresetn && axi_age < sync_stages && !aclk && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
      fail($sformatf("AXI ready in aclk cycle %0d after aresetn rose", axi_age));
    end
  endfunction

  function automatic void apply_links();
    rx_data = links.rx_data;
    rx_par = links.rx_par;
    rx_valid = links.rx_valid;
    rx_sop = links.rx_sop;
    tx_credit = links.tx_credit;
  endfunction

  // per-cycle work, in the middle of each clk cycle
  always @(negedge clk) begin
    bench_cycle++;
    if (aclk) begin
      axi_age = aresetn ? axi_age + 1 : 0;
    end
    if (checking) begin
      check_axi_gating();
    end
    if (!rst_n) begin
      if (checking && (tx_valid != 8'h00 || tx_sop != 8'h00 || rx_credit != 8'h00)) begin
        fail($sformatf("tx_valid %b tx_sop %b rx_credit %b while rst_n is low", tx_valid, tx_sop, rx_credit));
      end
      reset_age++;
      core_cycle = 0;
      model.core_reset();
      // cycle 0 passes while the bench still sees rst_n low
      model.cycle = 1;
      links.in_reset(noise && reset_age >= 2);
      apply_links();
      early_credit_seen = 0;
      credit_gap_seen = 0;
      for (int p = 0; p < 8; p++) begin
        rx_credit_total[p] = 0;
        base_in[p] = 0;
        base_out[p] = 0;
        base_parity[p] = 0;
        base_bitmap[p] = 0;
        egress_beat[p] = 8;
      end
    end
    else begin
      core_cycle++;
      reset_age = 0;
      links.drive(core_cycle);
      apply_links();
      if (noise_cycles > 0) begin
        noise_cycles--;
        links.noise_pins();
        apply_links();
      end
      model.step(rx_data, rx_par, rx_valid, rx_sop, tx_credit);
      if (checking) begin
        compare_tx();
      end
      if (log_egress) begin
        record_egress();
      end
      links.observe(core_cycle, tx_valid, tx_sop, rx_credit);
      count_credits();
    end
    if (bench_cycle > cycle_limit) begin
      fail($sformatf("watchdog: %0d cycles", bench_cycle));
      finish_run();
    end
    if (errors + model.errors >= 20) begin
      finish_run();
    end
    ->tick;
  end

  // clocks, aclk rising with every other clk rise
  initial begin
    int high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    eco = $test$plusargs("revision=eco");
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    bench_cycle = 0;
    core_cycle = 0;
    reset_age = 0;
    axi_age = 0;
    checking = 0;
    noise = 0;
    noise_cycles = 0;
    errors = 0;
    sync_stages = 2;
    log_egress = 0;
    cycle_limit = 20000;
    enable_shadow = 8'hff;
    read_cycle = 0;
    for (int p = 0; p < 8; p++) begin
      rx_credit_total[p] = 0;
      base_in[p] = 0;
      base_out[p] = 0;
      base_parity[p] = 0;
      base_bitmap[p] = 0;
      egress_beat[p] = 8;
    end
    model = new(eco);
    links = new(seed);
    clk = 0;
    aclk = 0;
    rst_n = 0;
    aresetn = 0;
    apply_links();
    s_axi_awaddr = '0;
    s_axi_awvalid = 0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    s_axi_araddr = '0;
    s_axi_arvalid = 0;
    s_axi_rready = 0;
    scan_in = '0;
    scan_en = 0;
    test_mode = 0;
    forever begin
      #((period_ps - high_ps) / 1000.0);
      clk = 1;
      aclk = !aclk;
      #(high_ps / 1000.0);
      clk = 0;
    end
  end

  task automatic cycles(int count);
    repeat (count) begin
      @(tick);
    end
  endtask

  // first clk cycle of an aclk cycle, where the master drives
  task automatic drive_phase();
    @(tick);
    while (!aclk) begin
      @(tick);
    end
  endtask

  // last clk cycle before an aclk edge, where the master samples
  task automatic sample_phase();
    @(tick);
    while (aclk) begin
      @(tick);
    end
  endtask

  function automatic bit mapped(logic [11:0] addr);
    logic [11:0] word;
    word = {addr[11:2], 2'b00};
    return word <= ADDR_PORT_ENABLE || (word >= 12'h100 && word < 12'h180);
  endfunction

  function automatic logic [31:0] expected_register(logic [11:0] addr);
    logic [11:0] word;
    int p;
    word = {addr[11:2], 2'b00};
    if (!mapped(addr)) begin
      return '0;
    end
    case (word)
      ADDR_ID: return ID_VALUE;
      ADDR_REVISION: return eco ? 32'h0001_0001 : 32'h0001_0000;
      ADDR_CONTROL: return '0;
      ADDR_PORT_ENABLE: return {24'h0, enable_shadow};
      default: ;
    endcase
    p = int'(word[6:4]);
    case (word[3:2])
      2'd0: return model.cells_in[p] - base_in[p];
      2'd1: return model.cells_out[p] - base_out[p];
      2'd2: return model.parity_drops[p] - base_parity[p];
      default: return model.bitmap_drops[p] - base_bitmap[p];
    endcase
  endfunction

  // register file side effects of a write taken at the edge that begins clk cycle x
  function automatic void written(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, int x);
    logic [11:0] word;
    word = {addr[11:2], 2'b00};
    if (word == ADDR_PORT_ENABLE && strb[0]) begin
      enable_shadow = data[7:0];
      model.set_enable(data[7:0], x + 2);
    end
    if (word == ADDR_CONTROL && strb[0] && data[0]) begin
      clear_cycles.push_back(x);
      for (int p = 0; p < 8; p++) begin
        base_in[p] = model.cells_in[p];
        base_out[p] = model.cells_out[p];
        base_parity[p] = model.parity_drops[p];
        base_bitmap[p] = model.bitmap_drops[p];
      end
    end
  endfunction

  // one AXI4-Lite transfer at a time, taken from axi_requests by the master process below
  task automatic release_axi();
    aresetn = 1;
    model.set_enable(enable_shadow, core_cycle);
  endtask

  // called in the last clk cycle before an aclk edge, with a ready or a response up
  task automatic assert_axi_reset();
    aresetn = 0;
    enable_shadow = 8'hff;
    #0.001;
    check_axi_gating();
  endtask

  // sample phases until the slave takes the transfer, exactly `late` phases after the first when late >= 0
  task automatic wait_taken(axi_request_t request, int late);
    int waited;
    bit taken;
    waited = 0;
    forever begin
      sample_phase();
      if (request.write && s_axi_awready !== s_axi_wready) begin
        fail($sformatf("awready %b and wready %b differ", s_axi_awready, s_axi_wready));
      end
      if (request.write && request.read && s_axi_awready !== s_axi_arready) begin
        fail($sformatf("write and read presented together, awready %b arready %b", s_axi_awready,
                       s_axi_arready));
      end
      taken = (!request.write || s_axi_awready && s_axi_wready) && (!request.read || s_axi_arready);
      if (taken || waited > 20) begin
        break;
      end
      waited++;
    end
    if (!taken) begin
      fail($sformatf("transfer to %h / from %h not taken", request.waddr, request.raddr));
    end
    else if (late >= 0 && waited != late) begin
      fail($sformatf("transfer taken in aclk cycle %0d after aresetn rose, expected %0d", waited, late));
    end
  endtask

  initial begin
    axi_request_t request;
    axi_result_t result;
    forever begin
      while (axi_requests.size() == 0) begin
        @(tick);
      end
      request = axi_requests.pop_front();
      result = '0;
      drive_phase();
      if (request.mode == AXI_RELEASE) begin
        release_axi();
      end
      if (request.write) begin
        s_axi_awaddr = request.waddr;
        s_axi_wdata = request.wdata;
        s_axi_wstrb = request.wstrb;
        s_axi_awvalid = 1;
        s_axi_wvalid = 1;
      end
      if (request.read) begin
        s_axi_araddr = request.raddr;
        s_axi_arvalid = 1;
      end
      wait_taken(request, request.mode == AXI_RELEASE ? sync_stages : -1);
      if (request.mode == AXI_RESET_READY) begin
        assert_axi_reset();
        cycles(10);
        drive_phase();
        release_axi();
        wait_taken(request, sync_stages);
      end
      if (request.write) begin
        written(request.waddr, request.wdata, request.wstrb, core_cycle + 1);
      end
      read_cycle = core_cycle + 1;
      drive_phase();
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
      s_axi_arvalid = 0;
      s_axi_awaddr = links.random32();
      s_axi_wdata = links.random32();
      s_axi_araddr = links.random32();
      sample_phase();
      if (request.write && !s_axi_bvalid || request.read && !s_axi_rvalid) begin
        fail($sformatf("response not raised in the aclk cycle after the transfer (b %b r %b)", s_axi_bvalid,
                       s_axi_rvalid));
      end
      if (request.mode == AXI_RESET_RESPONSE) begin
        assert_axi_reset();
      end
      else begin
        repeat (request.delay) begin
          sample_phase();
          if (request.write && !s_axi_bvalid || request.read && !s_axi_rvalid) begin
            fail("response dropped before it was taken");
          end
        end
        drive_phase();
        s_axi_bready = request.write;
        s_axi_rready = request.read;
        sample_phase();
        result.bresp = s_axi_bresp;
        result.rresp = s_axi_rresp;
        result.rdata = s_axi_rdata;
        if (request.write && !s_axi_bvalid || request.read && !s_axi_rvalid) begin
          fail("response dropped before it was taken");
        end
        drive_phase();
        s_axi_bready = 0;
        s_axi_rready = 0;
        sample_phase();
        if (request.write && s_axi_bvalid || request.read && s_axi_rvalid) begin
          fail("response still valid after it was taken");
        end
        if (request.write && result.bresp !== (mapped(request.waddr) ? OKAY : SLVERR)) begin
          fail($sformatf("write to %h: bresp %b", request.waddr, result.bresp));
        end
        if (request.read && result.rresp !== (mapped(request.raddr) ? OKAY : SLVERR)) begin
          fail($sformatf("read of %h: rresp %b", request.raddr, result.rresp));
        end
      end
      axi_results.push_back(result);
    end
  end

  task automatic axi(axi_request_t request, output axi_result_t result);
    axi_requests.push_back(request);
    while (axi_results.size() == 0) begin
      @(tick);
    end
    result = axi_results.pop_front();
  endtask

  task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, int delay = 0);
    axi_request_t request;
    axi_result_t result;
    request = '0;
    request.write = 1;
    request.waddr = addr;
    request.wdata = data;
    request.wstrb = strb;
    request.delay = delay;
    axi(request, result);
  endtask

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data, input int delay = 0);
    axi_request_t request;
    axi_result_t result;
    request = '0;
    request.read = 1;
    request.raddr = addr;
    request.delay = delay;
    axi(request, result);
    data = result.rdata;
  endtask

  task automatic check_register(logic [11:0] addr, int delay = 0);
    logic [31:0] data;
    logic [31:0] expected;
    expected = expected_register(addr);
    axi_read(addr, data, delay);
    if (data !== expected) begin
      fail($sformatf("register %h read %h, expected %h", addr, data, expected));
    end
  endtask

  task automatic check_counters();
    if (!model.idle()) begin
      fail("counters read before the switch is idle");
    end
    for (int p = 0; p < 8; p++) begin
      for (int r = 0; r < 4; r++) begin
        check_register(12'h100 + 12'(16 * p + 4 * r));
      end
    end
  endtask

  // every cell delivered and every credit back
  task automatic drain(int limit);
    int waited;
    bit credits_back;
    links.stop();
    waited = 0;
    forever begin
      @(tick);
      credits_back = 1;
      for (int p = 0; p < 8; p++) begin
        if (rx_credit_total[p] != CELL_ENTRIES + model.freed[p] || links.send_credit[p] != CELL_ENTRIES) begin
          credits_back = 0;
        end
      end
      if (links.senders_idle() && model.idle() && credits_back) begin
        break;
      end
      waited++;
      if (waited > limit) begin
        fail($sformatf("not idle after %0d cycles", limit));
        for (int p = 0; p < 8; p++) begin
          $display("port %0d: credits returned %0d of %0d, sender holds %0d of %0d (%0d lost in reset), queued %0d",
                   p, rx_credit_total[p], CELL_ENTRIES + model.freed[p], links.send_credit[p], CELL_ENTRIES,
                   links.lost_credits[p], model.queued(p));
        end
        finish_run();
      end
    end
    cycles(8);
  endtask

  task automatic assert_core_reset(int hold);
    rst_n = 0;
    #0.001;
    if (tx_valid != 8'h00 || tx_sop != 8'h00 || rx_credit != 8'h00) begin
      fail($sformatf("as rst_n falls: tx_valid %b tx_sop %b rx_credit %b", tx_valid, tx_sop, rx_credit));
    end
    cycles(hold);
  endtask

  // with noise, the pins stay random through cycle 1, the last one the logic spends in reset
  task automatic release_core();
    rst_n = 1;
    if (noise) begin
      noise_cycles = 1;
    end
    else begin
      links.idle();
      apply_links();
    end
  endtask

  task automatic first_reset();
    cycles(8);
    drive_phase();
    aresetn = 1;
    release_core();
    checking = 1;
    cycles(8);
  endtask

  task automatic note(string text);
    $display("cycle %0d: %s", core_cycle, text);
  endtask

  function automatic void require(int point, string what);
    if (model.cov[point] == 0) begin
      fail($sformatf("run did not reach %s (%s)", model.cov_name(point), what));
    end
  endfunction

  // both channels presented in one aclk cycle, taken at one edge
  task automatic axi_write_read(logic [11:0] waddr, logic [31:0] wdata, logic [11:0] raddr,
                                output logic [31:0] rdata, input logic [1:0] mode = AXI_PLAIN);
    axi_request_t request;
    axi_result_t result;
    request = '0;
    request.write = 1;
    request.read = 1;
    request.mode = mode;
    request.waddr = waddr;
    request.wdata = wdata;
    request.wstrb = 4'hf;
    request.raddr = raddr;
    axi(request, result);
    rdata = result.rdata;
  endtask

  // A list loses a cell only in a cycle 8s+17, one after the grant reaches the scheduler, so cell B is sent
  // to be counted in such a cycle. Cell A of the same list goes first, at each of the eight walk rotations
  // and one or two slots ahead of B, so that in some try A leaves as B joins. Cell C for another list comes
  // between them, so B's entry is not the free-list successor of A's. Each input takes every unicast list
  // in turn, and its multicast list.
  task automatic list_handover(bit mcast);
    links.gap_max = 0;
    for (int shift = 0; shift < (mcast ? 1 : 8); shift++) begin
      for (int rotation = 0; rotation < 8; rotation++) begin
        for (int ahead = 0; ahead < 2; ahead++) begin
          while (core_cycle % 64 != 9 * rotation) begin
            @(tick);
          end
          for (int p = 0; p < 8; p++) begin
            links.send(p, links.frame(mcast, mcast ? 8'h01 << p : 8'((p + shift) % 8)));
            links.send(p, links.frame(0, 8'((p + shift + 4) % 8)));
          end
          cycles(16 + 8 * ahead);
          while (core_cycle % 8 != 6) begin
            @(tick);
          end
          for (int p = 0; p < 8; p++) begin
            links.send(p, links.frame(mcast, mcast ? 8'h01 << p : 8'((p + shift) % 8)));
          end
          drain(400);
        end
      end
    end
  endtask

  task automatic run_workload();
    int start_count[8];
    int lowest;
    int window;
    real gbps;
    cycle_limit = 14000;
    links.mix(32, 0, 0);
    links.start(8'hff);
    cycles(3000);
    window = 4000;
    for (int k = 0; k < 8; k++) begin
      start_count[k] = links.tx_cells[k];
      links.stalled[k] = 0;
    end
    cycles(window);
    lowest = window;
    for (int k = 0; k < 8; k++) begin
      if (links.tx_cells[k] - start_count[k] < lowest) begin
        lowest = links.tx_cells[k] - start_count[k];
      end
      if (links.stalled[k] == 0) begin
        fail($sformatf("sender %0d never waited for a credit, so its ingress buffer never filled", k));
      end
    end
    gbps = lowest * 512.0 / (window * period_ps / 1000.0);
    note($sformatf("lowest port carried %0d cells in %0d cycles", lowest, window));
    drain(3000);
    check_counters();
    $display("FIGURE port_gbps %.3f", gbps);
  endtask

  task automatic run_unicast();
    int waited;
    cycle_limit = 28000;
    links.mix(0, 0, 0);

    note("uncontended cells");
    for (int r = 0; r < 8; r++) begin
      for (int i = 0; i < 8; i++) begin
        links.send(i, links.frame(0, 8'((i + r) % 8)));
      end
      cycles(40 + r);
    end
    drain(400);

    // Receiver 5 holds its credits until both planes of output 5 are full. Draining at half rate from the
    // start leaves them two cells short, because the egress still holds the receiver's 8 credits and spends
    // them at line rate.
    note("hotspot on output 5, receiver 5 holding its credits");
    links.recv_hold[5] = 1;
    for (int i = 0; i < 8; i++) begin
      repeat (6) begin
        links.send(i, links.frame(0, 8'd5));
      end
    end
    waited = 0;
    while ((model.occ[0][5] != BUFFER_CELLS || model.occ[1][5] != BUFFER_CELLS) && waited < 600) begin
      @(tick);
      waited++;
    end

    // the walk meets the full output in every slot while requests for it wait
    cycles(64);
    note("receiver 5 returns credits at half rate");
    links.recv_every[5] = 16;
    links.recv_hold[5] = 0;
    drain(2000);
    links.recv_every[5] = 1;

    note("port enable");
    links.gap_max = 3;
    links.start(8'hff);
    cycles(300);
    axi_write(ADDR_PORT_ENABLE, 32'h0000_00db, 4'h1);
    cycles(300);
    axi_write(ADDR_PORT_ENABLE, 32'h0000_0000, 4'h0);
    check_register(ADDR_PORT_ENABLE);
    cycles(100);
    axi_write(ADDR_PORT_ENABLE, 32'h0000_00ff, 4'h1);
    cycles(300);

    note("slow receivers");
    links.recv_every[2] = 9;
    links.recv_every[4] = 12;
    links.recv_every[7] = 10;
    cycles(800);
    links.stop();
    for (int k = 0; k < 8; k++) begin
      links.recv_every[k] = 1;
    end
    drain(3000);
    check_counters();
    require(eider_model::COV_FULL, "buffer full");
    require(eider_model::COV_FULL_REFUSED, "candidate refused at a full buffer");

    note("last unicast cell of a list leaving as the next joins");
    list_handover(0);

    note("slot numbers past 2047");
    while (core_cycle < 8 * 2048 + 100) begin
      cycles(100);
    end
    for (int i = 0; i < 8; i++) begin
      links.send(i, links.frame(0, 8'((3 * i + 1) % 8)));
    end
    drain(400);
  endtask

  task automatic run_multicast();
    cycle_limit = 12000;

    note("lone multicast requesters");
    for (int k = 0; k < 8; k++) begin
      links.send((k + 3) % 8, links.frame(1, 8'h01 << k));
      cycles(40);
    end
    links.mix(0, 3, 3);
    for (int n = 0; n < 4; n++) begin
      links.send(n, links.frame(1, links.bitmap()));
      cycles(40);
    end
    drain(400);

    note("requests across the sampling boundary");
    for (int j = 0; j < 8; j++) begin
      links.send(1, links.frame(0, 8'd2));
      links.send(6, links.frame(1, 8'h60));
      cycles(49);
    end
    drain(400);

    note("back-to-back heads and mixed queues");
    links.send(2, links.frame(1, 8'h03));
    links.send(2, links.frame(1, 8'h0c));
    links.send(2, links.frame(1, 8'h09));
    links.send(2, links.frame(1, 8'h06));
    links.send(4, links.frame(0, 8'd1));
    links.send(4, links.frame(1, 8'h06));
    links.send(4, links.frame(0, 8'd2));
    links.send(4, links.frame(1, 8'h0c));
    links.send(4, links.frame(0, 8'd3));
    links.send(4, links.frame(1, 8'h88));
    links.send(0, links.frame(1, 8'h81));
    links.send(0, links.frame(0, 8'd7));
    links.send(0, links.frame(0, 8'd0));
    links.send(0, links.frame(1, 8'h81));
    links.send(0, links.frame(1, 8'h80));
    drain(600);

    note("multicast-heavy mix");
    links.mix(128, 2, 4);
    links.gap_max = 1;
    links.start(8'hff);
    cycles(1500);
    drain(3000);
    check_counters();

    require(eider_model::COV_R5_LONE, "lone multicast requester");
    require(eider_model::COV_R8_UNICAST, "unicast request on the boundary");
    require(eider_model::COV_R8_MCAST, "multicast head on the boundary");
    require(eider_model::COV_BOUNDARY_BOTH, "one input granted by both engines in the boundary cycle");
    require(eider_model::COV_LAST_NEXT, "last grant carried by the next slot");
    require(eider_model::COV_NEXT_HEAD, "back-to-back heads");
    require(eider_model::COV_WITHHELD, "withheld input");
    require(eider_model::COV_MIXED, "input offering multicast over unicast");
    require(eider_model::COV_R6, "locked partial head against a unicast in engine 1");
    require(eider_model::COV_R16, "plane held from engine 0");

    // With two cells in every list, the pointer meets the multicast list right after output 7 while unicast
    // lists still wait, and the multicast request must be posted next.
    note("posting order past output 7 with every list waiting");
    axi_write(ADDR_PORT_ENABLE, 32'h0000_0000, 4'h1);
    for (int n = 0; n < 2; n++) begin
      for (int i = 0; i < 8; i++) begin
        for (int j = 0; j < 9; j++) begin
          links.send(i, (j == 8) ? links.frame(1, links.bitmap()) : links.frame(0, 8'(j)));
        end
      end
    end
    while (!links.senders_idle()) begin
      @(tick);
    end
    cycles(8);
    for (int i = 0; i < 8; i++) begin
      if (model.queued(i) != 18) begin
        fail($sformatf("input %0d holds %0d cells with posting off, expected 18", i, model.queued(i)));
      end
    end
    axi_write(ADDR_PORT_ENABLE, 32'h0000_00ff, 4'h1);
    drain(1000);
    check_counters();

    note("last multicast cell of a list leaving as the next joins");
    list_handover(1);
    check_counters();
  endtask

  function automatic bit buffers_full();
    for (int e = 0; e < 2; e++) begin
      for (int k = 0; k < 8; k++) begin
        if (model.occ[e][k] != BUFFER_CELLS) begin
          return 0;
        end
      end
    end
    return 1;
  endfunction

  task automatic run_backpressure();
    int start_count[8];
    int window;
    bit stall;
    int waited;
    cycle_limit = 16000;
    links.mix(0, 0, 0);
    for (int k = 0; k < 8; k++) begin
      links.weight[k] = (k == 3) ? 1 : 12;
    end
    links.start(8'hff);
    cycles(400);
    note("receiver 3 withholds credits");
    links.recv_hold[3] = 1;

    // the other outputs are offered 8/7 of a cell per slot, so their backlog needs a while to build
    cycles(1600);
    for (int k = 0; k < 8; k++) begin
      start_count[k] = links.tx_cells[k];
      links.stalled[k] = 0;
    end
    window = 0;
    stall = 0;
    while (!stall && window < 8000) begin
      cycles(8);
      window += 8;
      for (int p = 0; p < 8; p++) begin
        if (links.stalled[p] != 0) begin
          stall = 1;
        end
      end
    end
    note($sformatf("first sender out of credit after a window of %0d cycles", window));
    if (window < 800) begin
      fail($sformatf("ingress buffers filled %0d cycles into the window", window));
    end
    for (int k = 0; k < 8; k++) begin
      if (k != 3 && (links.tx_cells[k] - start_count[k]) * 8 < window) begin
        fail($sformatf("port %0d carried %0d cells in %0d cycles while port 3 was blocked", k,
                       links.tx_cells[k] - start_count[k], window));
      end
    end
    if (links.tx_cells[3] != start_count[3]) begin
      fail("port 3 sent cells without credits");
    end
    links.stop();
    cycles(200);
    links.recv_hold[3] = 0;
    drain(6000);
    check_counters();
    require(eider_model::COV_FULL, "buffer full");

    // receivers withhold every credit from the reset on, so each output buffer keeps what it is granted
    note("core reset with every output buffer full");
    for (int k = 0; k < 8; k++) begin
      links.recv_hold[k] = 1;
    end
    assert_core_reset(5);
    drive_phase();
    release_core();
    for (int p = 0; p < 8; p++) begin
      repeat (2 * BUFFER_CELLS + 4) begin
        links.send(p, links.frame(0, 8'((p + 3) % 8)));
      end
    end
    waited = 0;
    while (!buffers_full() && waited < 2000) begin
      @(tick);
      waited++;
    end
    if (!buffers_full()) begin
      fail("output buffers not full with every receiver withholding credits");
    end
    assert_core_reset(5);
    drive_phase();
    release_core();
    for (int k = 0; k < 8; k++) begin
      links.recv_hold[k] = 0;
    end
    links.start(8'hff);
    cycles(400);
    drain(3000);
    check_counters();

    // disabled inputs post nothing, so their senders fill the buffer and stall
    note("inputs 1 and 4 disabled, each buffer held by one list");
    axi_write(ADDR_PORT_ENABLE, 32'h0000_00ed, 4'h1);
    for (int n = 0; n < CELL_ENTRIES + 4; n++) begin
      links.send(1, links.frame(1, links.bitmap()));
      links.send(4, links.frame(0, 8'd2));
    end
    waited = 0;
    while ((links.send_credit[1] != 0 || links.send_credit[4] != 0 || links.send_beat[1] >= 0
            || links.send_beat[4] >= 0) && waited < 2000) begin
      @(tick);
      waited++;
    end
    cycles(100);
    if (model.mcq[1].size() != CELL_ENTRIES || model.voq[4][2].size() != CELL_ENTRIES) begin
      fail($sformatf("buffers of disabled inputs hold %0d multicast cells (input 1) and %0d cells for output 2 (input 4)",
                     model.mcq[1].size(), model.voq[4][2].size()));
    end
    if (links.send_queue[1].size() != 4 || links.send_queue[4].size() != 4) begin
      fail($sformatf("senders 1 and 4 stalled with %0d and %0d cells left, expected 4 each", links.send_queue[1].size(),
                     links.send_queue[4].size()));
    end
    axi_write(ADDR_PORT_ENABLE, 32'h0000_00ff, 4'h1);
    drain(6000);
    check_counters();

    note("credit arriving with a cell start at each egress");
    credit_meets_start();
  endtask

  // Receivers hold back their credits while a backlog leaves each egress at line rate, and one credit is
  // returned so that it reaches the egress count in the cycle of a start. Exactly one cell more than the
  // credits held before must then leave. Receiver 6 holds 127 credits and keeps returning them.
  task automatic credit_meets_start();
    int held[8];
    int base_cells[8];
    int sops[8];
    int pulse_cycle[8];
    bit met[8];
    for (int k = 0; k < 8; k++) begin
      links.recv_hold[k] = (k != 6);
      held[k] = links.recv_capacity[k] - links.recv_owed[k];
      base_cells[k] = links.tx_cells[k];
      sops[k] = 0;
      pulse_cycle[k] = -1;
      met[k] = 0;
    end
    for (int n = 0; n < 12; n++) begin
      for (int i = 0; i < 8; i++) begin
        links.send(i, links.frame(0, 8'((i + 4 * (n % 2)) % 8)));
      end
    end

    // the pulse in cycle T+1 after the third tx_sop in T is in the crossbar register in T+4, where the
    // fourth cell starts, four cycles before its tx_sop
    repeat (600) begin
      @(tick);
      for (int k = 0; k < 8; k++) begin
        if (k == 6) begin
          continue;
        end
        if (core_cycle == pulse_cycle[k]) begin
          links.recv_hold[k] = 1;
          if (!tx_credit[k]) begin
            fail($sformatf("cycle %0d: receiver %0d returned no credit", core_cycle, k));
          end
        end
        if (tx_valid[k] && tx_sop[k]) begin
          sops[k]++;
          if (sops[k] == 3) begin
            links.recv_hold[k] = 0;
            pulse_cycle[k] = core_cycle + 1;
          end
          if (pulse_cycle[k] >= 0 && core_cycle == pulse_cycle[k] + 7) begin
            met[k] = 1;
          end
        end
      end
    end
    for (int k = 0; k < 8; k++) begin
      if (k == 6) begin
        continue;
      end
      if (!met[k]) begin
        fail($sformatf("egress %0d started no cell in the cycle its returned credit arrived", k));
      end
      if (links.tx_cells[k] - base_cells[k] != held[k] + 1) begin
        fail($sformatf("egress %0d sent %0d cells on %0d credits", k, links.tx_cells[k] - base_cells[k], held[k] + 1));
      end
      links.recv_hold[k] = 0;
    end
    drain(1000);
    check_counters();
  endtask

  // counter reads against clears while port 6 starts a cell every slot
  task automatic clear_collision();
    int reads[$];
    int values[$];
    int consistent[$];
    logic [31:0] data;
    links.mix(0, 0, 0);
    for (int k = 0; k < 8; k++) begin
      links.weight[k] = (k == 6) ? 1 : 0;
    end
    clear_cycles.delete();
    model.log_starts = 1;
    links.send_random[2] = 1;
    cycles(100);
    for (int n = 0; n < 12; n++) begin
      cycles(1 + links.below(6));
      axi_write(ADDR_CONTROL, 32'h1, 4'h1);
      cycles(links.below(9));
      axi_read(12'h164, data);
      reads.push_back(read_cycle);
      values.push_back(data);
    end
    links.send_random[2] = 0;
    drain(600);
    for (int d = 0; d <= 8; d++) begin
      bit ok;
      ok = 1;
      foreach (reads[r]) begin
        int value;
        bit cleared;
        value = 0;
        for (int n = clear_cycles[0]; n <= reads[r] - 2; n++) begin
          int increment;
          increment = 0;
          foreach (model.start_log[6][e]) begin
            if (model.start_log[6][e] + d == n) begin
              increment = 1;
            end
          end
          cleared = 0;
          foreach (clear_cycles[c]) begin
            if (n == clear_cycles[c] || n == clear_cycles[c] + 1) begin
              cleared = 1;
            end
          end
          value = cleared ? increment : value + increment;
        end
        if (value != values[r]) begin
          ok = 0;
        end
      end
      if (ok) begin
        consistent.push_back(d);
      end
    end
    model.log_starts = 0;
    if (consistent.size() == 0) begin
      fail($sformatf("CELLS_OUT_6 reads %p after clears at cycles %p fit no event delay", values, clear_cycles));
    end
    else begin
      note($sformatf("counter reads fit an event delay of %p cycles", consistent));
    end
  endtask

  task automatic run_errors();
    logic [31:0] data;
    logic [11:0] unmapped[6];
    cycle_limit = 12000;
    links.mix(64, 0, 0);

    note("parity, framing and empty-bitmap cells");
    links.gap_max = 3;
    for (int p = 0; p < 8; p++) begin
      for (int kind = 0; kind < 7; kind++) begin
        links.send(p, links.faulty_frame((kind + p) % 7));
        links.send(p, links.faulty_frame(links.below(2)));
      end
      repeat (6) begin
        links.send(p, links.faulty_frame(links.below(7)));
      end
    end
    cycles(100);
    check_register(ADDR_ID);
    drain(1500);
    check_counters();

    // a dropped cell hands its entry to the next cell, so every entry must still be there to fill
    note("whole buffer filled after the drops");
    axi_write(ADDR_PORT_ENABLE, 32'h0000_0000, 4'h1);
    links.gap_max = 0;
    for (int p = 0; p < 8; p++) begin
      repeat (CELL_ENTRIES) begin
        links.send(p, links.frame(0, 8'((p + 2) % 8)));
      end
    end
    cycles(8 * CELL_ENTRIES + 40);
    axi_write(ADDR_PORT_ENABLE, 32'h0000_00ff, 4'h1);
    drain(3000);
    check_counters();
    links.gap_max = 3;

    note("register map");
    check_register(ADDR_ID, 2);
    check_register(ADDR_REVISION);
    check_register(ADDR_CONTROL, 1);
    check_register(ADDR_PORT_ENABLE);
    check_register(12'h007);
    check_register(12'h10e);
    unmapped = '{12'h010, 12'h0fc, 12'h180, 12'h200, 12'h7f4, 12'hffc};
    foreach (unmapped[n]) begin
      check_register(unmapped[n], n % 3);
    end

    note("writes to read-only and unmapped addresses");
    axi_write(ADDR_ID, 32'h0, 4'hf);
    axi_write(ADDR_REVISION, 32'hffff_ffff, 4'hf, 2);
    axi_write(12'h104, 32'h0000_1234, 4'hf);
    foreach (unmapped[n]) begin
      axi_write(unmapped[n], 32'h0, 4'hf, n % 2);
    end
    check_register(ADDR_ID);
    check_register(ADDR_REVISION);
    check_register(ADDR_PORT_ENABLE);
    check_register(12'h104);

    note("byte strobes and reserved bits");
    axi_write(ADDR_PORT_ENABLE, 32'hffff_ff00, 4'he);
    check_register(ADDR_PORT_ENABLE);
    axi_write(ADDR_PORT_ENABLE, 32'h0000_005a, 4'h1);
    check_register(ADDR_PORT_ENABLE);
    axi_write(ADDR_PORT_ENABLE, 32'hffff_ffff, 4'hf);
    check_register(ADDR_PORT_ENABLE);
    axi_write(ADDR_CONTROL, 32'hffff_fffe, 4'hf);
    check_register(ADDR_CONTROL);
    axi_write(ADDR_CONTROL, 32'h0000_0001, 4'he);
    check_counters();

    note("write and read of one register in one cycle");
    axi_write_read(ADDR_PORT_ENABLE, 32'h0000_003c, ADDR_PORT_ENABLE, data);
    if (data !== 32'h0000_00ff) begin
      fail($sformatf("read in the cycle of the write returned %h, expected the old value 000000ff", data));
    end
    check_register(ADDR_PORT_ENABLE);
    axi_write(ADDR_PORT_ENABLE, 32'h0000_00ff, 4'h1);

    note("counter clear");
    axi_write(ADDR_CONTROL, 32'h0000_0001, 4'h1);
    check_register(ADDR_CONTROL);
    check_counters();

    note("counter clear against increments");
    clear_collision();
    axi_write(ADDR_CONTROL, 32'h0000_0001, 4'h1);
    check_counters();
  endtask

  task automatic run_reset();
    logic [31:0] data;
    int waited;
    cycle_limit = 24000;
    links.mix(32, 0, 0);
    links.start(8'hff);
    cycles(200);
    axi_write(ADDR_PORT_ENABLE, 32'h0000_00fb, 4'h1);
    cycles(300);

    note("core reset in mid-traffic");
    waited = 0;
    while ((rx_credit == 8'h00 || tx_valid == 8'h00) && waited < 200) begin
      @(tick);
      waited++;
    end
    if (waited == 200) begin
      fail("no credit and no cell on the pins to watch the reset gate");
    end
    noise = 1;
    assert_core_reset(7);
    drive_phase();
    release_core();
    noise = 0;

    // a read presented in the first aclk cycle after rst_n rises
    s_axi_araddr = 12'h100;
    s_axi_arvalid = 1;
    sample_phase();
    if (!s_axi_arready) begin
      fail("read in the first aclk cycle after the core reset not taken");
    end
    drive_phase();
    s_axi_arvalid = 0;
    s_axi_rready = 1;
    sample_phase();
    data = s_axi_rdata;
    if (!s_axi_rvalid || data !== 32'h0) begin
      fail($sformatf("CELLS_IN_0 after the core reset: rvalid %b data %h", s_axi_rvalid, data));
    end
    drive_phase();
    s_axi_rready = 0;
    check_register(ADDR_PORT_ENABLE);
    cycles(500);
    axi_write(ADDR_PORT_ENABLE, 32'h0000_00ff, 4'h1);
    cycles(100);

    // port 7 stays idle while PORT_ENABLE returns to 0xff at an AXI reset
    note("AXI reset with responses waiting");
    links.send_random[7] = 0;
    waited = 0;
    while ((links.send_beat[7] >= 0 || model.queued(7) != 0) && waited < 1000) begin
      @(tick);
      waited++;
    end
    axi_write(ADDR_PORT_ENABLE, 32'h0000_007f, 4'h1);
    axi_write_read(ADDR_CONTROL, 32'h0, ADDR_ID, data, AXI_RESET_RESPONSE);
    cycles(10);

    note("access in the first aclk cycle after the AXI reset");
    axi_write_read(ADDR_CONTROL, 32'h0, ADDR_PORT_ENABLE, data, AXI_RELEASE);
    if (data !== 32'h0000_00ff) begin
      fail($sformatf("PORT_ENABLE read %h after the AXI reset", data));
    end
    links.send_random[7] = 1;
    cycles(100);

    note("AXI reset with requests waiting");
    axi_write_read(12'h020, 32'h0, ADDR_REVISION, data, AXI_RESET_READY);
    if (data !== expected_register(ADDR_REVISION)) begin
      fail($sformatf("REVISION read %h after the AXI reset", data));
    end
    check_register(ADDR_PORT_ENABLE);
    cycles(300);
    drain(3000);
    check_counters();

    // Each input queues a multicast and then a unicast cell for one output while disabled, so that the
    // first request after the reset must be the unicast one. That shows only when the walk visits the output
    // in the cycle the earlier request is first seen. The enable is written at eight offsets two cycles
    // apart, as AXI4-Lite transfers land on every other clk edge, so the first posts sweep 16 cycles, in
    // which the walk visits every output. The outputs rotate so that every input tests candidates 0 to 7.
    note("posting pointers at 0 after each core reset");
    for (int r = 0; r < 8; r++) begin
      for (int offset = 0; offset < 8; offset++) begin
        axi_write(ADDR_PORT_ENABLE, 32'h0000_0000, 4'h1);
        assert_core_reset(5);
        drive_phase();
        release_core();
        for (int p = 0; p < 8; p++) begin
          links.send(p, links.frame(1, 8'h01 << ((p + r) % 8)));
          links.send(p, links.frame(0, 8'((p + r) % 8)));
        end
        cycles(eider_links::FIRST_CREDIT + 24);
        while (core_cycle % 64 != 2 * offset) begin
          @(tick);
        end
        axi_write(ADDR_PORT_ENABLE, 32'h0000_00ff, 4'h1);
        cycles(48);
      end
    end
    drain(600);
    check_counters();

    // in shift mode the pins reach the flops directly, so every release is two cycles earlier
    note("core reset with test_mode high");
    test_mode = 1;
    sync_stages = 0;
    assert_core_reset(5);
    drive_phase();
    release_core();
    cycles(eider_links::FIRST_CREDIT + CELL_ENTRIES);
    for (int p = 0; p < 8; p++) begin
      if (rx_credit_total[p] != CELL_ENTRIES) begin
        fail($sformatf("port %0d returned %0d credits after the core reset in test mode", p, rx_credit_total[p]));
      end
    end

    note("AXI reset with test_mode high, access in aclk cycle 0");
    sample_phase();
    aresetn = 0;
    enable_shadow = 8'hff;
    cycles(8);
    axi_write_read(ADDR_CONTROL, 32'h0, ADDR_PORT_ENABLE, data, AXI_RELEASE);
    if (data !== 32'h0000_00ff) begin
      fail($sformatf("PORT_ENABLE read %h after the AXI reset in test mode", data));
    end

    note("core reset with test_mode low, traffic again");
    test_mode = 0;
    sync_stages = 2;
    assert_core_reset(5);
    drive_phase();
    release_core();
    links.start(8'hff);
    cycles(400);
    drain(3000);
    check_counters();
  endtask


  // a unicast backlog for output 0 at input 3, with multicast cells for output 7 queued behind it
  task automatic run_starvation();
    cycle_limit = 9000;
    log_egress = 1;
    links.mix(0, 0, 0);
    for (int k = 0; k < 8; k++) begin
      links.weight[k] = (k == 0) ? 1 : 0;
    end

    note("input 3 builds a backlog for output 0");
    axi_write(ADDR_PORT_ENABLE, 32'h0000_00f7, 4'h1);
    links.send_random[3] = 1;
    cycles(240);
    axi_write(ADDR_PORT_ENABLE, 32'h0000_00ff, 4'h1);
    cycles(160);

    for (int n = 0; n < 3; n++) begin
      int from;
      int sop_cycle;
      int head_slot;
      int bound;
      int deadline;
      int found;
      int last;
      note("multicast cell for output 7 behind the backlog");
      from = egress_log.size();
      links.send(3, links.frame(1, 8'h80));
      sop_cycle = -1;
      while (sop_cycle < 0) begin
        @(tick);
        if (rx_valid[3] && rx_sop[3] && rx_data[64*3 + 15]) begin
          sop_cycle = core_cycle;
        end
      end

      // posted at most 8 cycles after it is queued in t7+3, so the head from t7+15 at the latest
      head_slot = (sop_cycle + 7 + 15 - 4) / 8;
      bound = head_slot + 8;
      deadline = 13 + 8 * (bound + 8) + 20;
      found = -1;
      while (found < 0 && core_cycle < deadline) begin
        @(tick);
        found = next_egress(from, 7, 3, 1);
      end
      if (found < 0) begin
        fail($sformatf("multicast cell of input 3 for output 7 not granted by slot %0d, the head from slot %0d",
                       bound + 8, head_slot));
        last = bound;
      end
      else begin
        note($sformatf("multicast cell granted in slot %0d, the head from slot %0d at the latest", egress_slot(found),
                       head_slot));
        if (egress_slot(found) > bound) begin
          fail($sformatf("multicast cell of input 3 granted in slot %0d, more than 8 slots after slot %0d",
                         egress_slot(found), head_slot));
        end
        last = egress_slot(found) - 1;
      end

      // the case holds only while input 3 takes output 0 in every slot
      cycles(32);
      for (int s = head_slot + 1; s <= last; s++) begin
        if (find_egress(0, 3, 0, s) < 0) begin
          fail($sformatf("input 3 sent no cell to output 0 in slot %0d, so its backlog was not kept", s));
        end
      end
      if (found < 0) begin
        break;
      end
    end
    links.send_random[3] = 0;
    drain(3000);
    check_counters();
  endtask

  // both sides of each link leave reset between cycle 0 and cycle 15, before and after the block
  function automatic void stagger_partners();
    int sender_at[8];
    int receiver_at[8];
    sender_at = '{1, 15, 2, 9, 0, 15, 5, 12};
    receiver_at = '{15, 1, 9, 2, 15, 0, 12, 5};
    for (int p = 0; p < 8; p++) begin
      links.sender_release[p] = sender_at[p];
      links.receiver_release[p] = receiver_at[p];
    end
  endfunction

  task automatic run_partners();
    int sent_before[8];
    bit done;
    int waited;
    cycle_limit = 12000;
    links.mix(32, 0, 0);
    links.start(8'hff);
    cycles(600);

    note("core reset in mid-traffic, partners released from cycle 0 to 15");
    assert_core_reset(5);
    drive_phase();
    release_core();
    cycles(600);
    for (int p = 0; p < 8; p++) begin
      if (links.lost_credits[p] != 0) begin
        fail($sformatf("sender %0d lost %0d rx_credit pulses that arrived before its release in cycle %0d", p,
                       links.lost_credits[p], links.sender_release[p]));
      end
      if (links.lost_beats[p] != 0) begin
        fail($sformatf("receiver %0d lost %0d tx beats that arrived before its release in cycle %0d", p,
                       links.lost_beats[p], links.receiver_release[p]));
      end
    end
    drain(3000);
    check_counters();

    note("egress spends exactly the credits its receiver returned");
    cycles(40);
    for (int k = 0; k < 8; k++) begin
      links.recv_hold[k] = 1;
      sent_before[k] = links.tx_cells[k];
      if (links.recv_owed[k] != 0) begin
        fail($sformatf("receiver %0d still owes %0d credits after the drain", k, links.recv_owed[k]));
      end
    end
    for (int k = 0; k < 8; k++) begin
      for (int n = 0; n <= links.recv_capacity[k]; n++) begin
        links.send((k + n) % 8, links.frame(0, 8'(k)));
      end
    end
    done = 0;
    waited = 0;
    while (!done && waited < 2000) begin
      cycles(8);
      waited += 8;
      done = 1;
      for (int k = 0; k < 8; k++) begin
        if (links.tx_cells[k] - sent_before[k] < links.recv_capacity[k]) begin
          done = 0;
        end
      end
    end
    cycles(100);
    for (int k = 0; k < 8; k++) begin
      if (links.tx_cells[k] - sent_before[k] != links.recv_capacity[k]) begin
        fail($sformatf("egress %0d sent %0d cells on the %0d credits its receiver returned", k,
                       links.tx_cells[k] - sent_before[k], links.recv_capacity[k]));
      end
      links.recv_hold[k] = 0;
    end
    drain(3000);
    check_counters();
  endtask

  // first cycle at or after `from` in which engine 0 visits output k
  function automatic int engine0_visit(int from, int k);
    for (int v = from; v < from + 16; v++) begin
      if (v >= 4 && model.walk_output((v - 4) / 8, (v - 4) % 8) == k) begin
        return v;
      end
    end
    return -1;
  endfunction

  // A unicast cell sent in cycle c can be granted from c+16, so the cells are sent where engine 0 visits
  // output 6 in none of cycles c+15 to c+17, and engine 0 sees them first.
  task automatic set_output6_pointers(int first, int second);
    while (engine0_visit(core_cycle + 15, 6) < core_cycle + 18) begin
      @(tick);
    end
    links.send(first, links.frame(0, 8'd6));
    if (second >= 0) begin
      links.send(second, links.frame(0, 8'd6));
    end
    drain(400);
  endtask

  // Directed, with both planes of output 7 full and a unicast cell of input 2 for output 7 waiting. In a slot
  // s that walks 6, 7, 0, 1, the heads of inputs 2 and 4 for outputs 1 and 6 arrive after output 6 and both
  // win output 1. In slot s+1, which ends at 6, input 4 takes output 3 and input 2 output 5 with unicast
  // cells, so neither head reaches output 6. In slot s+2, which walks 0 to 7, input 3's unicast cell and
  // input 1's multicast cell for output 6 are waiting and lead at the pointers of both engines, yet engine 0
  // takes the head of input 4 and engine 1 that of input 2, which would be withheld for its unicast
  // candidacy at output 7 without the ECO rule.
  task automatic priority_directed();
    int slot;
    int walk_start;
    int waited;
    int engine0_copy;
    int engine1_copy;
    bit yielded;

    // engine 0 pointer at input 3, engine 1 pointer at input 1
    set_output6_pointers(1, -1);
    set_output6_pointers(0, 2);
    if (model.pointer[0][6] != 3 || model.pointer[1][6] != 1) begin
      fail($sformatf("output 6 pointers at inputs %0d and %0d, the directed case needs 3 and 1", model.pointer[0][6],
                     model.pointer[1][6]));
    end

    note("output 7 held full with a unicast cell of input 2 waiting");
    links.recv_hold[7] = 1;
    repeat (42) begin
      links.send(0, links.frame(0, 8'd7));
    end
    waited = 0;
    while ((model.occ[0][7] != BUFFER_CELLS || model.occ[1][7] != BUFFER_CELLS) && waited < 1000) begin
      @(tick);
      waited++;
    end
    links.send(2, links.frame(0, 8'd7));
    cycles(40);
    if (model.occ[0][7] != BUFFER_CELLS || model.occ[1][7] != BUFFER_CELLS || model.ucell[2][7].size() != 1) begin
      fail($sformatf("output 7 holds %0d and %0d cells with %0d requests of input 2 waiting, expected 16, 16 and 1",
                     model.occ[0][7], model.occ[1][7], model.ucell[2][7].size()));
    end

    walk_start = -1;
    for (slot = (core_cycle + 24) / 8; slot < (core_cycle + 24) / 8 + 8; slot++) begin
      if (model.walk_output(slot, 0) == 6) begin
        walk_start = 4 + 8 * slot;
        break;
      end
    end
    if (walk_start < 0) begin
      fail("no slot starts its walk at output 6");
      return;
    end
    note($sformatf("partial heads of inputs 4 and 2 at output 6 in slot %0d", slot + 2));

    // beat 0 leaves the sender in the cycle after the cell is queued, so both heads are seen from W(s)+2
    while (core_cycle < walk_start - 13) begin
      @(tick);
    end
    links.send(2, links.frame(1, 8'h42));
    links.send(2, links.frame(0, 8'd5));
    links.send(4, links.frame(1, 8'h42));
    links.send(4, links.frame(0, 8'd3));

    // rivals seen from W(s)+19, after slot s+1 has passed output 6
    while (core_cycle < walk_start + 4) begin
      @(tick);
    end
    links.send(3, links.frame(0, 8'd6));
    links.send(1, links.frame(1, 8'h40));
    while (core_cycle < walk_start + 20) begin
      @(tick);
    end
    if (model.pointer[0][6] != 3 || model.pointer[1][6] != 1) begin
      fail($sformatf("slot %0d: output 6 pointers moved to inputs %0d and %0d before the case", slot + 2,
                     model.pointer[0][6], model.pointer[1][6]));
    end
    cycles(60);
    links.recv_hold[7] = 0;
    drain(1000);

    if (find_egress(1, 2, 1, slot) < 0 || find_egress(1, 4, 1, slot) < 0) begin
      fail($sformatf("slot %0d: the heads of inputs 2 and 4 did not both win output 1", slot));
    end
    if (find_egress(3, 4, 0, slot + 1) < 0 || find_egress(5, 2, 0, slot + 1) < 0) begin
      fail($sformatf("slot %0d: inputs 4 and 2 sent no unicast cells to outputs 3 and 5 while their heads waited",
                     slot + 1));
    end
    engine0_copy = find_egress(6, 4, 1, slot + 2);
    engine1_copy = find_egress(6, 2, 1, slot + 2);
    if (engine0_copy < 0 || engine1_copy < 0) begin
      fail($sformatf("slot %0d: output 6 did not take the partial heads of inputs 4 and 2 ahead of inputs 3 and 1",
                     slot + 2));
    end
    else begin
      yielded = 0;
      foreach (model.dropped_log[n]) begin
        eider_model::dropped_t drop;
        drop = model.dropped_log[n];
        if (drop.input_port == 2 && drop.slot == slot + 2 && drop.dropped_output == 7 && drop.head_output == 6
            && drop.won && drop.head_plane == int'(egress_log[engine1_copy].data[11])) begin
          yielded = 1;
        end
      end
      if (!yielded) begin
        fail($sformatf("slot %0d: the head of input 2 left on plane %0d, not on engine 1's for its output 7 request",
                       slot + 2, egress_log[engine1_copy].data[11]));
      end
    end
    if (find_egress(6, 3, 0, slot + 3) < 0 || find_egress(6, 1, 1, slot + 3) < 0) begin
      fail($sformatf("slot %0d: inputs 3 and 1 were not waiting for output 6 behind the partial heads", slot + 3));
    end
  endtask

  // Inputs 2 and 4 send multicast cells for outputs 1 and 6, each followed by unicast cells, input 2's for
  // outputs 0 and 7 and input 4's for output 7. Inputs 3 and 5 compete at output 0. Output 6 drains at half
  // rate, so its buffers fill and heads stay partly served.
  task automatic run_priority();
    int yields;
    cycle_limit = 14000;
    log_egress = 1;
    if (!eco) begin
      fail("the priority case needs +revision=eco");
    end

    note("partial heads against a slow output");
    links.gap_max = 6;
    links.recv_every[6] = 16;
    for (int n = 0; n < 40; n++) begin
      links.send(2, links.frame(1, 8'h42));
      links.send(2, links.frame(0, 8'd0));
      links.send(2, links.frame(0, 8'd0));
      links.send(2, links.frame(0, 8'd7));
      links.send(4, links.frame(1, 8'h42));
      links.send(4, links.frame(0, 8'd7));
      links.send(5, links.frame(0, 8'd0));
      links.send(5, links.frame(0, 8'd0));
      links.send(3, links.frame(0, 8'd0));
      links.send(6, links.frame(0, 8'd6));
      links.send(7, links.frame(0, 8'd6));
    end
    drain(8000);
    links.recv_every[6] = 1;
    links.gap_max = 0;
    yields = model.dropped_log.size();
    note($sformatf("%0d unicast candidacies given up for partial heads", yields));
    if (yields == 0) begin
      fail("no input gave up a unicast candidacy at engine 0 for its partial head at engine 1");
    end

    priority_directed();

    // engine 0 grants no candidacy given up, and a head that won left on engine 1's plane
    foreach (model.dropped_log[n]) begin
      eider_model::dropped_t drop;
      drop = model.dropped_log[n];
      if (find_stamp(drop.dropped_output, drop.input_port, drop.dropped_plane, drop.slot) >= 0) begin
        fail($sformatf("slot %0d output %0d plane %0d: engine 0 granted input %0d the unicast candidacy it gave up",
                       drop.slot, drop.dropped_output, drop.dropped_plane, drop.input_port));
      end
      if (drop.won && find_stamp(drop.head_output, drop.input_port, drop.head_plane, drop.slot) < 0) begin
        fail($sformatf("slot %0d output %0d plane %0d: no copy of the partial head of input %0d", drop.slot,
                       drop.head_output, drop.head_plane, drop.input_port));
      end
    end
    check_counters();
  endtask

  // Every head names the outputs that engine 1 of slot s and engine 0 of slot s+1 visit in cycle W(s)+8. A
  // second multicast cell queued behind it shows up in slot s+1 if the head is released with slot s.
  task automatic run_shared();
    int attempts;
    cycle_limit = 8000;
    log_egress = 1;
    links.mix(0, 1, 3);

    note("heads taken by both slots in the shared cycle");
    attempts = 16;
    for (int n = 0; n < attempts; n++) begin
      int sender;
      int slot;
      logic [7:0] pair;
      sender = (3 * n + 1) % 8;

      // beat 0 in cycle 8s-2 puts the head in the allocator from W(s)+8, and s steps through every first output
      while ((core_cycle + 1) % 8 != 6 || (core_cycle + 3) / 8 % 8 != n % 8 || links.send_credit[sender] == 0) begin
        @(tick);
      end
      slot = (core_cycle + 3) / 8;
      pair = (8'h01 << model.walk_output(slot, 7)) | (8'h01 << model.walk_output(slot + 1, 0));
      links.send(sender, links.frame(1, pair));
      links.send(sender, links.frame(1, links.bitmap()));
      drain(400);
    end
    cycles(40);

    note($sformatf("%0d of %0d heads taken by both slots in the shared cycle", model.shared_log.size(), attempts));
    if (model.shared_log.size() != attempts) begin
      fail($sformatf("only %0d of %0d heads were taken by both slots in the shared cycle", model.shared_log.size(),
                     attempts));
    end
    foreach (model.shared_log[n]) begin
      eider_model::shared_take_t taken;
      int outputs[2];
      taken = model.shared_log[n];
      outputs = '{taken.early_output, taken.late_output};
      for (int c = 0; c < 2; c++) begin
        int copy;
        copy = find_egress(outputs[c], taken.input_port, 1, taken.slot + c);
        if (copy < 0) begin
          fail($sformatf("head of input %0d shared in slot %0d: no copy on output %0d from slot %0d", taken.input_port,
                         taken.slot, outputs[c], taken.slot + c));
        end
        else if (egress_log[copy].data[511:16] !== taken.data[511:16]) begin
          fail($sformatf("head of input %0d shared in slot %0d: the copy on output %0d carries another cell",
                         taken.input_port, taken.slot, outputs[c]));
        end
      end
    end
    check_counters();
  endtask

  // Receiver 6 returns no credit, so input 1 fills both planes of output 6. Input 0 sends a unicast cell for
  // output 0 in every slot, with one multicast cell for outputs 6 and 7 among them. Its head wins output 7 and
  // then waits for output 6, while output 0 keeps its rate.
  task automatic run_stopped_receiver();
    int waited;
    int win_slot;
    int carried;
    cycle_limit = 6000;
    log_egress = 1;
    links.recv_hold[6] = 1;
    repeat (40) begin
      links.send(1, links.frame(0, 8'd6));
    end
    repeat (75) begin
      links.send(0, links.frame(0, 8'd0));
    end
    links.send(0, links.frame(1, 8'hc0));
    repeat (80) begin
      links.send(0, links.frame(0, 8'd0));
    end

    waited = 0;
    win_slot = -1;
    while (win_slot < 0 && waited < 1200) begin
      @(tick);
      waited++;
      if (model.mfifo[0].size() > 0 && model.mfifo[0][0].residual == 8'h40) begin
        win_slot = model.mfifo[0][0].last_slot;
      end
    end
    if (win_slot < 0) begin
      fail("the multicast head of input 0 did not win output 7");
    end
    else begin
      note($sformatf("head of input 0 won output 7 in slot %0d and waits for output 6", win_slot));
      while (core_cycle < 4 + 8 * (win_slot + 51)) begin
        @(tick);
      end
      if (model.mfifo[0].size() == 0 || model.mfifo[0][0].residual != 8'h40 || model.occ[0][6] != BUFFER_CELLS
          || model.occ[1][6] != BUFFER_CELLS) begin
        fail($sformatf("slot %0d: the head of input 0 is no longer waiting for a full output 6", win_slot + 50));
      end
    end
    links.recv_hold[6] = 0;
    drain(4000);

    if (win_slot >= 0) begin
      carried = 0;
      for (int s = win_slot + 1; s <= win_slot + 50; s++) begin
        if (find_egress(0, 0, 0, s) >= 0) begin
          carried++;
        end
      end
      note($sformatf("output 0 carried %0d cells of input 0 in the 50 slots after the win", carried));
      if (carried < 50) begin
        fail($sformatf("output 0 carried %0d cells in the 50 slots after the head of input 0 won output 7, not 50",
                       carried));
      end
    end
    check_counters();
  endtask

  initial begin
    @(tick);
    if (test == "partners") begin
      stagger_partners();
    end
    first_reset();
    case (test)
      "workload": run_workload();
      "unicast": run_unicast();
      "multicast": run_multicast();
      "backpressure": run_backpressure();
      "errors": run_errors();
      "reset": run_reset();
      "starvation": run_starvation();
      "partners": run_partners();
      "priority": run_priority();
      "shared": run_shared();
      "stopped_receiver": run_stopped_receiver();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
