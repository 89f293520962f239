// Melaleuca-HRU testbench

`timescale 1ns/1ps

module hru_tb;

  localparam int ENTRIES = 92;
  localparam int RING = 8192;
  localparam int LAG = 16;
  localparam int COUNTERS = 6;
  localparam int VECTOR_LIMIT = 1024;
  localparam int ERROR_LIMIT = 40;

  localparam int LENGTHS [12] = '{4, 6, 10, 16, 25, 40, 64, 101, 160, 254, 403, 640};

  // Counter order in the scoreboard, addresses 0x03 to 0x08
  localparam int C_ALLOC = 0;
  localparam int C_RESOLVE = 1;
  localparam int C_MISPREDICT = 2;
  localparam int C_RESTORE = 3;
  localparam int C_SQUASH = 4;
  localparam int C_STALL = 5;

  typedef struct packed {
    logic [407:0] folds;
    logic [31:0]  path;
    logic [10:0]  head;
  } restore_t;

  typedef struct packed {
    logic        taken;
    logic [9:0]  target_hash;
    logic [5:0]  ras_pointer;
    logic [47:0] ras_top;
    logic [3:0]  loop_valid;
    logic [27:0] loop_index;
    logic [55:0] loop_count;
    logic [3:0]  provider;
    logic [3:0]  alternate;
    logic [9:0]  provider_index;
  } repair_t;

  typedef enum logic [1:0] {FREE, ALLOCATING, VALID} entry_state_t;

  // Clocks
  real period_ns = 1.111;
  real clk_high_ns;
  real clk_low_ns;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // Run reg_clk at 4.0 ns with a phase unrelated to clk
  initial begin
    #1.7;
    forever begin
      reg_clk = 1'b1;
      #2.0;
      reg_clk = 1'b0;
      #2.0;
    end
  end

  // Design under test
  logic                rst_n = 1'b0;
  logic                reg_rst_n = 1'b0;
  logic [3:0]          resolve_valid = '0;
  logic [27:0]         resolve_block = '0;
  logic [7:0]          resolve_slot = '0;
  logic [3:0]          resolve_mispredict = '0;
  logic [3:0]          resolve_taken = '0;
  logic [39:0]         resolve_target_hash = '0;
  logic [3:0]          resolve_ready;
  logic                squash_valid;
  logic [6:0]          squash_block;
  logic [1:0]          squash_slot;
  logic [ENTRIES-1:0]  squash_mask;
  logic                reg_req = 1'b0;
  logic                reg_write = 1'b0;
  logic [5:0]          reg_addr = '0;
  logic [31:0]         reg_wdata = '0;
  logic                reg_ack;
  logic [31:0]         reg_rdata;
  logic                scan_en = 1'b0;
  logic [16:0]         scan_in = '0;
  logic [16:0]         scan_out;
  logic                alloc_valid = 1'b0;
  logic [3:0]          alloc_slots = '0;
  logic [511:0]        alloc_snapshot = '0;
  logic [255:0]        alloc_repair = '0;
  logic                alloc_ready;
  logic [6:0]          alloc_block;
  logic                restore_valid;
  logic [6:0]          restore_block;
  logic [1:0]          restore_slot;
  logic [407:0]        restore_folds;
  logic [31:0]         restore_path;
  logic [10:0]         restore_head;
  logic                repair_valid;
  logic                repair_taken;
  logic [9:0]          repair_target_hash;
  logic [5:0]          repair_ras_pointer;
  logic [47:0]         repair_ras_top;
  logic [3:0]          repair_loop_valid;
  logic [27:0]         repair_loop_index;
  logic [55:0]         repair_loop_count;
  logic [3:0]          repair_provider;
  logic [3:0]          repair_alternate;
  logic [9:0]          repair_provider_index;
  logic                fill_in_valid = 1'b0;
  logic [575:0]        fill_in_data = '0;
  logic                fill_out_valid;
  logic [575:0]        fill_out_data;

  hru dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .reg_clk               (reg_clk),
    .reg_rst_n             (reg_rst_n),
    .resolve_valid         (resolve_valid),
    .resolve_block         (resolve_block),
    .resolve_slot          (resolve_slot),
    .resolve_mispredict    (resolve_mispredict),
    .resolve_taken         (resolve_taken),
    .resolve_target_hash   (resolve_target_hash),
    .resolve_ready         (resolve_ready),
    .squash_valid          (squash_valid),
    .squash_block          (squash_block),
    .squash_slot           (squash_slot),
    .squash_mask           (squash_mask),
    .reg_req               (reg_req),
    .reg_write             (reg_write),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_ack               (reg_ack),
    .reg_rdata             (reg_rdata),
    .scan_en               (scan_en),
    .scan_in               (scan_in),
    .scan_out              (scan_out),
    .alloc_valid           (alloc_valid),
    .alloc_slots           (alloc_slots),
    .alloc_snapshot        (alloc_snapshot),
    .alloc_repair          (alloc_repair),
    .alloc_ready           (alloc_ready),
    .alloc_block           (alloc_block),
    .restore_valid         (restore_valid),
    .restore_block         (restore_block),
    .restore_slot          (restore_slot),
    .restore_folds         (restore_folds),
    .restore_path          (restore_path),
    .restore_head          (restore_head),
    .repair_valid          (repair_valid),
    .repair_taken          (repair_taken),
    .repair_target_hash    (repair_target_hash),
    .repair_ras_pointer    (repair_ras_pointer),
    .repair_ras_top        (repair_ras_top),
    .repair_loop_valid     (repair_loop_valid),
    .repair_loop_index     (repair_loop_index),
    .repair_loop_count     (repair_loop_count),
    .repair_provider       (repair_provider),
    .repair_alternate      (repair_alternate),
    .repair_provider_index (repair_provider_index),
    .fill_in_valid         (fill_in_valid),
    .fill_in_data          (fill_in_data),
    .fill_out_valid        (fill_out_valid),
    .fill_out_data         (fill_out_data)
  );

  // Run state
  string test_name = "workload";
  bit trace = 1'b0;
  // Bad input for the protocol monitor: resend one held resolution after a clk reset
  bit stale_resolution = 1'b0;
  int unsigned seed = 1;
  int errors = 0;
  longint cyc = 0;
  event stepped;
  event reg_stepped;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR cycle %0d (%0.3f ns): %s", cyc, $realtime, message);
  endfunction

  function automatic void check(string name, logic [63:0] actual, logic [63:0] expected);
    if (actual !== expected)
      fail($sformatf("%s is %0h, expected %0h", name, actual, expected));
  endfunction

  function automatic void check_wide(string name, logic [575:0] actual, logic [575:0] expected);
    if (actual !== expected)
      fail($sformatf("%s is %0h, expected %0h", name, actual, expected));
  endfunction

  function automatic void phase(string text);
    $display("[cycle %0d] %s", cyc, text);
  endfunction

  // Reference rebuild and repair packet

  function automatic logic [11:0] fold_shift(logic [11:0] fold, int width, int length, logic shifted, logic outgoing);
    logic [12:0] wide;
    logic [11:0] result;
    wide = {fold, shifted};
    wide[length % width] = wide[length % width] ^ outgoing;
    result = wide[11:0] & ((12'd1 << width) - 12'd1);
    result[0] = result[0] ^ wide[width];
    return result;
  endfunction

  function automatic restore_t rebuild(logic [511:0] snapshot, logic [3:0] branches, logic [1:0] slot,
                                       logic taken, logic [9:0] target_hash);
    restore_t result;
    logic [3:0] shifted;
    logic [3:0] path_bits;
    logic [11:0] fold;
    int shifts;
    int base;
    int width;
    int offset;

    // Collect the shifted bits, older branches first
    shifts = 0;
    shifted = '0;
    path_bits = '0;
    for (int older = 0; older < 4; older++) begin
      if (older < int'(slot) && branches[older]) begin
        shifted[shifts] = snapshot[499 + older];
        path_bits[shifts] = snapshot[503 + older];
        shifts++;
      end
    end
    shifted[shifts] = taken;
    path_bits[shifts] = ^target_hash;
    shifts++;

    // Shift every fold of every table
    result = '0;
    for (int table_index = 0; table_index < 12; table_index++) begin
      offset = 0;
      for (int kind = 0; kind < 3; kind++) begin
        width = (kind == 1) ? 12 : 11;
        base = (kind == 0) ? 0 : (kind == 1) ? 132 : 276;
        fold = snapshot[base + width * table_index +: 12] & ((12'd1 << width) - 12'd1);
        for (int shift = 0; shift < shifts; shift++)
          fold = fold_shift(fold, width, LENGTHS[table_index], shifted[shift], snapshot[408 + 4 * table_index + shift]);
        for (int b = 0; b < width; b++)
          result.folds[34 * table_index + offset + b] = fold[b];
        offset += width;
      end
    end

    // Move the path history and the head pointer
    result.path = snapshot[487:456];
    for (int shift = 0; shift < shifts; shift++)
      result.path = {result.path[30:0], path_bits[shift]};
    result.head = snapshot[498:488] - 11'(shifts);
    return result;
  endfunction

  function automatic repair_t repair_packet(logic [255:0] repair, logic [3:0] branches, logic [1:0] slot,
                                            logic taken, logic [9:0] target_hash);
    repair_t result;
    logic [21:0] loop;
    logic [13:0] count;
    logic [17:0] predictor;
    result = '0;
    result.taken = taken;
    result.target_hash = target_hash;
    result.ras_pointer = repair[5:0];
    result.ras_top = repair[53:6];
    for (int k = 0; k < 4; k++) begin
      loop = repair[54 + 22 * k +: 22];
      count = loop[21:8];
      if (k <= int'(slot) && branches[k])
        result.loop_valid[k] = loop[0];
      if (k < int'(slot) || (k == int'(slot) && taken))
        count = count + 14'd1;
      else if (k == int'(slot))
        count = '0;
      result.loop_index[7 * k +: 7] = loop[7:1];
      result.loop_count[14 * k +: 14] = count;
    end
    predictor = repair[142 + 18 * slot +: 18];
    result.provider = predictor[3:0];
    result.alternate = predictor[7:4];
    result.provider_index = predictor[17:8];
    return result;
  endfunction

  // Random stimulus data

  function automatic logic [511:0] random_snapshot();
    logic [511:0] value;
    for (int word = 0; word < 16; word++)
      value[32 * word +: 32] = $urandom;
    value[511:507] = '0;
    return value;
  endfunction

  function automatic logic [255:0] random_repair();
    logic [255:0] value;
    for (int word = 0; word < 8; word++)
      value[32 * word +: 32] = $urandom;
    value[255:214] = '0;
    return value;
  endfunction

  function automatic logic [575:0] random_fill();
    logic [575:0] value;
    for (int word = 0; word < 18; word++)
      value[32 * word +: 32] = $urandom;
    return value;
  endfunction

  // Scoreboard: entries as the unit holds them
  entry_state_t ent_state [ENTRIES];
  longint       ent_sequence [ENTRIES];
  longint       ent_freed_at [ENTRIES];
  logic [3:0]   ent_branches [ENTRIES];
  logic [3:0]   ent_live [ENTRIES];
  logic [3:0]   ent_resolved [ENTRIES];
  logic [511:0] ent_snapshot [ENTRIES];
  logic [255:0] ent_repair [ENTRIES];
  longint       sequence_count = 0;

  // Scoreboard: transfers and selects of the last eight cycles
  logic [3:0]         pipe_res_valid [8];
  logic [6:0]         pipe_res_block [8][4];
  logic [1:0]         pipe_res_slot [8][4];
  logic [3:0]         pipe_res_mispredict [8];
  logic [3:0]         pipe_res_taken [8];
  logic [9:0]         pipe_res_hash [8][4];
  logic               pipe_alloc [8];
  logic [6:0]         pipe_alloc_block [8];
  logic               pipe_mispredict [8];
  logic               pipe_selects [8];
  logic               sel_valid [8];
  logic [6:0]         sel_block [8];
  logic [1:0]         sel_slot [8];
  logic [ENTRIES-1:0] sel_mask [8];
  restore_t           sel_restore [8];
  repair_t            sel_repair [8];

  // Scoreboard: what the back end knows
  logic         be_alive [ENTRIES];
  logic [3:0]   be_pending [ENTRIES];
  longint       be_sequence [ENTRIES];
  longint       be_alloc_cycle [ENTRIES];
  longint       be_sequence_count = 0;

  // Expected outputs of the running cycle
  logic               exp_alloc_ready;
  logic [6:0]         exp_alloc_block;
  logic [3:0]         exp_resolve_ready;
  logic               exp_squash_valid;
  logic [6:0]         exp_squash_block;
  logic [1:0]         exp_squash_slot;
  logic [ENTRIES-1:0] exp_squash_mask;
  logic               exp_restore_valid;
  logic [6:0]         exp_restore_block;
  logic [1:0]         exp_restore_slot;
  restore_t           exp_restore;
  repair_t            exp_repair;
  logic               exp_busy;
  logic               exp_busy_either;
  int                 exp_valid_count;

  // Observed at the last edge, for the tests
  logic         seen_alloc_transfer;
  logic [6:0]   seen_alloc_block;
  logic         seen_restore_valid;
  restore_t     seen_restore;
  repair_t      seen_repair;
  longint       stat_alloc = 0;
  longint       stat_resolve = 0;
  longint       stat_restore = 0;
  longint       stat_squash = 0;
  longint       stat_reg_reads = 0;
  longint       stat_reg_writes = 0;

  // Reset tracking of the clk domain
  int     rst_high_edges = 0;
  bit     in_reset = 1'b1;
  bit     checking = 1'b0;
  int     edges_seen = 0;
  longint reset_start = 0;
  longint first_ready_cycle = -1;

  // Fill bus history
  logic         fill_valid_hist [4];
  logic [575:0] fill_data_hist [4];

  // Counter scoreboard
  int     ev_def [COUNTERS][RING];
  int     ev_pos [COUNTERS][RING];
  logic [1:0] en_ring [RING];
  longint cum_def_hist [COUNTERS][RING];
  longint cum_pos_hist [COUNTERS][RING];
  longint cum_def [COUNTERS];
  longint cum_pos [COUNTERS];
  longint finalized = 0;
  bit     control_enable = 1'b1;
  longint en_unknown_until = -1;
  bit     en_unknown_open = 1'b0;

  // Base of the counts: the last clear or reset, and the one before
  longint base_def_target = 0;
  longint base_pos_target = 0;
  longint base_def_value [COUNTERS];
  longint base_pos_value [COUNTERS];
  bit     base_def_taken = 1'b0;
  bit     base_pos_taken = 1'b0;
  longint prev_def_value [COUNTERS];
  longint prev_pos_value [COUNTERS];

  // STATUS history: alloc_ready, restore busy, valid entries
  logic [9:0] status_ring [RING];

  function automatic int ring(longint cycle);
    return int'(((cycle % RING) + RING) % RING);
  endfunction

  function automatic int pipe(longint cycle);
    return int'(((cycle % 8) + 8) % 8);
  endfunction

  function automatic longint cum_def_at(int counter, longint cycle);
    longint sum;
    if (cycle <= finalized)
      return cum_def_hist[counter][ring(cycle)];
    sum = cum_def[counter];
    for (longint c = finalized; c < cycle && c < cyc; c++)
      if (en_ring[ring(c)] == 2'd1)
        sum += ev_def[counter][ring(c)];
    return sum;
  endfunction

  function automatic longint cum_pos_at(int counter, longint cycle);
    longint sum;
    if (cycle <= finalized)
      return cum_pos_hist[counter][ring(cycle)];
    sum = cum_pos[counter];
    for (longint c = finalized; c < cycle && c < cyc; c++)
      if (en_ring[ring(c)] != 2'd0)
        sum += ev_pos[counter][ring(c)];
    return sum;
  endfunction

  function automatic longint base_def(int counter);
    if (base_def_taken)
      return base_def_value[counter];
    return cum_def_at(counter, base_def_target);
  endfunction

  function automatic longint base_pos(int counter);
    if (base_pos_taken)
      return base_pos_value[counter];
    return cum_pos_at(counter, base_pos_target);
  endfunction

  // Start a new base at a clear or a reset, keeping the old one for accesses across it
  function automatic void start_base(longint from_cycle);
    for (int k = 0; k < COUNTERS; k++) begin
      prev_def_value[k] = base_def(k);
      prev_pos_value[k] = base_pos(k);
    end
    base_pos_target = from_cycle - 4;
    base_pos_taken = 1'b0;
    base_def_target = 64'h3fff_ffff_ffff_ffff;
    base_def_taken = 1'b0;
  endfunction

  function automatic void end_base(longint to_cycle);
    base_def_target = to_cycle + 1;
  endfunction

  // Move the finalized counts on, LAG cycles behind the running cycle
  function automatic void finalize_counts();
    int r;
    while (finalized < cyc - LAG) begin
      r = ring(finalized);
      for (int k = 0; k < COUNTERS; k++) begin
        if (en_ring[r] == 2'd1)
          cum_def[k] += ev_def[k][r];
        if (en_ring[r] != 2'd0)
          cum_pos[k] += ev_pos[k][r];
      end
      finalized++;
      for (int k = 0; k < COUNTERS; k++) begin
        cum_def_hist[k][ring(finalized)] = cum_def[k];
        cum_pos_hist[k][ring(finalized)] = cum_pos[k];
      end
      if (!base_def_taken && base_def_target <= finalized) begin
        for (int k = 0; k < COUNTERS; k++)
          base_def_value[k] = cum_def_hist[k][ring(base_def_target)];
        base_def_taken = 1'b1;
      end
      if (!base_pos_taken && base_pos_target <= finalized) begin
        for (int k = 0; k < COUNTERS; k++)
          base_pos_value[k] = cum_pos_hist[k][ring(base_pos_target > 0 ? base_pos_target : 0)];
        base_pos_taken = 1'b1;
      end
    end
  endfunction

  // Scoreboard reset, as the clk domain reset does
  function automatic void clear_unit();
    for (int e = 0; e < ENTRIES; e++) begin
      ent_state[e] = FREE;
      ent_freed_at[e] = -100;
      ent_live[e] = '0;
      ent_resolved[e] = '0;
      be_alive[e] = 1'b0;
      be_pending[e] = '0;
    end
    for (int p = 0; p < 8; p++) begin
      pipe_res_valid[p] = '0;
      pipe_alloc[p] = 1'b0;
      pipe_mispredict[p] = 1'b0;
      pipe_selects[p] = 1'b0;
      sel_valid[p] = 1'b0;
    end
    control_enable = 1'b1;
  endfunction

  // Whether the mispredicts transferred in cycle m meet a qualified branch in cycle m + 2, which is cyc
  function automatic bit will_select(longint m);
    int p;
    int block;
    p = pipe(m);
    for (int port = 0; port < 4; port++) begin
      block = int'(pipe_res_block[p][port]);
      if (pipe_res_valid[p][port] && pipe_res_mispredict[p][port] && block < ENTRIES)
        if (ent_state[block] == VALID && ent_live[block][pipe_res_slot[p][port]])
          return 1'b1;
    end
    return 1'b0;
  endfunction

  // Expected outputs for the cycle cyc
  function automatic void predict();
    int p;
    exp_resolve_ready = '0;
    exp_alloc_ready = 1'b0;
    exp_alloc_block = '0;
    exp_squash_valid = 1'b0;
    exp_squash_block = '0;
    exp_squash_slot = '0;
    exp_squash_mask = '0;
    exp_restore_valid = 1'b0;
    exp_restore_block = '0;
    exp_restore_slot = '0;
    exp_restore = '0;
    exp_repair = '0;
    exp_busy = 1'b0;
    exp_busy_either = 1'b0;
    exp_valid_count = 0;
    if (in_reset)
      return;

    exp_resolve_ready = 4'hf;

    // Offer the lowest entry freed before this cycle
    exp_alloc_ready = 1'b0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (ent_state[e] == FREE && ent_freed_at[e] < cyc) begin
        exp_alloc_ready = 1'b1;
        exp_alloc_block = 7'(e);
      end
    end
    // Hold it low in cycles 2 to 6 of a mispredict that selects. A dropped one is only known in its
    // cycle 2, which is therefore low as well, and it holds nothing after that.
    for (longint m = cyc - 6; m <= cyc - 2; m++)
      if (m >= 0 && pipe_mispredict[pipe(m)] && (m == cyc - 2 || pipe_selects[pipe(m)]))
        exp_alloc_ready = 1'b0;

    for (longint m = cyc - 5; m <= cyc - 1; m++) begin
      if (m >= 0 && pipe_mispredict[pipe(m)]) begin
        if (m <= cyc - 3 && pipe_selects[pipe(m)] || m == cyc - 2 && will_select(m))
          exp_busy = 1'b1;
        else
          exp_busy_either = 1'b1;
      end
    end
    exp_busy_either = exp_busy_either && !exp_busy;

    for (int e = 0; e < ENTRIES; e++)
      if (ent_state[e] == VALID)
        exp_valid_count++;

    p = pipe(cyc - 1);
    if (cyc >= 1 && sel_valid[p]) begin
      exp_squash_valid = 1'b1;
      exp_squash_block = sel_block[p];
      exp_squash_slot = sel_slot[p];
      exp_squash_mask = sel_mask[p];
    end

    p = pipe(cyc - 3);
    if (cyc >= 3 && sel_valid[p]) begin
      exp_restore_valid = 1'b1;
      exp_restore_block = sel_block[p];
      exp_restore_slot = sel_slot[p];
      exp_restore = sel_restore[p];
      exp_repair = sel_repair[p];
    end
  endfunction

  // One cycle of the unit, after the transfers of cycle cyc are recorded
  function automatic void model_step();
    int arriving;
    int chosen;
    int chosen_port;
    logic [ENTRIES-1:0] squashed;
    int block;
    int slot;
    int now;

    now = pipe(cyc);
    arriving = pipe(cyc - 2);
    sel_valid[now] = 1'b0;

    // Mark correct resolutions of live slots in valid entries
    for (int port = 0; port < 4; port++) begin
      block = int'(pipe_res_block[arriving][port]);
      slot = int'(pipe_res_slot[arriving][port]);
      if (cyc >= 2 && pipe_res_valid[arriving][port] && !pipe_res_mispredict[arriving][port] && block < ENTRIES)
        if (ent_state[block] == VALID && ent_live[block][slot])
          ent_resolved[block][slot] = 1'b1;
    end

    // Select the oldest qualified mispredict, lowest slot first
    chosen = -1;
    chosen_port = -1;
    for (int port = 0; port < 4; port++) begin
      block = int'(pipe_res_block[arriving][port]);
      slot = int'(pipe_res_slot[arriving][port]);
      if (cyc >= 2 && pipe_res_valid[arriving][port] && pipe_res_mispredict[arriving][port] && block < ENTRIES)
        if (ent_state[block] == VALID && ent_live[block][slot]) begin
          if (chosen < 0 || ent_sequence[block] < ent_sequence[chosen] ||
              (block == chosen && slot < int'(pipe_res_slot[arriving][chosen_port]))) begin
            chosen = block;
            chosen_port = port;
          end
        end
    end

    squashed = '0;
    if (chosen >= 0)
      for (int e = 0; e < ENTRIES; e++)
        if (ent_state[e] == VALID && ent_sequence[e] > ent_sequence[chosen])
          squashed[e] = 1'b1;

    // Free completed and squashed entries from the next cycle
    for (int e = 0; e < ENTRIES; e++) begin
      if (ent_state[e] == VALID && (squashed[e] || (ent_live[e] & ~ent_resolved[e]) == 4'd0)) begin
        ent_state[e] = FREE;
        ent_freed_at[e] = cyc + 1;
      end
    end

    // Resolve the selected slot and kill the younger slots of its block
    if (chosen >= 0) begin
      slot = int'(pipe_res_slot[arriving][chosen_port]);
      ent_resolved[chosen][slot] = 1'b1;
      ent_live[chosen] = ent_live[chosen] & 4'((5'd2 << slot) - 5'd1);
    end

    // Validate the allocation of the cycle before, unless the select drops it
    if (cyc >= 1 && pipe_alloc[pipe(cyc - 1)]) begin
      block = int'(pipe_alloc_block[pipe(cyc - 1)]);
      if (chosen >= 0) begin
        ent_state[block] = FREE;
        ent_freed_at[block] = cyc + 1;
        squashed[block] = 1'b1;
      end else begin
        sequence_count++;
        ent_state[block] = VALID;
        ent_sequence[block] = sequence_count;
        ent_live[block] = ent_branches[block];
        ent_resolved[block] = '0;
      end
    end

    pipe_selects[arriving] = chosen >= 0;
    if (chosen >= 0) begin
      slot = int'(pipe_res_slot[arriving][chosen_port]);
      sel_valid[now] = 1'b1;
      sel_block[now] = 7'(chosen);
      sel_slot[now] = 2'(slot);
      sel_mask[now] = squashed;
      sel_restore[now] = rebuild(ent_snapshot[chosen], ent_branches[chosen], 2'(slot),
                                 pipe_res_taken[arriving][chosen_port], pipe_res_hash[arriving][chosen_port]);
      sel_repair[now] = repair_packet(ent_repair[chosen], ent_branches[chosen], 2'(slot),
                                      pipe_res_taken[arriving][chosen_port], pipe_res_hash[arriving][chosen_port]);
    end
  endfunction

  // Compare the clk-domain outputs of the cycle that just ended
  function automatic void check_outputs();
    check("resolve_ready", resolve_ready, exp_resolve_ready);
    check("alloc_ready", alloc_ready, exp_alloc_ready);
    if (!in_reset)
      check("alloc_block", alloc_block, exp_alloc_block);
    check("squash_valid", squash_valid, exp_squash_valid);
    check("squash_block", squash_block, exp_squash_block);
    check("squash_slot", squash_slot, exp_squash_slot);
    check_wide("squash_mask", squash_mask, exp_squash_mask);
    check("restore_valid", restore_valid, exp_restore_valid);
    check("restore_block", restore_block, exp_restore_block);
    check("restore_slot", restore_slot, exp_restore_slot);
    check_wide("restore_folds", restore_folds, exp_restore.folds);
    check("restore_path", restore_path, exp_restore.path);
    check("restore_head", restore_head, exp_restore.head);
    check("repair_valid", repair_valid, exp_restore_valid);
    check("repair_taken", repair_taken, exp_repair.taken);
    check("repair_target_hash", repair_target_hash, exp_repair.target_hash);
    check("repair_ras_pointer", repair_ras_pointer, exp_repair.ras_pointer);
    check("repair_ras_top", repair_ras_top, exp_repair.ras_top);
    check("repair_loop_valid", repair_loop_valid, exp_repair.loop_valid);
    check("repair_loop_index", repair_loop_index, exp_repair.loop_index);
    check("repair_loop_count", repair_loop_count, exp_repair.loop_count);
    check("repair_provider", repair_provider, exp_repair.provider);
    check("repair_alternate", repair_alternate, exp_repair.alternate);
    check("repair_provider_index", repair_provider_index, exp_repair.provider_index);
  endfunction

  // Print the pins of one cycle, for +trace
  function automatic void trace_cycle(bit partial);
    string line;
    line = $sformatf("trace %0d%s: ready %b/%b", cyc, in_reset ? " reset" : partial ? " partial" : "",
                     alloc_ready, exp_alloc_ready);
    if (alloc_valid)
      line = {line, $sformatf(" alloc %b->%0d", alloc_slots, alloc_block)};
    for (int port = 0; port < 4; port++)
      if (resolve_valid[port])
        line = {line, $sformatf(" res%0d %0d.%0d%s", port, resolve_block[7 * port +: 7], resolve_slot[2 * port +: 2],
                                resolve_mispredict[port] ? "M" : "")};
    if (squash_valid || exp_squash_valid)
      line = {line, $sformatf(" squash %0d.%0d %0h/%0d.%0d %0h", squash_block, squash_slot, squash_mask,
                              exp_squash_block, exp_squash_slot, exp_squash_mask)};
    if (restore_valid || exp_restore_valid)
      line = {line, $sformatf(" restore %0d.%0d/%0d.%0d", restore_block, restore_slot, exp_restore_block, exp_restore_slot)};
    $display("%s", line);
  endfunction

  // Clk-domain monitor: check, record and step the scoreboard at every edge
  always @(posedge clk) begin : monitor
    bit partial;
    bit next_in_reset;
    bit alloc_transfer;
    logic [3:0] resolve_transfer;
    int r;
    int p;
    int block;

    edges_seen++;
    partial = !in_reset && !rst_n;
    r = ring(cyc);
    p = pipe(cyc);

    if (checking && !partial)
      check_outputs();
    if (trace)
      trace_cycle(partial);

    // Check the fill bus two cycles behind
    if (edges_seen > 3) begin
      check("fill_out_valid", fill_out_valid, fill_valid_hist[pipe(cyc - 2) % 4]);
      check_wide("fill_out_data", fill_out_data, fill_data_hist[pipe(cyc - 2) % 4]);
    end
    fill_valid_hist[pipe(cyc) % 4] = fill_in_valid;
    fill_data_hist[pipe(cyc) % 4] = fill_in_data;

    status_ring[r] = {exp_busy_either, exp_alloc_ready, exp_busy, 7'(exp_valid_count)};
    for (int k = 0; k < COUNTERS; k++) begin
      ev_def[k][r] = 0;
      ev_pos[k][r] = 0;
    end
    if (en_unknown_open || cyc <= en_unknown_until)
      en_ring[r] = 2'd2;
    else
      en_ring[r] = {1'b0, control_enable};

    seen_alloc_transfer = 1'b0;
    seen_restore_valid = restore_valid;
    seen_restore = {restore_folds, restore_path, restore_head};
    seen_repair = {repair_taken, repair_target_hash, repair_ras_pointer, repair_ras_top, repair_loop_valid,
                   repair_loop_index, repair_loop_count, repair_provider, repair_alternate, repair_provider_index};

    pipe_res_valid[p] = '0;
    pipe_alloc[p] = 1'b0;
    pipe_mispredict[p] = 1'b0;
    pipe_selects[p] = 1'b0;
    sel_valid[p] = 1'b0;

    if (!in_reset && !partial) begin
      // Record the transfers of this cycle
      alloc_transfer = alloc_valid && alloc_ready;
      resolve_transfer = resolve_valid & resolve_ready;
      if (alloc_transfer) begin
        block = int'(alloc_block);
        seen_alloc_transfer = 1'b1;
        seen_alloc_block = alloc_block;
        stat_alloc++;
        if (block >= ENTRIES || ent_state[block] != FREE) begin
          fail($sformatf("allocation transfer gave block %0d, which is not free", block));
        end else begin
          ent_state[block] = ALLOCATING;
          ent_branches[block] = alloc_slots;
          ent_snapshot[block] = alloc_snapshot;
          ent_repair[block] = alloc_repair;
          pipe_alloc[p] = 1'b1;
          pipe_alloc_block[p] = alloc_block;
          be_alive[block] = 1'b1;
          be_pending[block] = alloc_slots;
          be_sequence_count++;
          be_sequence[block] = be_sequence_count;
          be_alloc_cycle[block] = cyc;
        end
      end
      pipe_res_valid[p] = resolve_transfer;
      pipe_res_mispredict[p] = resolve_mispredict;
      pipe_res_taken[p] = resolve_taken;
      for (int port = 0; port < 4; port++) begin
        pipe_res_block[p][port] = resolve_block[7 * port +: 7];
        pipe_res_slot[p][port] = resolve_slot[2 * port +: 2];
        pipe_res_hash[p][port] = resolve_target_hash[10 * port +: 10];
        if (resolve_transfer[port] && int'(resolve_block[7 * port +: 7]) < ENTRIES)
          be_pending[resolve_block[7 * port +: 7]][resolve_slot[2 * port +: 2]] = 1'b0;
      end
      pipe_mispredict[p] = |(resolve_transfer & resolve_mispredict);
      stat_resolve += $countones(resolve_transfer);
      if (exp_restore_valid)
        stat_restore++;

      // Count the events of this cycle
      ev_def[C_ALLOC][r] = int'(alloc_transfer);
      ev_def[C_RESOLVE][r] = $countones(resolve_transfer);
      ev_def[C_MISPREDICT][r] = $countones(resolve_transfer & resolve_mispredict);
      ev_def[C_RESTORE][r] = int'(exp_restore_valid);
      ev_def[C_SQUASH][r] = exp_squash_valid ? $countones(exp_squash_mask) : 0;
      ev_def[C_STALL][r] = int'(alloc_valid && !alloc_ready);
      for (int k = 0; k < COUNTERS; k++)
        ev_pos[k][r] = ev_def[k][r];

      // Take in a squash as the back end sees it
      if (squash_valid) begin
        stat_squash++;
        for (int e = 0; e < ENTRIES; e++)
          if (squash_mask[e] || (be_alive[e] && int'(squash_block) < ENTRIES &&
                                 be_sequence[e] > be_sequence[squash_block]))
            be_alive[e] = 1'b0;
        if (int'(squash_block) < ENTRIES)
          be_pending[squash_block] = be_pending[squash_block] & 4'((4'd1 << squash_slot) - 4'd1);
      end

      model_step();
    end else begin
      ev_pos[C_STALL][r] = int'(alloc_valid && !alloc_ready);
      if (partial) begin
        ev_pos[C_ALLOC][r] = int'(alloc_valid && alloc_ready);
        ev_pos[C_RESOLVE][r] = $countones(resolve_valid & resolve_ready);
        ev_pos[C_MISPREDICT][r] = $countones(resolve_valid & resolve_ready & resolve_mispredict);
        ev_pos[C_RESTORE][r] = int'(restore_valid);
        ev_pos[C_SQUASH][r] = squash_valid ? $countones(squash_mask) : 0;
      end
    end

    // Follow rst_n through the two-stage synchroniser
    if (!rst_n)
      rst_high_edges = 0;
    else if (rst_high_edges < 3)
      rst_high_edges++;
    next_in_reset = rst_high_edges < 3;
    if (next_in_reset && !in_reset) begin
      reset_start = cyc;
      start_base(cyc);
    end
    if (next_in_reset)
      clear_unit();
    if (!next_in_reset && in_reset) begin
      first_ready_cycle = cyc + 1;
      end_base(cyc + 1);
    end
    if (edges_seen >= 2)
      checking = 1'b1;
    in_reset = next_in_reset;

    cyc++;
    finalize_counts();
    predict();

    -> stepped;
  end

  // Protocol monitor: after a clk reset, no resolution for a block allocated before it.
  // It reads only the pins, because the scoreboard follows whatever the unit accepts
  // and would not notice a back end that breaks the rule.
  int clk_resets = 0;
  int block_epoch [128];

  initial
    foreach (block_epoch[b])
      block_epoch[b] = -1;

  always @(negedge rst_n)
    clk_resets++;

  always @(posedge clk) begin : stale_resolution_monitor
    int block;
    if (rst_n) begin
      for (int port = 0; port < 4; port++) begin
        block = int'(resolve_block[7 * port +: 7]);
        if (resolve_valid[port] && resolve_ready[port] && block_epoch[block] >= 0 && block_epoch[block] != clk_resets)
          fail($sformatf("resolution of block %0d slot %0d on port %0d, allocated before the last clk reset",
                         block, resolve_slot[2 * port +: 2], port));
      end
      if (alloc_valid && alloc_ready)
        block_epoch[alloc_block] = clk_resets;
    end
  end

  // Register port monitor
  logic   seen_ack = 1'b0;
  logic   prev_ack = 1'b0;
  bit     ack_released = 1'b0;
  logic [31:0] seen_rdata = '0;
  logic [31:0] ack_rdata = '0;
  int     reg_rst_high_edges = 0;
  bit     reg_in_reset = 1'b1;
  int     reg_edges_seen = 0;
  longint reset_cycles_running = 0;

  always @(posedge clk) begin : reset_length
    if (in_reset)
      reset_cycles_running++;
    else
      reset_cycles_running = 0;
  end

  always @(posedge reg_clk) begin : register_monitor
    reg_edges_seen++;
    seen_ack = reg_ack;
    seen_rdata = reg_rdata;
    if (reg_edges_seen > 2) begin
      if (!seen_ack && seen_rdata !== 32'd0)
        fail($sformatf("reg_rdata is %0h while reg_ack is low", seen_rdata));
      if (reg_in_reset && seen_ack)
        fail("reg_ack is high while the reg_clk domain is in reset");
      if (seen_ack && !prev_ack && !reg_req)
        fail("reg_ack rose with no request");
      if (seen_ack && !prev_ack && reset_cycles_running > 12)
        fail("reg_ack rose while the clk domain is in reset");
      if (seen_ack && prev_ack && seen_rdata !== ack_rdata)
        fail($sformatf("reg_rdata moved from %0h to %0h while reg_ack is high", ack_rdata, seen_rdata));
      if (!seen_ack && prev_ack && !ack_released && reg_rst_n && !reg_in_reset)
        fail("reg_ack fell while reg_req was still high");
    end
    if (seen_ack && !prev_ack) begin
      ack_rdata = seen_rdata;
      ack_released = 1'b0;
    end
    if (seen_ack && !reg_req)
      ack_released = 1'b1;
    prev_ack = seen_ack;
    if (!reg_rst_n)
      reg_rst_high_edges = 0;
    else if (reg_rst_high_edges < 3)
      reg_rst_high_edges++;
    reg_in_reset = reg_rst_high_edges < 3;
    -> reg_stepped;
  end

  // Expected register values

  // STATUS of a cycle, with bit 30 set where restore busy may take either value
  function automatic logic [31:0] status_of(longint cycle);
    logic [9:0] status;
    status = status_ring[ring(cycle)];
    return {1'b0, status[9], 15'd0, status[6:0], 6'd0, status[7], status[8]};
  endfunction

  function automatic void check_counter(int counter, logic [31:0] value, longint r0, longint r1, bit across_reset);
    longint low;
    longint high;
    longint last;
    bit ok;
    last = (r1 + 2 < cyc) ? r1 + 2 : cyc;
    low = 0;
    if (r0 - 4 >= base_def_target)
      low = cum_def_at(counter, r0 - 4) - base_def(counter);
    high = cum_pos_at(counter, last) - base_pos(counter);
    ok = longint'(value) >= low && longint'(value) <= high;
    if (!ok && across_reset) begin
      low = cum_def_at(counter, r0 - 4) - prev_def_value[counter];
      high = cum_pos_at(counter, reset_start + 1) - prev_pos_value[counter];
      ok = longint'(value) >= low && longint'(value) <= high;
    end
    if (!ok)
      fail($sformatf("counter at 0x%02h reads %0d, expected %0d to %0d", counter + 3, value, low, high));
    if (trace)
      $display("trace register 0x%02h reads %0d, bounds %0d to %0d, requested in cycle %0d", counter + 3, value, low, high, r0);
  endfunction

  function automatic void check_read(logic [5:0] address, logic [31:0] value, longint r0, longint r1,
                                     bit control_before);
    bit across_reset;
    bit found;
    logic [31:0] status;
    across_reset = reset_start >= r0 - 2 && reset_start <= r1;
    case (address)
      6'h00: check("ID", value, {16'h4852, 8'(ENTRIES), 8'h01});
      6'h01: begin
        if (!(value == {31'd0, control_enable} || (across_reset && value == {31'd0, control_before})))
          fail($sformatf("CONTROL reads %0h, expected %0h", value, control_enable));
      end
      6'h02: begin
        if (value[31:15] != '0 || value[7:2] != '0)
          fail($sformatf("STATUS reads %0h, with unused bits set", value));
        for (int field = 0; field < 3; field++) begin
          found = 1'b0;
          for (longint c = r0 - 4; c <= r1 + 1 && c < cyc; c++) begin
            status = status_of(c);
            if ((field == 0 && status[0] == value[0]) || (field == 1 && (status[1] == value[1] || status[30])) ||
                (field == 2 && status[14:8] == value[14:8]))
              found = 1'b1;
          end
          if (!found)
            fail($sformatf("STATUS reads %0h, field %0d never held in cycles %0d to %0d", value, field, r0 - 4, r1 + 1));
        end
      end
      6'h03, 6'h04, 6'h05, 6'h06, 6'h07, 6'h08:
        check_counter(int'(address) - 3, value, r0, r1, across_reset);
      default: check($sformatf("register 0x%02h", address), value, 32'd0);
    endcase
  endfunction

  // Mark count_enable unknown from four cycles before a request that changes it
  function automatic void open_enable_window();
    en_unknown_open = 1'b1;
    for (longint c = cyc - 4; c <= cyc; c++)
      if (c >= 0)
        en_ring[ring(c)] = 2'd2;
  endfunction

  function automatic void close_enable_window();
    en_unknown_open = 1'b0;
    en_unknown_until = cyc + 4;
  endfunction

  // One four-phase access, checked against the scoreboard
  task automatic reg_access(input bit write, input logic [5:0] address, input logic [31:0] data);
    int waited;
    bit control_before;
    bit changes_enable;
    longint r0;
    logic [31:0] value;
    control_before = control_enable;
    changes_enable = write && address == 6'h01 && data[0] != control_enable;

    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    r0 = cyc;
    if (changes_enable)
      open_enable_window();
    if (write && address == 6'h01 && data[1])
      start_base(cyc);

    // Wait for the acknowledge, longer while the clk domain is in reset
    waited = 0;
    do begin
      @(reg_stepped);
      waited++;
      if (in_reset || reset_cycles_running > 0)
        waited = 0;
      if (waited > 30) begin
        fail($sformatf("no reg_ack for the access to 0x%02h", address));
        break;
      end
    end while (!seen_ack);
    value = seen_rdata;

    if (write) begin
      stat_reg_writes++;
      check("reg_rdata of a write", value, 32'd0);
      if (address == 6'h01) begin
        control_enable = data[0];
        if (data[1])
          end_base(cyc);
      end
      if (changes_enable)
        close_enable_window();
    end else begin
      stat_reg_reads++;
      check_read(address, value, r0, cyc, control_before);
    end
    if (trace)
      $display("trace register %s 0x%02h, data %0h, cycles %0d to %0d", write ? "write" : "read", address,
               write ? data : value, r0, cyc);

    // Close the handshake
    reg_req <= 1'b0;
    reg_write <= 1'($urandom);
    reg_addr <= 6'($urandom);
    reg_wdata <= $urandom;
    waited = 0;
    do begin
      @(reg_stepped);
      waited++;
      if (waited > 30) begin
        fail("reg_ack stays high after the request fell");
        break;
      end
    end while (seen_ack);
  endtask

  // One access with no scoreboard check, for outcomes that the specification leaves open
  task automatic reg_raw(input bit write, input logic [5:0] address, input logic [31:0] data,
                         output logic [31:0] value);
    int waited;
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    waited = 0;
    do begin
      @(reg_stepped);
      waited++;
      if (waited > 30) begin
        fail($sformatf("no reg_ack for the access to 0x%02h", address));
        break;
      end
    end while (!seen_ack);
    value = seen_rdata;
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(reg_stepped);
      waited++;
      if (waited > 30) begin
        fail("reg_ack stays high after the request fell");
        break;
      end
    end while (seen_ack);
  endtask

  // Pulse reg_rst_n for some reg_clk cycles and return in the first cycle the domain is out of reset
  task automatic reg_reset_pulse(input int edges);
    reg_rst_n = 1'b0;
    reg_req <= 1'b0;
    repeat (edges) @(reg_stepped);
    #1.0;
    reg_rst_n = 1'b1;
    do @(reg_stepped); while (reg_in_reset);
  endtask

  // Register master: one thread serves the queued requests, or random ones in the background
  typedef enum int {R_READ, R_WRITE, R_ABORT_WRITE, R_RESET_AFTER_WRITE, R_ABORT_READ, R_RESET, R_WAIT} reg_kind_t;

  typedef struct {
    reg_kind_t   kind;
    logic [5:0]  address;
    logic [31:0] data;
    int          edges;
  } reg_request_t;

  reg_request_t reg_queue [$];
  bit reg_active = 1'b0;
  bit reg_random = 1'b0;
  bit reg_clears = 1'b1;

  function automatic void reg_push(reg_kind_t kind, logic [5:0] address, logic [31:0] data, int edges);
    reg_request_t request;
    request.kind = kind;
    request.address = address;
    request.data = data;
    request.edges = edges;
    reg_queue.push_back(request);
  endfunction

  function automatic void reg_read(logic [5:0] address);
    reg_push(R_READ, address, '0, 0);
  endfunction

  function automatic void reg_write_word(logic [5:0] address, logic [31:0] data);
    reg_push(R_WRITE, address, data, 0);
  endfunction

  task automatic reg_flush();
    wait (reg_queue.size() == 0 && !reg_active);
  endtask

  task automatic register_master();
    reg_request_t request;
    bit access;
    bit write;
    logic [5:0] address;
    logic [31:0] data;
    int choice;
    forever begin
      access = 1'b0;
      if (reg_queue.size() > 0) begin
        request = reg_queue.pop_front();
        reg_active = 1'b1;
        access = request.kind == R_READ || request.kind == R_WRITE;
        write = request.kind == R_WRITE;
        address = request.address;
        data = request.data;
        case (request.kind)
          // Raise a write and reset the domain before it can cross
          R_ABORT_WRITE: begin
            reg_req <= 1'b1;
            reg_write <= 1'b1;
            reg_addr <= request.address;
            reg_wdata <= request.data;
            #0.1;
            reg_reset_pulse(request.edges);
          end
          // Reset after the acknowledge of a write, with the request still high
          R_RESET_AFTER_WRITE: begin
            reg_req <= 1'b1;
            reg_write <= 1'b1;
            reg_addr <= request.address;
            reg_wdata <= request.data;
            if (request.address == 6'h01 && request.data[0] != control_enable)
              open_enable_window();
            do @(reg_stepped); while (!seen_ack);
            if (request.address == 6'h01)
              control_enable = request.data[0];
            #0.5;
            reg_reset_pulse(request.edges);
            if (en_unknown_open)
              close_enable_window();
          end
          // Reset two cycles into a read
          R_ABORT_READ: begin
            reg_req <= 1'b1;
            reg_write <= 1'b0;
            reg_addr <= request.address;
            repeat (2) @(reg_stepped);
            #0.7;
            reg_reset_pulse(request.edges);
          end
          R_RESET: begin
            #1.3;
            reg_reset_pulse(request.edges);
          end
          R_WAIT: repeat (request.edges) @(reg_stepped);
          default: ;
        endcase
      end else if (reg_random) begin
        reg_active = 1'b1;
        repeat ($urandom_range(0, 3)) @(reg_stepped);
        choice = $urandom_range(0, 99);
        access = 1'b1;
        write = choice >= 85;
        address = choice < 75 ? 6'($urandom_range(0, 8)) : choice < 85 ? 6'($urandom_range(9, 63)) : 6'h01;
        data = (choice < 95 || !reg_clears) ? (($urandom & 32'hffff_fffc) | 32'd1) : 32'd3;
      end else begin
        @(reg_stepped);
      end
      if (access)
        reg_access(write, address, data);
      reg_active = 1'b0;
    end
  endtask

  // Random legal traffic, driven by the monitor at the start of every cycle
  localparam int T_MANUAL = 0;
  localparam int T_RANDOM = 1;
  localparam int T_DRAIN = 2;

  int  traffic_mode = T_MANUAL;
  int  k_alloc_pct = 50;
  int  k_hold_pct = 80;
  int  k_branches = 0;
  int  k_resolve_pct = 50;
  int  k_resolve_max = 4;
  int  k_mispredict_permille = 30;
  bit  k_oldest_first = 1'b0;
  bit  alloc_offered = 1'b0;

  function automatic void idle_inputs();
    alloc_valid <= 1'b0;
    alloc_slots <= 4'($urandom);
    resolve_valid <= '0;
    resolve_block <= {$urandom, $urandom} >> 4;
    resolve_slot <= 8'($urandom);
    resolve_mispredict <= 4'($urandom);
    resolve_taken <= 4'($urandom);
    resolve_target_hash <= {$urandom, $urandom} >> 8;
    alloc_offered = 1'b0;
  endfunction

  function automatic void drive_alloc(logic [3:0] slots, logic [511:0] snapshot, logic [255:0] repair);
    alloc_valid <= 1'b1;
    alloc_slots <= slots;
    alloc_snapshot <= snapshot;
    alloc_repair <= repair;
  endfunction

  // Resolutions of the running cycle, built up port by port
  logic [3:0]  drv_valid;
  logic [27:0] drv_block;
  logic [7:0]  drv_slot;
  logic [3:0]  drv_mispredict;
  logic [3:0]  drv_taken;
  logic [39:0] drv_hash;

  function automatic void clear_resolutions();
    drv_valid = '0;
    drv_block = {$urandom, $urandom} >> 4;
    drv_slot = 8'($urandom);
    drv_mispredict = 4'($urandom);
    drv_taken = 4'($urandom);
    drv_hash = {$urandom, $urandom} >> 8;
  endfunction

  function automatic void add_resolution(int port, int block, int slot, bit mispredict);
    drv_valid[port] = 1'b1;
    drv_block[7 * port +: 7] = 7'(block);
    drv_slot[2 * port +: 2] = 2'(slot);
    drv_mispredict[port] = mispredict;
    drv_taken[port] = 1'($urandom);
    drv_hash[10 * port +: 10] = 10'($urandom);
  endfunction

  function automatic bit driven(int block, int slot);
    for (int port = 0; port < 4; port++)
      if (drv_valid[port] && drv_block[7 * port +: 7] == 7'(block) && drv_slot[2 * port +: 2] == 2'(slot))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void apply_resolutions();
    resolve_valid <= drv_valid;
    resolve_block <= drv_block;
    resolve_slot <= drv_slot;
    resolve_mispredict <= drv_mispredict;
    resolve_taken <= drv_taken;
    resolve_target_hash <= drv_hash;
  endfunction

  function automatic logic [3:0] random_branches();
    case (k_branches)
      1: return 4'hf;
      2: return 4'(1 << $urandom_range(0, 3));
      3: return 4'($urandom_range(1, 15));
      default: return 4'($urandom);
    endcase
  endfunction

  // Pick a block with a pending slot the back end may resolve now, or -1
  function automatic int pick_block(bit oldest, logic [3:0] taken_slots [ENTRIES]);
    int best;
    int count;
    best = -1;
    count = 0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (be_alive[e] && (be_pending[e] & ~taken_slots[e]) != 0 && be_alloc_cycle[e] < cyc) begin
        count++;
        if (oldest) begin
          if (best < 0 || be_sequence[e] < be_sequence[best])
            best = e;
        end else if ($urandom_range(1, count) == 1) begin
          best = e;
        end
      end
    end
    return best;
  endfunction

  function automatic int lowest_slot(logic [3:0] slots);
    for (int s = 0; s < 4; s++)
      if (slots[s])
        return s;
    return -1;
  endfunction

  function automatic int random_slot(logic [3:0] slots);
    int s;
    do s = $urandom_range(0, 3); while (!slots[s]);
    return s;
  endfunction

  function automatic void random_traffic(bit draining);
    logic [3:0] taken_slots [ENTRIES];
    int wanted;
    int block;
    int slot;
    bit oldest;

    // Allocation, none while a restore leaves
    if (exp_restore_valid) begin
      alloc_valid <= 1'b0;
      alloc_offered = 1'b0;
    end else if (alloc_offered && !seen_alloc_transfer && $urandom_range(0, 99) < k_hold_pct) begin
      alloc_valid <= 1'b1;
    end else if (!draining && $urandom_range(0, 99) < k_alloc_pct) begin
      drive_alloc(random_branches(), random_snapshot(), random_repair());
      alloc_offered = 1'b1;
    end else begin
      alloc_valid <= 1'b0;
      alloc_slots <= 4'($urandom);
      alloc_offered = 1'b0;
    end

    // Resolutions of pending slots, each slot once
    clear_resolutions();
    for (int e = 0; e < ENTRIES; e++)
      taken_slots[e] = '0;
    wanted = 0;
    oldest = draining || k_oldest_first;
    for (int port = 0; port < (draining ? 4 : k_resolve_max); port++)
      if (draining || $urandom_range(0, 99) < k_resolve_pct)
        wanted++;
    for (int port = 0; port < wanted; port++) begin
      block = pick_block(oldest, taken_slots);
      if (block < 0)
        break;
      slot = oldest ? lowest_slot(be_pending[block] & ~taken_slots[block])
                    : random_slot(be_pending[block] & ~taken_slots[block]);
      taken_slots[block][slot] = 1'b1;
      add_resolution(port, block, slot, !draining && $urandom_range(0, 999) < k_mispredict_permille);
    end
    apply_resolutions();
  endfunction

  // Drive the next cycle: random traffic, or manual with resolutions cleared
  always @(stepped) begin : traffic
    fill_in_valid <= 1'($urandom);
    fill_in_data <= random_fill();
    if (traffic_mode == T_MANUAL)
      resolve_valid <= '0;
    else
      random_traffic(traffic_mode == T_DRAIN);
  end

  // Test helpers, each starting at the beginning of a cycle

  task automatic next_cycle();
    @(stepped);
    #0.01;
  endtask

  task automatic manual();
    traffic_mode = T_MANUAL;
    idle_inputs();
  endtask

  task automatic run_random(input int cycles);
    traffic_mode = T_RANDOM;
    repeat (cycles) next_cycle();
  endtask

  task automatic run_idle(input int cycles);
    manual();
    repeat (cycles) next_cycle();
  endtask

  function automatic int live_blocks();
    int count;
    count = 0;
    for (int e = 0; e < ENTRIES; e++)
      if (be_alive[e] && be_pending[e] != 0)
        count++;
    return count;
  endfunction

  // Resolve everything the back end still holds, correctly and oldest first
  task automatic drain();
    traffic_mode = T_DRAIN;
    for (int n = 0; n < 400 && (live_blocks() > 0 || exp_busy || exp_valid_count > 0 || alloc_offered); n++)
      next_cycle();
    run_idle(6);
    if (exp_valid_count != 0)
      fail($sformatf("%0d entries still valid after the drain", exp_valid_count));
  endtask

  // Allocate one block, holding alloc_valid until the transfer
  task automatic allocate(input logic [3:0] slots, output int block);
    int waited;
    manual();
    drive_alloc(slots, random_snapshot(), random_repair());
    waited = 0;
    do begin
      next_cycle();
      waited++;
      if (waited > 200) begin
        fail("allocation never accepted");
        break;
      end
    end while (!seen_alloc_transfer);
    block = int'(seen_alloc_block);
    alloc_valid <= 1'b0;
  endtask

  // Present one resolution for one cycle
  task automatic resolve_one(input int block, input int slot, input bit mispredict);
    clear_resolutions();
    add_resolution(0, block, slot, mispredict);
    apply_resolutions();
    next_cycle();
  endtask

  // Correct resolutions of some pending slots of a block in one cycle
  task automatic resolve_slots(input int block, input logic [3:0] slots);
    int port;
    port = 0;
    clear_resolutions();
    for (int slot = 0; slot < 4; slot++)
      if (slots[slot] && be_pending[block][slot])
        add_resolution(port++, block, slot, 1'b0);
    if (port > 0) begin
      apply_resolutions();
      next_cycle();
    end
  endtask

  // Allocate blocks every cycle with no resolutions, until count or a full table
  task automatic fill_blocks(input int count, input int branches_mode);
    k_alloc_pct = 100;
    k_hold_pct = 100;
    k_branches = branches_mode;
    k_resolve_pct = 0;
    traffic_mode = T_RANDOM;
    for (int n = 0; n < count && exp_valid_count < ENTRIES; n++)
      next_cycle();
    run_idle(4);
  endtask

  function automatic void blocks_by_age(ref int order [$]);
    order.delete();
    for (int e = 0; e < ENTRIES; e++)
      if (be_alive[e] && be_pending[e] != 0)
        order.push_back(e);
    order.sort() with (be_sequence[item]);
  endfunction

  // Mispredicts on distinct live branches, each older than the last, then eight quiet cycles
  task automatic restore_chain(input int length, input int gap_pct, output longint first, output longint last,
                               output longint restores);
    int order [$];
    int done;
    int block;
    int slot;
    int quiet;
    manual();
    blocks_by_age(order);
    done = 0;
    first = -1;
    last = -1;
    restores = 0;
    block = order.size() - 1;
    slot = 3;
    quiet = 0;
    while (quiet < 8) begin
      // Skip slots with no pending branch
      if (block >= 0 && done < length && !be_pending[order[block]][slot]) begin
        slot--;
        if (slot < 0) begin
          slot = 3;
          block--;
        end
        continue;
      end

      clear_resolutions();
      if (block >= 0 && done < length) begin
        if ($urandom_range(0, 99) >= gap_pct) begin
          add_resolution($urandom_range(0, 3), order[block], slot, 1'b1);
          done++;
          slot--;
          if (slot < 0) begin
            slot = 3;
            block--;
          end
        end
      end else begin
        quiet++;
      end
      apply_resolutions();
      next_cycle();
      if (seen_restore_valid) begin
        restores++;
        if (first < 0)
          first = cyc - 1;
        last = cyc - 1;
      end
    end
  endtask

  task automatic clk_reset(input int cycles);
    next_cycle();
    #(period_ns * 0.3);
    rst_n = 1'b0;
    repeat (cycles) next_cycle();
    #(period_ns * 0.4);
    rst_n = 1'b1;
  endtask

  // Tests

  task automatic test_workload();
    longint start;
    longint count;
    longint first;
    longint last;
    longint restores;
    int block;
    longint mispredict_cycle;

    reg_random = 1'b1;

    // Allocation rate, with quick correct resolutions
    phase("allocation rate window");
    k_alloc_pct = 100;
    k_hold_pct = 100;
    k_branches = 0;
    k_resolve_pct = 100;
    k_resolve_max = 4;
    k_mispredict_permille = 0;
    k_oldest_first = 1'b1;
    run_random(40);
    start = stat_alloc;
    run_random(1200);
    count = stat_alloc - start;
    $display("FIGURE alloc_per_kcycle %0d", (count * 1000 + 600) / 1200);

    // Resolution rate, four correct resolutions every cycle
    phase("resolution rate window");
    k_branches = 1;
    k_resolve_pct = 0;
    run_random(12);
    k_resolve_pct = 100;
    run_random(4);
    start = stat_resolve;
    run_random(1000);
    count = stat_resolve - start;
    $display("FIGURE resolve_per_kcycle %0d", (count * 1000 + 500) / 1000);
    drain();

    // Restore rate: fill the table, then mispredict from the youngest branch to the oldest
    phase("restore rate window");
    fill_blocks(ENTRIES + 10, 1);
    phase($sformatf("%0d blocks valid, mispredicts back to back", exp_valid_count));
    restore_chain(4 * ENTRIES, 0, first, last, restores);
    if (first < 0)
      fail("no restore in the restore rate window");
    else
      $display("FIGURE restore_per_kcycle %0d", (restores * 1000 + (last - first + 1) / 2) / (last - first + 1));
    drain();

    // Restore latency of an isolated mispredict
    phase("restore latency");
    allocate(4'b0010, block);
    run_idle(6);
    resolve_one(block, 1, 1'b1);
    mispredict_cycle = cyc - 1;
    for (int n = 0; n < 20 && !seen_restore_valid; n++)
      next_cycle();
    if (!seen_restore_valid)
      fail("no restore after the isolated mispredict");
    else
      $display("FIGURE restore_latency_cycles %0d", cyc - 1 - mispredict_cycle);
    run_idle(10);

    // Mixed traffic, for the power activity of the whole unit
    phase("mixed traffic");
    k_alloc_pct = 70;
    k_hold_pct = 90;
    k_branches = 0;
    k_resolve_pct = 60;
    k_mispredict_permille = 40;
    k_oldest_first = 1'b0;
    run_random(2500);
    drain();
  endtask

  // Blocks 0 to 20 meet a clk reset, with a mispredict in flight and resolutions held for them
  task automatic reset_with_blocks_in_flight();
    int block;

    phase("clk reset with blocks 0 to 20 in flight");
    reg_random = 1'b0;
    reg_flush();
    drain();
    for (int n = 0; n <= 20; n++) begin
      allocate(4'b0011, block);
      if (block != n)
        fail($sformatf("block %0d allocated, expected %0d", block, n));
    end

    // Resolve slot 0 of the even blocks
    for (int first = 0; first <= 20; first += 8) begin
      clear_resolutions();
      for (int port = 0; port < 4; port++)
        if (first + 2 * port <= 20)
          add_resolution(port, first + 2 * port, 0, 1'b0);
      apply_resolutions();
      next_cycle();
    end
    run_idle(2);

    // Mispredict block 15 and assert rst_n in the next cycle, before its squash
    resolve_one(15, 1, 1'b1);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    next_cycle();

    // Hold resolutions for the old blocks while resolve_ready is low
    clear_resolutions();
    add_resolution(0, 0, 1, 1'b1);
    add_resolution(1, 7, 1, 1'b0);
    add_resolution(2, 12, 0, 1'b1);
    add_resolution(3, 20, 1, 1'b0);
    for (int n = 0; n < 20; n++) begin
      apply_resolutions();
      next_cycle();
    end
    #(period_ns * 0.4);
    rst_n = 1'b1;

    // Discard the held resolutions before resolve_ready rises
    resolve_valid <= '0;
    wait_out_of_reset();
    phase("block 0 allocated again after the reset");
    allocate(4'b0011, block);
    if (block != 0)
      fail($sformatf("block %0d allocated first after the reset, expected 0", block));
    // The pins cannot tell a stale resolution for block 0 from one for its new allocation,
    // so the bad input resends the held mispredict of block 12, which is not yet reused
    if (stale_resolution) begin
      phase("resending the held mispredict of block 12, slot 0");
      resolve_one(12, 0, 1'b1);
    end
    resolve_slots(block, 4'b0011);
    run_idle(8);
    reg_read(6'h02);
    reg_flush();
    drain();
  endtask

  // A clk reset after reg_ack of a CONTROL write, with the request still high and new write data
  task automatic clk_reset_after_acknowledge();
    int waited;

    phase("clk reset after reg_ack of a CONTROL write");
    reg_random = 1'b0;
    reg_flush();
    @(reg_stepped);
    #0.3;
    reg_req <= 1'b1;
    reg_write <= 1'b1;
    reg_addr <= 6'h01;
    reg_wdata <= 32'h0;
    if (control_enable)
      open_enable_window();
    waited = 0;
    do begin
      @(reg_stepped);
      waited++;
      if (waited > 30) begin
        fail("no reg_ack for the CONTROL write");
        break;
      end
    end while (!seen_ack);
    control_enable = 1'b0;

    // Hold the request four more reg_clk cycles with other data, and pulse rst_n meanwhile
    reg_wdata <= 32'hffff_fffe;
    fork
      begin
        next_cycle();
        #(period_ns * 0.3);
        rst_n = 1'b0;
        repeat (4) next_cycle();
        #(period_ns * 0.4);
        rst_n = 1'b1;
      end
      repeat (4) begin
        @(reg_stepped);
        if (!seen_ack)
          fail("reg_ack fell during the clk reset with the request high");
      end
    join
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(reg_stepped);
      waited++;
      if (waited > 30) begin
        fail("reg_ack stays high after the request fell");
        break;
      end
    end while (seen_ack);
    close_enable_window();

    // Check that the write is not repeated: CONTROL reads 1 and the counters count
    wait_out_of_reset();
    run_idle(4);
    reg_read(6'h01);
    reg_flush();
    k_alloc_pct = 70;
    k_resolve_pct = 60;
    k_mispredict_permille = 40;
    run_random(60);
    for (int address = 3; address <= 8; address++)
      reg_read(6'(address));
    reg_flush();
    drain();
  endtask

  // Sweep the start of a clk reset across the clk-side part of a CONTROL write, then of a
  // counter read. Either the access is performed before the reset, which then wins over a
  // write and leaves a read with the count from before it, or once after the clk domain
  // has left reset.
  task automatic clk_reset_meets_access();
    logic [31:0] value;
    logic [31:0] control;
    logic [31:0] count;
    logic [31:0] count_before;
    logic [5:0]  address;
    int block;
    int earlier;
    int later;
    int waited;
    bit left_reset;
    bit acked_after;

    phase("clk reset swept across a CONTROL write");
    reg_random = 1'b0;
    reg_flush();
    drain();
    earlier = 0;
    later = 0;
    for (int step = 0; step < 32; step++) begin
      // Write clear with count_enable 0 while rst_n falls
      @(reg_stepped);
      #0.3;
      fork
        reg_raw(1'b1, 6'h01, 32'h2, value);
        begin
          #(4.0 + 0.25 * step);
          rst_n = 1'b0;
          repeat (5) @(stepped);
          #(period_ns * 0.4);
          rst_n = 1'b1;
        end
      join
      check("reg_rdata of a write", value, 32'd0);
      wait_out_of_reset();
      run_idle(2);

      // Count one allocation, then read back
      reg_raw(1'b0, 6'h01, '0, control);
      allocate(4'b0001, block);
      resolve_one(block, 0, 1'b0);
      run_idle(6);
      reg_raw(1'b0, 6'h03, '0, count);
      if (control == 32'd1 && count == 32'd1) begin
        earlier++;
      end else if (control == 32'd0 && count == 32'd0) begin
        later++;
        reg_raw(1'b1, 6'h01, 32'h1, value);
      end else begin
        fail($sformatf("CONTROL %0h and ALLOC_COUNT %0d after a write met a clk reset", control, count));
      end
    end
    phase($sformatf("%0d writes landed before the reset, %0d after it", earlier, later));
    if (earlier == 0 || later == 0)
      fail("the sweep never straddled the clk-side access");

    // Read a counter that is not zero while rst_n falls, ALLOC_COUNT and RESOLVE_COUNT in turn
    phase("clk reset swept across a counter read");
    earlier = 0;
    later = 0;
    for (int step = 0; step < 40; step++) begin
      address = step % 2 == 0 ? 6'h03 : 6'h04;
      repeat (1 + step % 3) begin
        allocate(4'b0001, block);
        resolve_one(block, 0, 1'b0);
      end
      run_idle(6);
      reg_raw(1'b0, address, '0, count_before);
      if (count_before == 32'd0)
        fail($sformatf("counter 0x%02h reads 0 after allocations", address));

      @(reg_stepped);
      #0.3;
      reg_req <= 1'b1;
      reg_write <= 1'b0;
      reg_addr <= address;
      left_reset = 1'b0;
      acked_after = 1'b0;
      fork
        begin
          #(4.0 + 0.2 * step);
          rst_n = 1'b0;
          repeat (20) @(stepped);
          #(period_ns * 0.4);
          rst_n = 1'b1;
          do @(stepped); while (in_reset);
          left_reset = 1'b1;
        end
        begin
          waited = 0;
          do begin
            @(reg_stepped);
            waited++;
            if (waited > 60) begin
              fail($sformatf("no reg_ack for the read of 0x%02h", address));
              break;
            end
          end while (!seen_ack);
          acked_after = left_reset;
          value = seen_rdata;
          reg_req <= 1'b0;
          waited = 0;
          do begin
            @(reg_stepped);
            waited++;
            if (waited > 30) begin
              fail("reg_ack stays high after the request fell");
              break;
            end
          end while (seen_ack);
        end
      join

      if (value == count_before)
        earlier++;
      else if (value == 32'd0 && acked_after)
        later++;
      else
        fail($sformatf("counter 0x%02h read %0d, %0d before the clk reset, acknowledged %s the clk domain left reset",
                       address, value, count_before, acked_after ? "after" : "before"));
      wait_out_of_reset();
      run_idle(2);
    end
    phase($sformatf("%0d reads performed before the reset, %0d after it", earlier, later));
    if (earlier == 0 || later == 0)
      fail("the sweep never straddled the clk-side read");

    // Clear the counters, so the scoreboard counts from here
    reg_write_word(6'h01, 32'h3);
    reg_read(6'h01);
    reg_flush();
  endtask

  task automatic test_reset();
    int block;

    k_alloc_pct = 70;
    k_resolve_pct = 60;
    k_mispredict_permille = 40;
    reg_random = 1'b1;
    run_random(300);

    // Reset while a restore is in flight
    phase("clk reset with a restore in flight");
    for (int n = 0; n < 300 && !exp_busy; n++)
      next_cycle();
    clk_reset(6);
    wait_out_of_reset();
    phase("out of reset");
    run_random(300);

    // Reset with a read waiting in it, and an allocation taken in the first ready cycle
    phase("clk reset with a register read pending");
    reg_random = 1'b0;
    reg_flush();
    manual();
    drive_alloc(4'b0011, random_snapshot(), random_repair());
    next_cycle();
    #(period_ns * 0.3);
    rst_n = 1'b0;
    next_cycle();
    reg_read(6'h03);
    reg_read(6'h02);
    repeat (8) next_cycle();
    #(period_ns * 0.4);
    rst_n = 1'b1;
    while (in_reset)
      next_cycle();
    phase("first cycle out of reset");
    next_cycle();
    if (!seen_alloc_transfer || cyc - 1 != first_ready_cycle)
      fail("no allocation in the first cycle out of reset");
    block = int'(seen_alloc_block);
    alloc_valid <= 1'b0;

    // Resolve the block in the cycle after its transfer
    clear_resolutions();
    add_resolution(0, block, 0, 1'b0);
    add_resolution(1, block, 1, 1'b0);
    apply_resolutions();
    next_cycle();
    run_random(200);
    reg_flush();

    // Reset with a CONTROL write waiting in it, then read it back
    phase("clk reset with a CONTROL write pending");
    next_cycle();
    #(period_ns * 0.3);
    rst_n = 1'b0;
    next_cycle();
    reg_write_word(6'h01, 32'h0);
    reg_read(6'h01);
    reg_read(6'h03);
    reg_write_word(6'h01, 32'h1);
    reg_read(6'h01);
    repeat (5) next_cycle();
    #(period_ns * 0.4);
    rst_n = 1'b1;
    run_random(300);
    reg_flush();

    reset_with_blocks_in_flight();
    clk_reset_after_acknowledge();
    clk_reset_meets_access();

    // Short reset at a random point with register traffic
    phase("short clk reset with register traffic");
    reg_random = 1'b1;
    run_random($urandom_range(20, 80));
    clk_reset(4);
    run_random(400);
    drain();
  endtask

  task automatic wait_out_of_reset();
    while (in_reset)
      next_cycle();
  endtask

  // Sweep the fall of reg_rst_n across a write of clear with count_enable 0. The bench runs
  // quiet, so the counters hold still and a write shows as both effects or neither.
  task automatic reg_reset_meets_access();
    logic [31:0] value;
    logic [31:0] control;
    logic [31:0] count;
    logic [31:0] count_before;
    int performed;
    int dropped;

    phase("reg_clk reset swept across a CONTROL write");
    reg_random = 1'b0;
    reg_flush();
    drain();
    reg_raw(1'b0, 6'h03, '0, count_before);
    if (count_before == 32'd0)
      fail("no allocation counted before the sweep");
    performed = 0;
    dropped = 0;
    for (int step = 0; step < 60; step++) begin
      @(reg_stepped);
      #0.3;
      reg_req <= 1'b1;
      reg_write <= 1'b1;
      reg_addr <= 6'h01;
      reg_wdata <= 32'h2;
      #(0.25 * step);
      reg_reset_pulse(4);

      // Give the clk half time to leave reset, then read back
      repeat (3) @(reg_stepped);
      reg_raw(1'b0, 6'h01, '0, control);
      reg_raw(1'b0, 6'h03, '0, count);
      if (control == 32'd1 && count == count_before) begin
        dropped++;
      end else if (control == 32'd0 && count == 32'd0) begin
        performed++;
        count_before = 32'd0;
        reg_raw(1'b1, 6'h01, 32'h1, value);
      end else begin
        fail($sformatf("CONTROL %0h and ALLOC_COUNT %0d after a reg_clk reset met a write", control, count));
      end
    end
    phase($sformatf("%0d writes performed, %0d dropped", performed, dropped));
    if (performed == 0 || dropped == 0)
      fail("the sweep never straddled the clk-side access");

    // Clear the counters, so the scoreboard counts from here
    reg_write_word(6'h01, 32'h3);
    reg_read(6'h01);
    reg_flush();
  endtask

  // Check that reg_ack rises on the given reg_clk edge from now and on no earlier one
  task automatic expect_ack_on_edge(input int edge_number, input string what);
    for (int sample = 1; sample <= edge_number; sample++) begin
      @(reg_stepped);
      if (seen_ack) begin
        fail($sformatf("reg_ack of %s rose on reg_clk edge %0d, expected edge %0d", what, sample - 1, edge_number));
        return;
      end
    end
    @(reg_stepped);
    if (!seen_ack)
      fail($sformatf("reg_ack of %s did not rise on reg_clk edge %0d", what, edge_number));
  endtask

  // Hold a read across the release of reg_rst_n, then raise the next one as soon as reg_ack falls
  task automatic reg_request_across_release();
    phase("register read held across the reg_clk release");
    reg_random = 1'b0;
    reg_flush();
    @(reg_stepped);
    #1.0;
    reg_rst_n = 1'b0;
    repeat (4) @(reg_stepped);
    reg_req <= 1'b1;
    reg_write <= 1'b0;
    reg_addr <= 6'h00;
    @(reg_stepped);
    #1.0;
    reg_rst_n = 1'b1;

    // Accept on the third edge after the release, acknowledge three edges later
    expect_ack_on_edge(6, "the read of ID held across the release");
    check("ID", seen_rdata, {16'h4852, 8'(ENTRIES), 8'h01});
    reg_req <= 1'b0;
    do @(reg_stepped); while (seen_ack);

    // Accept on the fourth edge after reg_ack fell, though reg_req is high from the second
    phase("register read raised as reg_ack fell");
    reg_req <= 1'b1;
    reg_addr <= 6'h01;
    expect_ack_on_edge(6, "the read of CONTROL raised as reg_ack fell");
    check("CONTROL", seen_rdata, {31'd0, control_enable});
    reg_req <= 1'b0;
    do @(reg_stepped); while (seen_ack);
  endtask

  task automatic test_regreset();
    k_alloc_pct = 60;
    k_resolve_pct = 60;
    k_mispredict_permille = 30;
    traffic_mode = T_RANDOM;
    reg_push(R_WAIT, '0, '0, 40);
    reg_read(6'h03);
    reg_read(6'h04);
    reg_flush();

    // A clear and disable aborted by the reset is never performed
    phase("reg_clk reset aborts a CONTROL write");
    reg_push(R_ABORT_WRITE, 6'h01, 32'h2, 4);
    reg_read(6'h01);
    for (int address = 3; address <= 8; address++)
      reg_read(6'(address));
    reg_flush();

    // A write acknowledged before the reset stays done
    phase("reg_clk reset after an acknowledged write");
    reg_push(R_RESET_AFTER_WRITE, 6'h01, 32'h0, 5);
    reg_read(6'h01);
    reg_push(R_WAIT, '0, '0, 20);
    for (int address = 3; address <= 8; address++)
      reg_read(6'(address));
    reg_write_word(6'h01, 32'h1);
    reg_push(R_WAIT, '0, '0, 10);
    reg_flush();

    // A read aborted halfway gets no acknowledge
    phase("reg_clk reset aborts a read");
    reg_push(R_ABORT_READ, 6'h02, '0, 4);
    reg_read(6'h02);
    reg_push(R_WAIT, '0, '0, 12);
    reg_flush();

    reg_request_across_release();
    reg_reset_meets_access();
    traffic_mode = T_RANDOM;

    // Long reset while idle, then the map
    phase("long reg_clk reset while idle");
    reg_push(R_RESET, '0, '0, 9);
    for (int address = 0; address <= 9; address++)
      reg_read(6'(address));
    reg_push(R_WAIT, '0, '0, 20);
    reg_flush();
    drain();
  endtask

  task automatic test_regs();
    // Every address after reset, with nothing counted yet
    phase("register map after reset");
    for (int address = 0; address < 64; address++)
      reg_read(6'(address));
    reg_flush();

    // Counters under traffic
    phase("counters under traffic");
    k_alloc_pct = 70;
    k_resolve_pct = 60;
    k_mispredict_permille = 40;
    traffic_mode = T_RANDOM;
    repeat (60)
      reg_read(6'($urandom_range(2, 8)));
    reg_flush();

    // Writes to read-only and unused addresses are ignored
    phase("writes to read-only and unused addresses");
    drain();
    for (int address = 0; address < 64; address++)
      if (address != 1)
        reg_write_word(6'(address), $urandom);
    for (int address = 0; address < 64; address++)
      reg_read(6'(address));
    reg_flush();

    // Nothing counts with count_enable off
    phase("count_enable off");
    reg_write_word(6'h01, 32'hffff_fffc);
    reg_read(6'h01);
    reg_flush();
    traffic_mode = T_RANDOM;
    repeat (30)
      reg_read(6'($urandom_range(2, 8)));
    reg_flush();
    drain();
    reg_write_word(6'h01, 32'h1);
    reg_read(6'h01);
    reg_flush();

    // Clear while events keep coming
    phase("clear under traffic");
    traffic_mode = T_RANDOM;
    reg_push(R_WAIT, '0, '0, 30);
    reg_write_word(6'h01, 32'h3);
    reg_read(6'h01);
    repeat (30)
      reg_read(6'($urandom_range(3, 8)));
    reg_flush();

    // Clear while quiet leaves every counter at zero
    phase("clear while quiet");
    drain();
    reg_write_word(6'h01, 32'hffff_ffff);
    reg_read(6'h01);
    for (int address = 3; address <= 8; address++)
      reg_read(6'(address));
    reg_flush();

    // Stalls, with allocations offered while restores are in flight
    phase("stall count");
    k_alloc_pct = 90;
    k_resolve_pct = 80;
    k_mispredict_permille = 200;
    traffic_mode = T_RANDOM;
    repeat (20)
      reg_read(6'($urandom_range(2, 8)));
    reg_flush();
    drain();
  endtask

  // Keep the table full while blocks free in random order, so entry numbers take every age,
  // and mispredict now and then; every select checks its row of the age order through squash_mask
  task automatic scramble_ages(input int steps);
    int order [$];
    int block;
    int slot;
    int port;
    fill_blocks(ENTRIES + 20, 3);
    manual();
    drive_alloc(random_branches(), random_snapshot(), random_repair());
    for (int step = 0; step < steps; step++) begin
      blocks_by_age(order);
      clear_resolutions();
      // Act only on a nearly full table, and let the allocations refill it first
      if (exp_valid_count >= ENTRIES - 2 && order.size() >= 8) begin
        if ($urandom_range(0, 2) == 0) begin
          // Mispredict one to four blocks, mostly young ones so the table refills quickly
          port = 0;
          for (int n = $urandom_range(1, 4); n > 0; n--) begin
            if ($urandom_range(0, 3) == 0)
              block = order[$urandom_range(0, order.size() - 1)];
            else
              block = order[$urandom_range(order.size() * 3 / 4, order.size() - 1)];
            slot = random_slot(be_pending[block]);
            if (!driven(block, slot))
              add_resolution(port++, block, slot, 1'b1);
          end
        end else begin
          // Resolve some or all pending slots of a random block correctly
          block = order[$urandom_range(0, order.size() - 1)];
          port = 0;
          for (slot = 0; slot < 4; slot++)
            if (be_pending[block][slot] && (port == 0 || $urandom_range(0, 1) == 1))
              add_resolution(port++, block, slot, 1'b0);
        end
      end
      apply_resolutions();
      if (exp_restore_valid)
        alloc_valid <= 1'b0;
      next_cycle();
      if (seen_alloc_transfer || !alloc_valid)
        drive_alloc(random_branches(), random_snapshot(), random_repair());
    end
    run_idle(2);
    drain();
  endtask

  // Allocate one-branch blocks until the table is full, never while a restore leaves
  task automatic refill();
    manual();
    for (int n = 0; n < 300 && exp_valid_count < ENTRIES; n++) begin
      if (exp_restore_valid)
        alloc_valid <= 1'b0;
      else if (!alloc_valid || seen_alloc_transfer)
        drive_alloc(4'(1 << $urandom_range(0, 3)), random_snapshot(), random_repair());
      next_cycle();
    end
    alloc_valid <= 1'b0;
    if (exp_valid_count != ENTRIES)
      fail("the table did not fill up");
  endtask

  // Free one block with a correct resolution while an allocation waits to take its number
  task automatic free_and_reallocate(input int block);
    clear_resolutions();
    add_resolution($urandom_range(0, 3), block, lowest_slot(be_pending[block]), 1'b0);
    apply_resolutions();
    if (exp_restore_valid)
      alloc_valid <= 1'b0;
    else
      drive_alloc(4'(1 << $urandom_range(0, 3)), random_snapshot(), random_repair());
    next_cycle();
  endtask

  // Select every entry with all others valid, first with the ages ascending with the entry
  // number and then descending, so squash_mask shows both orders of every pair
  task automatic age_sweep();
    phase("age sweep, ages ascending with the entry number");
    drain();
    refill();
    for (int block = 0; block < ENTRIES - 1; block++) begin
      resolve_one(block, lowest_slot(be_pending[block]), 1'b1);
      run_idle(3);
      refill();
    end

    // Move every entry but the highest to the young end, highest first
    phase("age sweep, ages descending with the entry number");
    for (int block = ENTRIES - 2; block >= 0; block--)
      free_and_reallocate(block);
    refill();
    for (int block = ENTRIES - 1; block >= 1; block--) begin
      resolve_one(block, lowest_slot(be_pending[block]), 1'b1);
      run_idle(3);
      refill();
      for (int younger = block - 1; younger >= 0; younger--)
        free_and_reallocate(younger);
      refill();
    end
    drain();
  endtask

  task automatic test_full();
    int block;
    int order [$];
    int blocks [$];
    int slot_60;
    int slot_12;

    phase("fill the table");
    fill_blocks(ENTRIES + 20, 3);
    if (exp_valid_count != ENTRIES)
      fail($sformatf("%0d entries valid with the table full, expected %0d", exp_valid_count, ENTRIES));
    reg_read(6'h02);
    reg_read(6'h08);

    // Hold an allocation and free one block: its number is offered again
    phase("free block 37");
    drive_alloc(4'b0001, random_snapshot(), random_repair());
    repeat (20) next_cycle();
    reg_flush();
    resolve_slots(37, 4'hf);
    for (int n = 0; n < 6; n++) begin
      next_cycle();
      if (seen_alloc_transfer && seen_alloc_block != 7'd37)
        fail($sformatf("block %0d allocated, expected 37", seen_alloc_block));
    end
    if (ent_state[37] == FREE)
      fail("block 37 was not allocated again");

    // Free two blocks in one cycle: the lower number is offered first
    phase("free blocks 60 and 12 together");
    drive_alloc(4'b0011, random_snapshot(), random_repair());
    slot_60 = lowest_slot(be_pending[60]);
    slot_12 = lowest_slot(be_pending[12]);
    resolve_slots(60, be_pending[60] & ~(4'd1 << slot_60));
    resolve_slots(12, be_pending[12] & ~(4'd1 << slot_12));
    clear_resolutions();
    add_resolution(0, 60, slot_60, 1'b0);
    add_resolution(1, 12, slot_12, 1'b0);
    apply_resolutions();
    blocks.delete();
    for (int n = 0; n < 10; n++) begin
      next_cycle();
      if (seen_alloc_transfer)
        blocks.push_back(int'(seen_alloc_block));
    end
    if (blocks.size() != 2 || blocks[0] != 12 || blocks[1] != 60)
      fail($sformatf("blocks %p allocated after freeing 12 and 60", blocks));

    // A mispredict in the middle of the age order frees the younger half
    phase("mispredict in the middle of a full table");
    run_idle(2);
    blocks_by_age(order);
    block = order[order.size() / 2];
    resolve_one(block, lowest_slot(be_pending[block]), 1'b1);
    run_idle(10);
    k_branches = 0;
    k_alloc_pct = 100;
    k_resolve_pct = 50;
    run_random(60);
    drain();

    phase("full table with blocks freed in random order");
    scramble_ages(6000);
    age_sweep();

    phase("every entry with one branch in every slot");
    for (int rotation = 0; rotation < 4; rotation++)
      sweep_entries(rotation);
  endtask

  task automatic test_burst();
    int order [$];
    int port;
    longint first;
    longint last;
    longint restores;

    phase("restores on every cycle, full chain");
    fill_blocks(40, 3);
    restore_chain(400, 0, first, last, restores);
    if (restores != last - first + 1)
      fail($sformatf("%0d restores in %0d cycles of a back-to-back chain", restores, last - first + 1));
    drain();

    phase("restore chains with gaps");
    repeat (4) begin
      fill_blocks($urandom_range(10, 60), 0);
      restore_chain($urandom_range(3, 60), 20, first, last, restores);
      drain();
    end

    // Several mispredicts in one cycle: the oldest block and the lowest slot win
    phase("mispredicts meeting in one cycle");
    repeat (12) begin
      fill_blocks(20, 1);
      blocks_by_age(order);
      order.shuffle();
      clear_resolutions();
      add_resolution(0, order[0], 3, 1'b1);
      add_resolution(1, order[0], 1, 1'b1);
      add_resolution(2, order[1], $urandom_range(0, 3), 1'b1);
      add_resolution(3, order[2], $urandom_range(0, 3), 1'(($urandom_range(0, 1))));
      apply_resolutions();
      next_cycle();
      restore_chain($urandom_range(1, 6), 0, first, last, restores);
      drain();
    end

    // Mispredicts with correct resolutions of other slots alongside
    phase("mispredicts with correct resolutions alongside");
    repeat (6) begin
      fill_blocks(30, 1);
      blocks_by_age(order);
      for (int n = order.size() - 1; n >= 1; n--) begin
        clear_resolutions();
        add_resolution(0, order[n], 2, 1'b1);
        add_resolution(1, order[n], 0, 1'b0);
        port = 2;
        if (be_pending[order[n - 1]][3])
          add_resolution(port, order[n - 1], 3, 1'b0);
        apply_resolutions();
        next_cycle();
      end
      run_idle(8);
      drain();
    end
  endtask

  task automatic test_meet();
    int older;
    int target;
    int block;

    for (int variant = 0; variant < 24; variant++) begin
      phase($sformatf("allocation and select, variant %0d", variant));
      allocate(4'b0101, older);
      allocate(4'b0011, target);
      if (variant % 2 == 1)
        allocate(4'b1000, block);
      run_idle(2);

      // Mispredict in cycle 0, with allocations offered in cycle 0 or 1
      clear_resolutions();
      add_resolution(variant % 4, target, variant % 3 == 0 ? 0 : 1, 1'b1);
      apply_resolutions();
      case (variant % 6)
        0: drive_alloc(4'b0001, random_snapshot(), random_repair());
        1: drive_alloc(4'b0000, random_snapshot(), random_repair());
        default: alloc_valid <= 1'b0;
      endcase
      next_cycle();
      case (variant % 6)
        2: drive_alloc(4'b0110, random_snapshot(), random_repair());
        3: drive_alloc(4'b0000, random_snapshot(), random_repair());
        4: drive_alloc(4'b1111, random_snapshot(), random_repair());
        default: alloc_valid <= 1'b0;
      endcase
      next_cycle();

      // Hold an allocation from cycle 2; it may only be taken in cycle 7
      if (variant % 3 != 2)
        drive_alloc(4'b0001, random_snapshot(), random_repair());
      else
        alloc_valid <= 1'b0;
      for (int n = 2; n <= 7; n++) begin
        next_cycle();
        if (seen_alloc_transfer && n != 7)
          fail($sformatf("allocation taken in cycle %0d of a mispredict", n));
      end
      run_idle(2);
      drain();
    end
  endtask

  task automatic test_review();
    int block;
    int other;
    int younger;
    int first;

    // One-branch blocks whose only branch mispredicts never leak
    phase("single-branch blocks mispredicted, ENTRIES + 10 times");
    for (int n = 0; n < ENTRIES + 10; n++) begin
      allocate(4'(1 << (n % 4)), block);
      resolve_one(block, n % 4, 1'b1);
      // Now and then offer the next block in cycle 1, where the select drops it
      if (n % 8 != 7)
        run_idle(5);
    end
    run_idle(10);
    if (exp_valid_count != 0)
      fail("single-branch blocks left valid");
    reg_read(6'h02);
    run_idle(20);

    // Mispredict X, then an older Y two cycles later, with an allocation held from cycle 2
    phase("mispredict X then an older Y two cycles later");
    repeat (4) begin
      allocate(4'b0011, other);
      allocate(4'b0110, block);
      run_idle(2);
      resolve_one(block, 2, 1'b1);
      next_cycle();
      clear_resolutions();
      add_resolution(1, other, 1, 1'b1);
      apply_resolutions();
      drive_alloc(4'b0001, random_snapshot(), random_repair());
      for (int n = 2; n <= 9; n++) begin
        next_cycle();
        if (seen_alloc_transfer && n != 9)
          fail($sformatf("allocation taken in cycle %0d after X", n));
      end
      run_idle(4);
      drain();
    end

    // Mispredict in slot 0 kills slot 2; stale slot 2 traffic has no effect on the reused block
    phase("slot 0 mispredict, stale slot 2 traffic, block reused");
    for (int variant = 0; variant < 4; variant++) begin
      allocate(4'b0101, block);
      run_idle(1);
      resolve_one(block, 0, 1'b1);
      if (variant == 0)
        resolve_one(block, 2, 1'b0);
      else
        next_cycle();
      next_cycle();
      // The latest legal time for stale traffic is the cycle of squash_valid
      if (variant == 1)
        resolve_one(block, 2, 1'b0);
      if (variant == 2)
        resolve_one(block, 2, 1'b1);
      first = block;
      allocate(4'b0100, block);
      if (block != first)
        fail($sformatf("block %0d allocated after freeing %0d", block, first));
      run_idle(3);
      drain();
    end

    // Resolutions in flight for a block being squashed are dropped
    phase("resolutions of a squashed block in flight");
    repeat (3) begin
      allocate(4'b0011, other);
      allocate(4'b1111, younger);
      run_idle(2);
      clear_resolutions();
      add_resolution(0, other, 0, 1'b1);
      add_resolution(1, younger, 0, 1'b0);
      apply_resolutions();
      next_cycle();
      resolve_one(younger, 1, 1'b1);
      resolve_one(younger, 2, 1'b0);
      run_idle(8);
      drain();
    end
  endtask

  task automatic test_fill();
    k_alloc_pct = 40;
    k_resolve_pct = 40;
    k_mispredict_permille = 30;
    reg_random = 1'b1;
    phase("fill bus under traffic");
    run_random(300);
    phase("fill bus through a clk reset");
    clk_reset(6);
    run_random(40);
    phase("fill bus through a reg_clk reset");
    reg_random = 1'b0;
    reg_push(R_RESET, '0, '0, 6);
    run_random(60);
    reg_flush();
    phase("fill bus through both resets at once");
    reg_push(R_RESET, '0, '0, 8);
    clk_reset(10);
    run_random(80);
    reg_flush();
    reg_random = 1'b1;
    run_random(200);
    drain();
  endtask

  task automatic test_random();
    longint first;
    longint last;
    longint restores;
    reg_random = 1'b1;
    for (int n = 0; n < 24; n++) begin
      k_alloc_pct = $urandom_range(0, 100);
      k_hold_pct = $urandom_range(0, 100);
      k_branches = $urandom_range(0, 3);
      k_resolve_pct = $urandom_range(10, 100);
      k_resolve_max = $urandom_range(1, 4);
      k_mispredict_permille = $urandom_range(0, 4) == 0 ? 300 : $urandom_range(0, 80);
      k_oldest_first = 1'($urandom_range(0, 1));
      phase($sformatf("random phase %0d: alloc %0d%%, resolve %0d%% on %0d ports, mispredict %0d per mille",
                      n, k_alloc_pct, k_resolve_pct, k_resolve_max, k_mispredict_permille));
      run_random($urandom_range(200, 700));
      if (n == 12) begin
        phase("clk reset in the middle of random traffic");
        clk_reset($urandom_range(4, 12));
      end
      if (n == 8 || n == 17) begin
        phase("chain of restores");
        k_alloc_pct = 100;
        run_random(40);
        restore_chain($urandom_range(4, 40), 10, first, last, restores);
      end
      if (n == 20) begin
        phase("full table with blocks freed in random order");
        scramble_ages(3000);
      end
    end
    drain();
  endtask

  // Rebuild vectors from the reference model
  logic [1423:0] vectors [VECTOR_LIMIT];

  task automatic test_vectors();
    int count;
    int driven;
    int block;
    int port;
    logic [1423:0] line;
    logic [511:0] snapshot;
    logic [255:0] repair;
    logic [3:0] branches;
    logic [1:0] slot;
    restore_t expected_restore;
    repair_t expected_repair;

    for (int n = 0; n < VECTOR_LIMIT; n++)
      vectors[n] = '1;
    $readmemh("tests/cases/rebuild_vectors.hex", vectors);
    count = 0;
    while (count < VECTOR_LIMIT && vectors[count] !== '1)
      count++;
    phase($sformatf("%0d rebuild vectors read", count));
    if (count < 300)
      fail($sformatf("only %0d rebuild vectors", count));

    // The bench's own functions against the model, then the design against both
    driven = 0;
    for (int n = 0; n < count; n++) begin
      line = vectors[n];
      snapshot = line[1423:912];
      repair = line[911:656];
      branches = line[655:652];
      slot = line[649:648];
      expected_restore = {line[631:224], line[223:192], line[190:180]};
      expected_repair = {line[176], line[173:164], line[161:156], line[155:108], line[107:104],
                         line[103:76], line[75:20], line[19:16], line[15:12], line[9:0]};
      if (rebuild(snapshot, branches, slot, line[644], line[641:632]) !== expected_restore)
        fail($sformatf("vector %0d: the bench's rebuild differs from the model", n));
      if (repair_packet(repair, branches, slot, line[644], line[641:632]) !== expected_repair)
        fail($sformatf("vector %0d: the bench's repair packet differs from the model", n));
      if (!branches[slot])
        continue;

      // Allocate with the reserved bits cleared, as the fetch unit writes them
      snapshot[511:507] = '0;
      repair[255:214] = '0;
      manual();
      drive_alloc(branches, snapshot, repair);
      do next_cycle(); while (!seen_alloc_transfer);
      block = int'(seen_alloc_block);
      alloc_valid <= 1'b0;

      // Mispredict the slot and resolve the older branches in the same cycle
      clear_resolutions();
      add_resolution(0, block, int'(slot), 1'b1);
      drv_taken[0] = line[644];
      drv_hash[9:0] = line[641:632];
      port = 1;
      for (int older = 0; older < int'(slot); older++)
        if (branches[older])
          add_resolution(port++, block, older, 1'b0);
      apply_resolutions();
      next_cycle();
      for (int n_wait = 0; n_wait < 8 && !seen_restore_valid; n_wait++)
        next_cycle();
      if (!seen_restore_valid) begin
        fail($sformatf("vector %0d: no restore", n));
      end else begin
        if (seen_restore !== expected_restore)
          fail($sformatf("vector %0d: restore outputs differ from the vector", n));
        if (seen_repair !== expected_repair)
          fail($sformatf("vector %0d: repair outputs differ from the vector", n));
      end
      driven++;
    end
    phase($sformatf("%0d vectors checked, %0d driven through the design", count, driven));
    run_idle(10);
  endtask

  // Allocate every entry with one branch, in slot (entry + rotation) mod 4, then resolve them all
  task automatic sweep_entries(input int rotation);
    int block;
    for (int n = 0; n < ENTRIES; n++) begin
      allocate(4'(1 << ((n + rotation) % 4)), block);
      if (block != n)
        fail($sformatf("block %0d allocated in the sweep, expected %0d", block, n));
    end
    run_idle(4);
    if (alloc_ready)
      fail("alloc_ready high with every entry allocated");
    drain();
  endtask

  // Check that nothing leaked: read STATUS and the counters, then sweep the entries twice
  task automatic final_sweep();
    phase("final sweep of the register map and the entries");
    drain();
    for (int address = 0; address <= 8; address++)
      reg_read(6'(address));
    reg_flush();
    sweep_entries($urandom_range(0, 3));
    sweep_entries($urandom_range(0, 3));
    reg_read(6'h02);
    reg_flush();
  endtask

  // Watchdog
  initial begin
    #200us;
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // Main sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    stale_resolution = $test$plusargs("stale_resolution");
    void'($urandom(seed));
    clear_unit();
    for (int r = 0; r < RING; r++)
      en_ring[r] = 2'd1;
    for (int k = 0; k < COUNTERS; k++) begin
      cum_def[k] = 0;
      cum_pos[k] = 0;
      cum_def_hist[k][0] = 0;
      cum_pos_hist[k][0] = 0;
      base_def_value[k] = 0;
      base_pos_value[k] = 0;
      prev_def_value[k] = 0;
      prev_pos_value[k] = 0;
    end
    predict();
    $display("hru_tb: test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    // Power-on reset of both domains
    #20.3;
    reg_rst_n = 1'b1;
    #2.1;
    rst_n = 1'b1;
    wait_out_of_reset();
    while (reg_in_reset)
      @(reg_stepped);
    fork
      register_master();
    join_none
    next_cycle();
    manual();
    phase("out of reset");

    case (test_name)
      "workload": test_workload();
      "reset": test_reset();
      "regreset": test_regreset();
      "regs": test_regs();
      "full": test_full();
      "burst": test_burst();
      "meet": test_meet();
      "review": test_review();
      "fill": test_fill();
      "random": test_random();
      "vectors": test_vectors();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    reg_random = 1'b0;
    reg_flush();
    final_sweep();

    $display("FIGURE cycles %0d", cyc);
    $display("summary: %0d allocations, %0d resolutions, %0d squashes, %0d restores, %0d register reads, %0d register writes",
             stat_alloc, stat_resolve, stat_squash, stat_restore, stat_reg_reads, stat_reg_writes);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
