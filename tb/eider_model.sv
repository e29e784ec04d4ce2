class eider_model;

  typedef struct packed {
    logic [511:0] data;
    logic [31:0]  serial;
  } cell_t;

  typedef struct packed {
    cell_t       content;
    logic [7:0]  residual;
    logic [7:0]  bitmap;
    logic [31:0] last_slot;
  } head_t;

  localparam int FREE = 0;
  localparam int UNICAST = 1;
  localparam int LOCKED = 2;

  localparam int BUFFER_CELLS = 16;
  localparam int ORDER_DEPTH = 32;

  // coverage points
  localparam int COV_R8_UNICAST = 0;
  localparam int COV_R8_MCAST = 1;
  localparam int COV_R5_LONE = 2;
  localparam int COV_BOUNDARY_BOTH = 3;
  localparam int COV_LAST_NEXT = 4;
  localparam int COV_NEXT_HEAD = 5;
  localparam int COV_WITHHELD = 6;
  localparam int COV_MIXED = 7;
  localparam int COV_ECO_DIFF = 8;
  localparam int COV_R6 = 9;
  localparam int COV_R16 = 10;
  localparam int COV_FULL = 11;
  localparam int COV_SHARED_HEAD = 12;
  localparam int COV_UNICAST_YIELDED = 13;
  localparam int COV_FULL_REFUSED = 14;
  localparam int COV_POINTS = 15;

  bit eco;
  int cycle;
  int serial;
  int errors;
  bit log_starts;

  // receive
  int beat[8];
  logic [511:0] rx_cell[8];
  bit parity_bad[8];
  bit frame_bad[8];

  // ingress queues and posting
  cell_t voq[8][8][$];
  cell_t mcq[8][$];
  int posted[8][9];
  int post_pointer[8];
  logic [7:0] enable;
  int enable_cycle[$];
  logic [7:0] enable_value[$];

  // delay lines, indexed by cycle
  bit enq_valid[8][8];
  cell_t enq_cell[8][8];
  bit req_valid[8][8];
  bit req_mcast[8][8];
  int req_output[8][8];
  cell_t req_cell[8][8];
  bit eff_valid[8][8];
  bit eff_mcast[8][8];
  bit eff_last[8][8];
  int eff_output[8][8];
  bit push_valid[16][2][8];
  logic [511:0] push_data[16][2][8];
  bit readout[8][2][8];
  logic [7:0] credit_pin[8];

  // allocator
  cell_t ucell[8][8][$];
  head_t mfifo[8][$];
  int count_held[8][8];
  int count_prev[8][8];
  int occ[2][8];
  int occ_held[2][8];
  int occ_prev[2][8];
  int pointer[2][8];
  int state[2][8];
  logic [31:0] lock[2][8];
  int plane0[2][8];
  int engine0_winner[8];
  bit engine0_mcast[8];

  // slot records
  bit rec_valid[2][8];
  bit rec_mcast[2][8];
  bit rec_last[2][8];
  int rec_output[2][8];
  cell_t rec_cell[2][8];
  bit sel_valid[2][2][8];
  int sel_input[2][2][8];

  // crossbar and egress
  bit order[8][$];
  logic [511:0] buffer[2][8][$];
  int credit[8];
  int last_start[8];
  int active_start[8];
  logic [511:0] active_data[8];
  int previous_start[8];
  logic [511:0] previous_data[8];

  // expected pins of the stepped cycle
  logic [7:0] exp_valid;
  logic [7:0] exp_sop;
  logic [63:0] exp_data[8];

  // event totals since the last core reset
  int cells_in[8];
  int cells_out[8];
  int parity_drops[8];
  int bitmap_drops[8];
  int freed[8];
  int start_log[8][$];

  // credits that may be on rx_credit by now: a dropped cell's from t7+3, a granted entry's from G+10,
  // after the read of its last row in G+9
  int owed_line[16][8];
  int owed_now[8];

  int cov[COV_POINTS];

  // one head taken by both slots in the shared cycle
  typedef struct packed {
    int           input_port;
    int           slot;
    int           early_output;
    int           late_output;
    logic [511:0] data;
  } shared_take_t;

  // engine 0's unicast candidacy of an input dropped for its partial head at engine 1
  typedef struct packed {
    int input_port;
    int slot;
    int dropped_output;
    int dropped_plane;
    int head_output;
    int head_plane;
    bit won;
  } dropped_t;

  shared_take_t shared_log[$];
  dropped_t dropped_log[$];

  function string cov_name(int index);
    case (index)
      COV_R8_UNICAST: return "r8_unicast_boundary";
      COV_R8_MCAST: return "r8_mcast_boundary";
      COV_R5_LONE: return "r5_lone_mcast";
      COV_BOUNDARY_BOTH: return "slot_boundary_same_input";
      COV_LAST_NEXT: return "last_to_next_slot";
      COV_NEXT_HEAD: return "next_head_next_slot";
      COV_WITHHELD: return "withheld";
      COV_MIXED: return "mixed_candidacy";
      COV_ECO_DIFF: return "flag_changes_pick";
      COV_R6: return "r6_locked_head";
      COV_R16: return "r16_plane_held";
      COV_FULL: return "buffer_full";
      COV_SHARED_HEAD: return "shared_cycle_head";
      COV_UNICAST_YIELDED: return "unicast_yielded_to_partial_head";
      COV_FULL_REFUSED: return "full_buffer_refused";
      default: return "?";
    endcase
  endfunction

  function void fail(string text);
    errors++;
    if (errors <= 10) begin
      $display("model: cycle %0d: %s", cycle, text);
    end
  endfunction

  function void core_reset();
    cycle = 0;
    for (int p = 0; p < 8; p++) begin
      beat[p] = 0;
      parity_bad[p] = 0;
      frame_bad[p] = 0;
      mcq[p].delete();
      mfifo[p].delete();
      order[p].delete();
      start_log[p].delete();
      post_pointer[p] = 0;
      engine0_winner[p] = -1;
      engine0_mcast[p] = 0;
      credit[p] = 0;
      last_start[p] = -100;
      active_start[p] = -100;
      previous_start[p] = -100;
      cells_in[p] = 0;
      cells_out[p] = 0;
      parity_drops[p] = 0;
      bitmap_drops[p] = 0;
      freed[p] = 0;
      owed_now[p] = 0;
      for (int c = 0; c < 16; c++) begin
        owed_line[c][p] = 0;
      end
      for (int j = 0; j < 9; j++) begin
        posted[p][j] = 0;
      end
      for (int k = 0; k < 8; k++) begin
        voq[p][k].delete();
        ucell[p][k].delete();
        count_held[p][k] = 0;
        count_prev[p][k] = 0;
      end
    end
    for (int c = 0; c < 16; c++) begin
      for (int p = 0; p < 8; p++) begin
        if (c < 8) begin
          enq_valid[c][p] = 0;
          req_valid[c][p] = 0;
          eff_valid[c][p] = 0;
          credit_pin[c] = '0;
          readout[c][0][p] = 0;
          readout[c][1][p] = 0;
        end
        push_valid[c][0][p] = 0;
        push_valid[c][1][p] = 0;
      end
    end
    for (int e = 0; e < 2; e++) begin
      for (int k = 0; k < 8; k++) begin
        buffer[e][k].delete();
        occ[e][k] = 0;
        occ_held[e][k] = 0;
        occ_prev[e][k] = 0;
        pointer[e][k] = 0;
        state[e][k] = FREE;
        lock[e][k] = '0;
        plane0[e][k] = 0;
        rec_valid[e][k] = 0;
        rec_mcast[e][k] = 0;
        rec_last[e][k] = 0;
        rec_output[e][k] = 0;
        sel_valid[e][0][k] = 0;
        sel_valid[e][1][k] = 0;
      end
    end
    // pending enable changes have landed by the end of any reset
    while (enable_cycle.size() > 0) begin
      enable = enable_value.pop_front();
      void'(enable_cycle.pop_front());
    end
    exp_valid = '0;
    exp_sop = '0;
    shared_log.delete();
    dropped_log.delete();
  endfunction

  function new(bit eco_revision);
    eco = eco_revision;
    enable = 8'hff;
    serial = 0;
    errors = 0;
    log_starts = 0;
    for (int n = 0; n < COV_POINTS; n++) begin
      cov[n] = 0;
    end
    core_reset();
  endfunction

  // PORT_ENABLE value used for posting from cycle `from`
  function void set_enable(logic [7:0] value, int from);
    enable_cycle.push_back(from);
    enable_value.push_back(value);
  endfunction

  function bit idle();
    for (int p = 0; p < 8; p++) begin
      if (beat[p] != 0 || mcq[p].size() != 0 || mfifo[p].size() != 0 || order[p].size() != 0) begin
        return 0;
      end
      if (cycle - active_start[p] < 13) begin
        return 0;
      end
      for (int j = 0; j < 9; j++) begin
        if (posted[p][j] != 0) begin
          return 0;
        end
      end
      for (int k = 0; k < 8; k++) begin
        if (voq[p][k].size() != 0 || ucell[p][k].size() != 0) begin
          return 0;
        end
      end
    end
    for (int c = 0; c < 16; c++) begin
      for (int p = 0; p < 8; p++) begin
        if (c < 8 && (enq_valid[c][p] || req_valid[c][p] || eff_valid[c][p])) begin
          return 0;
        end
        if (push_valid[c][0][p] || push_valid[c][1][p]) begin
          return 0;
        end
      end
    end
    return 1;
  endfunction

  function int queued(int p);
    int total;
    total = mcq[p].size();
    for (int k = 0; k < 8; k++) begin
      total += voq[p][k].size();
    end
    return total;
  endfunction

  // ingress: enqueue, grant effects, posting
  function void post();
    int t;
    int slot;
    t = cycle;
    slot = t % 8;
    while (enable_cycle.size() > 0 && enable_cycle[0] <= t) begin
      enable = enable_value.pop_front();
      void'(enable_cycle.pop_front());
    end
    for (int p = 0; p < 8; p++) begin
      if (enq_valid[slot][p]) begin
        cell_t arrival;
        arrival = enq_cell[slot][p];
        if (arrival.data[15]) begin
          mcq[p].push_back(arrival);
        end
        else begin
          voq[p][arrival.data[2:0]].push_back(arrival);
        end
        enq_valid[slot][p] = 0;
      end
      if (eff_valid[slot][p]) begin
        if (!eff_mcast[slot][p]) begin
          posted[p][eff_output[slot][p]]--;
        end
        else if (eff_last[slot][p]) begin
          posted[p][8]--;
        end
        eff_valid[slot][p] = 0;
      end
      if (enable[p]) begin
        for (int n = 0; n < 9; n++) begin
          int j;
          int waiting;
          j = (post_pointer[p] + n) % 9;
          waiting = (j == 8) ? mcq[p].size() : voq[p][j].size();
          if (waiting > 0 && posted[p][j] < 4) begin
            int arrive;
            arrive = (t + 3) % 8;
            posted[p][j]++;
            post_pointer[p] = (j + 1) % 9;
            req_valid[arrive][p] = 1;
            req_mcast[arrive][p] = (j == 8);
            req_output[arrive][p] = (j == 8) ? 0 : j;
            // read the head and delete it in two steps, because verilator folds a pop_front in
            // each arm into one wide conditional that pops both queues
            if (j == 8) begin
              req_cell[arrive][p] = mcq[p][0];
              mcq[p].delete(0);
            end
            else begin
              req_cell[arrive][p] = voq[p][j][0];
              voq[p][j].delete(0);
            end
            break;
          end
        end
      end
    end
  endfunction

  // ingress: receive beats
  function void receive(logic [511:0] rx_data, logic [31:0] rx_par, logic [7:0] rx_valid, logic [7:0] rx_sop);
    for (int p = 0; p < 8; p++) begin
      if (rx_valid[p]) begin
        logic [63:0] word;
        word = rx_data[64*p +: 64];
        if (beat[p] == 0) begin
          parity_bad[p] = 0;
          frame_bad[p] = !rx_sop[p];
        end
        else if (rx_sop[p]) begin
          frame_bad[p] = 1;
        end
        for (int l = 0; l < 4; l++) begin
          if ((^word[16*l +: 16]) != rx_par[4*p + l]) begin
            parity_bad[p] = 1;
          end
        end
        rx_cell[p][64*beat[p] +: 64] = word;
        if (beat[p] == 7) begin
          beat[p] = 0;
          if (parity_bad[p] || frame_bad[p]) begin
            parity_drops[p]++;
            freed[p]++;
            owed_line[(cycle + 3) % 16][p]++;
          end
          else if (rx_cell[p][15] && rx_cell[p][7:0] == 8'h00) begin
            bitmap_drops[p]++;
            freed[p]++;
            owed_line[(cycle + 3) % 16][p]++;
          end
          else begin
            int due;
            due = (cycle + 3) % 8;
            cells_in[p]++;
            enq_valid[due][p] = 1;
            enq_cell[due][p].data = rx_cell[p];
            enq_cell[due][p].serial = serial;
            serial++;
          end
        end
        else begin
          beat[p]++;
        end
      end
    end
  endfunction

  function bit flagged(int i);
    if (mfifo[i].size() == 0) begin
      return 0;
    end
    return mfifo[i][0].residual != 8'h00 && mfifo[i][0].residual != mfifo[i][0].bitmap;
  endfunction

  function void candidates(int k, int copy, output logic [7:0] cand, output logic [7:0] mcast);
    cand = '0;
    mcast = '0;
    for (int i = 0; i < 8; i++) begin
      bit residual;
      residual = mfifo[i].size() > 0 && mfifo[i][0].residual[k];
      if (state[copy][i] == FREE) begin
        if (residual) begin
          cand[i] = 1;
          mcast[i] = 1;
          if (count_prev[i][k] > 0) begin
            cov[COV_MIXED]++;
          end
        end
        else if (count_prev[i][k] > 0) begin
          cand[i] = 1;
        end
      end
      else if (state[copy][i] == LOCKED) begin
        if (residual && mfifo[i][0].content.serial == lock[copy][i]) begin
          cand[i] = 1;
          mcast[i] = 1;
        end
      end
    end
  endfunction

  // output at walk position j of slot s
  function int walk_output(int s, int j);
    return (s + j) % 8;
  endfunction

  function int first_from(logic [7:0] cand, int start);
    for (int n = 0; n < 8; n++) begin
      int i;
      i = (start + n) % 8;
      if (cand[i]) begin
        return i;
      end
    end
    return -1;
  endfunction

  function logic [7:0] priority_set(logic [7:0] cand, logic [7:0] mcast);
    logic [7:0] flags;
    for (int i = 0; i < 8; i++) begin
      flags[i] = flagged(i);
    end
    return cand & mcast & flags;
  endfunction

  function int pick(int engine, int k, logic [7:0] cand, logic [7:0] mcast, output int base_pick);
    logic [7:0] first;
    int winner;
    base_pick = first_from(cand, pointer[engine][k]);
    winner = base_pick;
    first = priority_set(cand, mcast);
    if (first != 8'h00) begin
      int flagged_pick;
      flagged_pick = first_from(first, pointer[engine][k]);
      if (flagged_pick != base_pick) begin
        cov[COV_ECO_DIFF]++;
      end
      if (eco) begin
        winner = flagged_pick;
      end
    end
    return winner;
  endfunction

  function void dropped(int slot, int k0, int plane_0, int k1, int plane_1, logic [7:0] yielded, int winner);
    for (int i = 0; i < 8; i++) begin
      if (yielded[i]) begin
        dropped_t event_record;
        event_record.input_port = i;
        event_record.slot = slot;
        event_record.dropped_output = k0;
        event_record.dropped_plane = plane_0;
        event_record.head_output = k1;
        event_record.head_plane = plane_1;
        event_record.won = winner == i;
        dropped_log.push_back(event_record);
        cov[COV_UNICAST_YIELDED]++;
      end
    end
  endfunction

  function void take(int engine, int k, int slot, int i, bit mcast, int plane);
    int copy;
    copy = slot % 2;
    if (rec_valid[copy][i]) begin
      if (!mcast || !rec_mcast[copy][i] || rec_cell[copy][i].serial != mfifo[i][0].content.serial) begin
        fail($sformatf("internal: input %0d granted two cells in slot %0d", i, slot));
      end
    end
    if (mcast) begin
      state[copy][i] = LOCKED;
      lock[copy][i] = mfifo[i][0].content.serial;
      mfifo[i][0].residual[k] = 1'b0;
      mfifo[i][0].last_slot = slot;
      rec_mcast[copy][i] = 1;
      rec_output[copy][i] = 0;
      rec_cell[copy][i] = mfifo[i][0].content;
    end
    else begin
      state[copy][i] = UNICAST;
      rec_mcast[copy][i] = 0;
      rec_output[copy][i] = k;
      rec_cell[copy][i] = ucell[i][k][0];
      ucell[i][k].delete(0);
    end
    rec_valid[copy][i] = 1;
    sel_valid[copy][plane][k] = 1;
    sel_input[copy][plane][k] = i;
    occ[plane][k]++;
    pointer[engine][k] = (i + 1) % 8;
    if (occ[plane][k] > BUFFER_CELLS) begin
      fail($sformatf("internal: plane %0d output %0d overfilled", plane, k));
    end
  endfunction

  // allocator: both engines, then the end-of-cycle updates
  function void allocate();
    int t;
    int next_output;
    int j0;
    int k0;
    int k1;
    int s0;
    int s1;
    int plane_0;
    int plane_1;
    int win0;
    int win1;
    int base0;
    int base1;
    logic [7:0] cand0;
    logic [7:0] cand1;
    logic [7:0] mcast0;
    logic [7:0] mcast1;
    logic [7:0] yielded;
    t = cycle;
    s0 = 0;
    s1 = 0;
    plane_0 = 0;
    plane_1 = 0;
    j0 = -1;
    k0 = -1;
    k1 = -1;
    win0 = -1;
    win1 = -1;
    cand0 = '0;
    mcast0 = '0;
    cand1 = '0;
    mcast1 = '0;
    yielded = '0;
    if (t >= 4) begin
      s0 = (t - 4) / 8;
      j0 = (t - 4) % 8;
      k0 = (s0 + j0) % 8;
    end
    if (t >= 5) begin
      s1 = (t - 5) / 8;
      k1 = (s1 + (t - 5) % 8) % 8;
    end

    // new slot: its copy starts free
    if (j0 == 0) begin
      for (int i = 0; i < 8; i++) begin
        state[s0 % 2][i] = FREE;
        rec_valid[s0 % 2][i] = 0;
        rec_last[s0 % 2][i] = 0;
        sel_valid[s0 % 2][0][i] = 0;
        sel_valid[s0 % 2][1][i] = 0;
      end
    end

    // candidates of both engines
    if (k0 >= 0) begin
      candidates(k0, s0 % 2, cand0, mcast0);
      plane_0 = (occ_prev[0][k0] <= occ_prev[1][k0]) ? 0 : 1;
      plane0[s0 % 2][k0] = plane_0;
    end
    if (k1 >= 0) begin
      candidates(k1, s1 % 2, cand1, mcast1);
      plane_1 = 1 - plane0[s1 % 2][k1];
      if (engine0_winner[k1] >= 0) begin
        if (engine0_mcast[k1] && cand1 == 8'h00) begin
          cov[COV_R5_LONE]++;
        end
        cand1[engine0_winner[k1]] = 1'b0;
      end
    end

    // ECO: where engine 1 can take a partial head, its input gives up its unicast candidacy at engine 0,
    // so that engine 1 does not withhold the head
    if (eco && j0 >= 1 && occ_prev[plane_1][k1] < BUFFER_CELLS) begin
      for (int i = 0; i < 8; i++) begin
        if (cand1[i] && mcast1[i] && flagged(i) && cand0[i] && !mcast0[i]) begin
          cand0[i] = 1'b0;
          yielded[i] = 1'b1;
        end
      end
    end

    // engine 0
    if (k0 >= 0) begin
      win0 = pick(0, k0, cand0, mcast0, base0);
      if (occ_prev[plane_0][k0] >= BUFFER_CELLS) begin
        if (win0 >= 0) begin
          cov[COV_FULL_REFUSED]++;
        end
        win0 = -1;
        cov[COV_FULL]++;
      end
    end

    // engine 1
    if (k1 >= 0) begin
      if (j0 >= 1) begin
        logic [7:0] first;
        for (int i = 0; i < 8; i++) begin
          if (cand1[i] && cand0[i] && (!mcast0[i] || !mcast1[i])) begin
            cand1[i] = 1'b0;
            cov[COV_WITHHELD]++;
          end
        end
        first = priority_set(cand1, mcast1);
        for (int i = 0; i < 8; i++) begin
          if (first[i] && cand0[i] && state[s1 % 2][i] == LOCKED && (cand1 & ~mcast1) != 8'h00) begin
            cov[COV_R6]++;
            break;
          end
        end
      end
      if (((occ_prev[0][k1] <= occ_prev[1][k1]) ? 0 : 1) != plane_1) begin
        cov[COV_R16]++;
      end
      win1 = pick(1, k1, cand1, mcast1, base1);
      if (occ_prev[plane_1][k1] >= BUFFER_CELLS) begin
        if (win1 >= 0) begin
          cov[COV_FULL_REFUSED]++;
        end
        win1 = -1;
        cov[COV_FULL]++;
      end
    end

    // Kept out of the engine blocks. Verilator 5.046 drops later reads of a variable that a block assigns
    // and then passes to a call, as if the block had never assigned it.
    if (yielded != 8'h00) begin
      dropped(s1, k0, plane_0, k1, plane_1, yielded, win1);
    end

    // updates, engine 1 first so that a shared take in the boundary cycle goes to the later slot
    if (win1 >= 0) begin
      take(1, k1, s1, win1, mcast1[win1], plane_1);
    end
    if (win0 >= 0) begin
      take(0, k0, s0, win0, mcast0[win0], plane_0);
    end
    if (j0 == 0 && win0 >= 0 && win0 == win1) begin
      cov[COV_BOUNDARY_BOTH]++;
      if (mcast0[win0] && mcast1[win1] && mfifo[win0][0].residual == 8'h00) begin
        shared_take_t taken;
        taken.input_port = win0;
        taken.slot = s1;
        taken.early_output = k1;
        taken.late_output = k0;
        taken.data = mfifo[win0][0].content.data;
        shared_log.push_back(taken);
        cov[COV_SHARED_HEAD]++;
      end
    end
    if (k0 >= 0) begin
      engine0_winner[k0] = win0;
      engine0_mcast[k0] = win0 >= 0 && mcast0[win0];
    end

    // read-out reports
    for (int e = 0; e < 2; e++) begin
      for (int k = 0; k < 8; k++) begin
        if (readout[t % 8][e][k]) begin
          occ[e][k]--;
          readout[t % 8][e][k] = 0;
          if (occ[e][k] < 0) begin
            fail("internal: occupancy below zero");
          end
        end
      end
    end

    // heads emptied during the slot leave once engine 1 has seen output 7
    if (t >= 12 && (t - 4) % 8 == 0) begin
      int s;
      s = (t - 12) / 8;
      for (int i = 0; i < 8; i++) begin
        if (mfifo[i].size() > 0 && mfifo[i][0].residual == 8'h00) begin
          int taker;
          taker = mfifo[i][0].last_slot;
          rec_last[taker % 2][i] = 1;
          if (taker == s + 1 && rec_valid[s % 2][i] && rec_mcast[s % 2][i]
              && rec_cell[s % 2][i].serial == mfifo[i][0].content.serial) begin
            cov[COV_LAST_NEXT]++;
          end
          void'(mfifo[i].pop_front());
          if (mfifo[i].size() > 0) begin
            cov[COV_NEXT_HEAD]++;
          end
        end
      end
    end

    // request arrivals, against the output engine 0 visits next
    next_output = (t >= 3) ? ((t - 3) / 8 + (t - 3) % 8) % 8 : -1;
    for (int i = 0; i < 8; i++) begin
      if (req_valid[t % 8][i]) begin
        int k;
        k = req_output[t % 8][i];
        if (req_mcast[t % 8][i]) begin
          head_t head;
          head.content = req_cell[t % 8][i];
          head.residual = head.content.data[7:0];
          head.bitmap = head.content.data[7:0];
          head.last_slot = '1;
          if (mfifo[i].size() == 0) begin
            for (int j = 0; j < 8; j++) begin
              if (head.bitmap[j] && next_output == j) begin
                cov[COV_R8_MCAST]++;
              end
            end
          end
          mfifo[i].push_back(head);
          if (mfifo[i].size() > 4) begin
            fail("internal: multicast fifo overflow");
          end
        end
        else begin
          if (next_output == k) begin
            cov[COV_R8_UNICAST]++;
          end
          ucell[i][k].push_back(req_cell[t % 8][i]);
          if (ucell[i][k].size() > 4) begin
            fail("internal: request count above 4");
          end
        end
        req_valid[t % 8][i] = 0;
      end
    end
  endfunction

  // grant register of slot s in cycle W(s)+9
  function void issue();
    int t;
    int s;
    int copy;
    t = cycle;
    if (t < 13 || (t - 13) % 8 != 0) begin
      return;
    end
    s = (t - 13) / 8;
    copy = s % 2;
    for (int i = 0; i < 8; i++) begin
      if (rec_valid[copy][i]) begin
        int due;
        due = (t + 3) % 8;
        eff_valid[due][i] = 1;
        eff_mcast[due][i] = rec_mcast[copy][i];
        eff_last[due][i] = rec_last[copy][i];
        eff_output[due][i] = rec_output[copy][i];
        if (!rec_mcast[copy][i] || rec_last[copy][i]) begin
          freed[i]++;
          owed_line[(t + 10) % 16][i]++;
        end
      end
    end
    for (int e = 0; e < 2; e++) begin
      for (int k = 0; k < 8; k++) begin
        if (sel_valid[copy][e][k]) begin
          int i;
          logic [511:0] data;
          i = sel_input[copy][e][k];
          data = rec_cell[copy][i].data;
          data[15:0] = {rec_mcast[copy][i], i[2:0], e[0], s[10:0]};
          push_valid[(t + 8) % 16][e][k] = 1;
          push_data[(t + 8) % 16][e][k] = data;
        end
      end
    end
  endfunction

  // crossbar buffers and egress
  function void egress();
    int t;
    t = cycle;
    for (int e = 0; e < 2; e++) begin
      for (int k = 0; k < 8; k++) begin
        if (push_valid[t % 16][e][k]) begin
          order[k].push_back(e[0]);
          buffer[e][k].push_back(push_data[t % 16][e][k]);
          push_valid[t % 16][e][k] = 0;
          if (buffer[e][k].size() > BUFFER_CELLS || order[k].size() > ORDER_DEPTH) begin
            fail($sformatf("internal: buffer overflow plane %0d output %0d", e, k));
          end
        end
      end
    end
    for (int k = 0; k < 8; k++) begin
      if (t >= 4) begin
        credit[k] += credit_pin[(t - 4) % 8][k];
      end
      if (order[k].size() > 0 && credit[k] > 0 && t - last_start[k] >= 8) begin
        bit plane;
        plane = order[k].pop_front();
        previous_start[k] = active_start[k];
        previous_data[k] = active_data[k];
        active_data[k] = buffer[plane][k].pop_front();
        active_start[k] = t;
        last_start[k] = t;
        credit[k]--;
        readout[(t + 3) % 8][plane][k] = 1;
        cells_out[k]++;
        if (log_starts) begin
          start_log[k].push_back(t);
        end
      end
    end
  endfunction

  function void expect_pins();
    exp_valid = '0;
    exp_sop = '0;
    for (int k = 0; k < 8; k++) begin
      int b;
      int earlier;
      b = cycle - active_start[k] - 4;
      earlier = cycle - previous_start[k] - 4;
      exp_data[k] = '0;
      if (b >= 0 && b < 8) begin
        exp_valid[k] = 1;
        exp_sop[k] = (b == 0);
        exp_data[k] = active_data[k][64*b +: 64];
      end
      else if (earlier >= 0 && earlier < 8) begin
        exp_valid[k] = 1;
        exp_data[k] = previous_data[k][64*earlier +: 64];
      end
    end
  endfunction

  // one core cycle, with the pins as sampled at its ending edge
  function void step(logic [511:0] rx_data, logic [31:0] rx_par, logic [7:0] rx_valid,
                               logic [7:0] rx_sop, logic [7:0] tx_credit);
    count_prev = count_held;
    occ_prev = occ_held;
    for (int i = 0; i < 8; i++) begin
      for (int k = 0; k < 8; k++) begin
        count_held[i][k] = ucell[i][k].size();
      end
    end
    occ_held = occ;
    for (int p = 0; p < 8; p++) begin
      owed_now[p] += owed_line[cycle % 16][p];
      owed_line[cycle % 16][p] = 0;
    end
    if (cycle >= 2) begin
      post();
      receive(rx_data, rx_par, rx_valid, rx_sop);
      allocate();
      issue();
      egress();
      credit_pin[cycle % 8] = tx_credit;
    end
    expect_pins();
    cycle++;
  endfunction

endclass
