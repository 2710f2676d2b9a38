`timescale 1ns/1ps

module icn_tb;

  localparam int CORES = 64;
  localparam int BANKS = 64;
  localparam int WORDS = 1024;
  localparam int TAGS = 16;
  localparam int RECORDS = 16384;
  localparam int OUTPUTS = 192;

  // register map
  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] ENABLE0 = 12'h010;
  localparam logic [11:0] NACK_COUNT1 = 12'h040;

  // latency of the interface, in clk cycles
  localparam int REQUEST_CYCLES = 7;
  localparam int RESPONSE_CYCLES = 7;
  localparam int BANK_CYCLES = 2;
  localparam int LATENCY_LIMIT = 7;
  // a core port learns whether the request it issued at edge e was granted in cycle e+9, and the
  // nacked entry issues again two edges later
  localparam int RESULT_CYCLES = 9;
  localparam int REPLAY_CYCLES = RESULT_CYCLES + 2;
  // a switch nacks followers on an (input, output) pair for 9 cycles after a nack there, so paced
  // requests reach the last cycle of the window that the request before them opened
  localparam int WINDOW_CYCLES = 9;
  localparam int PACE_CYCLES = WINDOW_CYCLES;
  // older requests wait behind the disabled banks through more than one token choice
  localparam int AGE_WAIT = 8 * REPLAY_CYCLES;
  // a follower issues at the edge after its lead's result at the soonest
  localparam int LEAD_GAP_CYCLES = RESULT_CYCLES + 1;

  // reset timing, in cycles of the reset's own clock
  localparam int RESET_ASSERT_CYCLES = 3;
  localparam int RESET_RELEASE_CYCLES = 4;
  // test mode bypasses the two synchronizer flip-flops and leaves the two register stages
  localparam int TEST_RELEASE_CYCLES = 2;
  localparam real MAIN_RESET_NS = 50.0;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real APB_RESET_NS = 50.0;
  localparam int APB_TIMEOUT = 40;

  // configuration pipeline, in clk edges after the edge at which the register block performs an
  // access
  localparam int HOLD_EDGES = 5;
  localparam int ENABLE_EDGES = 4;
  localparam int IDLE_LAG = 6;
  localparam int COUNT_EDGES = 8;
  localparam int HISTORY = 1024;

  // throughput required by the specification
  localparam real PERMUTATION_REQUIRED = 0.6;
  localparam real RANDOM_REQUIRED = 0.3;

  // response time bounds, acceptance to response
  // the specification bounds a periodic victim at five replays, since it grows older than the
  // fresh competitors. a replay is allowed 3 cycles over its nominal 11.
  localparam int VICTIM_BOUND = REQUEST_CYCLES + 5 * (REPLAY_CYCLES + 3) + BANK_CYCLES +
                                RESPONSE_CYCLES;
  // every request on enabled outputs, from acceptance or from the enable that frees its path
  localparam int RESPONSE_BOUND = 859;

  // token slots
  localparam int SLOTS = 64;
  localparam int TOKEN_LEAD = RESULT_CYCLES + 2;

  // ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [35:0] scan_in = '0;
  wire [35:0] scan_out;

  wire [CORES-1:0] core_req_valid;
  wire [CORES-1:0] core_req_ready;
  wire [CORES-1:0] core_req_write;
  wire [16*CORES-1:0] core_req_addr;
  wire [32*CORES-1:0] core_req_wdata;
  wire [4*CORES-1:0] core_req_strb;
  wire [4*CORES-1:0] core_req_tag;
  wire [CORES-1:0] core_rsp_valid;
  wire [32*CORES-1:0] core_rsp_rdata;
  wire [4*CORES-1:0] core_rsp_tag;

  wire [BANKS-1:0] bank_req_valid;
  wire [BANKS-1:0] bank_req_write;
  wire [10*BANKS-1:0] bank_req_addr;
  wire [32*BANKS-1:0] bank_req_wdata;
  wire [4*BANKS-1:0] bank_req_strb;
  wire [6*BANKS-1:0] bank_req_source;
  wire [4*BANKS-1:0] bank_req_tag;
  wire [32*BANKS-1:0] bank_rsp_rdata;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  icn_top dut (.*);

  // per-port views
  logic drive_valid [CORES];
  logic drive_write [CORES];
  logic [15:0] drive_addr [CORES];
  logic [31:0] drive_wdata [CORES];
  logic [3:0] drive_strb [CORES];
  logic [3:0] drive_tag [CORES];
  logic [31:0] drive_rdata [BANKS];

  wire [31:0] rsp_rdata [CORES];
  wire [3:0] rsp_tag [CORES];
  wire [9:0] bank_addr [BANKS];
  wire [31:0] bank_wdata [BANKS];
  wire [3:0] bank_strb [BANKS];
  wire [5:0] bank_source [BANKS];
  wire [3:0] bank_tag [BANKS];

  for (genvar i = 0; i < CORES; i++) begin : g_core
    assign core_req_valid[i] = drive_valid[i];
    assign core_req_write[i] = drive_write[i];
    assign core_req_addr[16*i +: 16] = drive_addr[i];
    assign core_req_wdata[32*i +: 32] = drive_wdata[i];
    assign core_req_strb[4*i +: 4] = drive_strb[i];
    assign core_req_tag[4*i +: 4] = drive_tag[i];
    assign rsp_rdata[i] = core_rsp_rdata[32*i +: 32];
    assign rsp_tag[i] = core_rsp_tag[4*i +: 4];
  end

  for (genvar i = 0; i < BANKS; i++) begin : g_bank
    assign bank_rsp_rdata[32*i +: 32] = drive_rdata[i];
    assign bank_addr[i] = bank_req_addr[10*i +: 10];
    assign bank_wdata[i] = bank_req_wdata[32*i +: 32];
    assign bank_strb[i] = bank_req_strb[4*i +: 4];
    assign bank_source[i] = bank_req_source[6*i +: 6];
    assign bank_tag[i] = bank_req_tag[4*i +: 4];
  end

  int errors = 0;
  longint cycle = 0;
  longint pclk_cycle = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= 400) begin
      $display("BENCH FAIL: %0d errors, run stopped", errors);
      $finish;
    end
  endfunction

  // xorshift keeps the sequence the same in every simulator
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % limit);
  endfunction

  // clocks
  real clk_period_ns = 0.943;
  real clk_high_ns;
  real clk_low_ns;
  realtime clk_last_edge = 0.0;
  realtime clk_last_rise = 0.0;
  realtime clk_next_edge = 0.0;
  realtime pclk_last_edge = 0.0;
  realtime pclk_next_edge = 0.0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk_high_ns = $floor(clk_period_ns * 500.0) / 1000.0;
    clk_low_ns = clk_period_ns - clk_high_ns;
    forever begin
      clk_next_edge = $realtime + clk_low_ns;
      #(clk_low_ns);
      cycle++;
      clk = 1'b1;
      clk_last_edge = $realtime;
      clk_last_rise = $realtime;
      clk_next_edge = $realtime + clk_high_ns;
      #(clk_high_ns);
      clk = 1'b0;
      clk_last_edge = $realtime;
    end
  end

  // pclk starts out of phase with clk
  initial begin
    pclk_next_edge = 0.3;
    #0.3;
    forever begin
      pclk_cycle++;
      pclk = 1'b1;
      pclk_last_edge = $realtime;
      pclk_next_edge = $realtime + 5.0;
      #5.0;
      pclk = 1'b0;
      pclk_last_edge = $realtime;
      pclk_next_edge = $realtime + 5.0;
      #5.0;
    end
  end

  // asynchronous inputs change at least 60 ps from any clock edge, so that the cycle in which a
  // synchronizer sees them is known
  function automatic bit near_edge();
    realtime now = $realtime;
    return (now - clk_last_edge < 0.06) || (clk_next_edge - now < 0.06) ||
           (now - pclk_last_edge < 0.06) || (pclk_next_edge - now < 0.06);
  endfunction

  task automatic off_edges();
    while (near_edge())
      #0.05;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic random_moment();
    @(posedge clk);
    #(clk_period_ns * real'(random_below(80) + 10) / 100.0);
    off_edges();
  endtask

  // traffic settings
  typedef enum int {IDLE, PERMUTE, UNIFORM, HOTSPOT, FIXED, ALTERNATE, PACED, SINGLE, SPIN, MIXED,
                    SWEEP} pattern_t;

  pattern_t pattern [CORES];
  int offer_percent [CORES];
  int fixed_bank [CORES];
  int detour_percent = 0;
  int stream_phase = 0;
  int parity [CORES];
  int core_bound [CORES];
  int hot_banks [BANKS];
  int hot_count = 1;
  int write_percent = 50;
  int own_read_percent = 50;
  int word_span = 16;
  bit junk_when_stalled = 1'b0;
  int latency_bound = RESPONSE_BOUND;
  int spin_bank = 22;
  logic [9:0] spin_word = 10'd176;
  int hot_percent = 40;
  int sweep_order [CORES][BANKS];
  int sweep_next [CORES];
  bit exact_latency = 1'b0;
  bit engine_on = 1'b0;

  // request waiting at each core
  bit pending_valid [CORES];
  int pending_bank [CORES];
  bit pending_write [CORES];
  logic [15:0] pending_addr [CORES];
  logic [31:0] pending_wdata [CORES];
  logic [3:0] pending_strb [CORES];
  logic [3:0] pending_tag [CORES];
  int next_tag [CORES];
  logic [31:0] core_pattern [CORES];

  // scoreboard
  int record_core [RECORDS];
  int record_bank [RECORDS];
  logic [3:0] record_tag [RECORDS];
  bit record_write [RECORDS];
  logic [15:0] record_addr [RECORDS];
  logic [31:0] record_wdata [RECORDS];
  logic [3:0] record_strb [RECORDS];
  longint record_accept [RECORDS];
  longint record_arrive [RECORDS];
  logic [31:0] record_bank_data [RECORDS];
  bit record_live [RECORDS];
  bit record_discard [RECORDS];
  bit record_late [RECORDS];
  bit record_expect_valid [RECORDS];
  logic [31:0] record_expect [RECORDS];
  int record_bound [RECORDS];
  longint record_from [RECORDS];
  bit record_blocked [RECORDS];
  int next_record = 0;
  int live_records = 0;

  int arrive_queue [CORES][$];
  int respond_queue [CORES][$];
  int tag_count [CORES][TAGS];
  int tag_bank [CORES][TAGS];
  int core_live [CORES];

  // bank contents, and each core's view of its own words
  logic [31:0] memory [BANKS][WORDS];
  logic [31:0] shadow [BANKS][WORDS];
  logic [31:0] pipe_data [BANKS][4];
  bit pipe_valid [BANKS][4];

  // statistics
  longint accepted_total = 0;
  longint answered_total = 0;
  longint discarded_total = 0;
  longint discarded_answered = 0;
  longint throttled_total = 0;
  longint core_accepted [CORES];
  longint last_accept [CORES];
  int last_record [CORES];
  longint core_answered [CORES];
  int core_latency_max [CORES];
  longint window_accepted = 0;
  longint window_cycles = 0;
  bit window_open = 1'b0;
  int request_latency_max = 0;
  int phase_wait_max = 0;
  int bank_wait_max [BANKS];
  longint bank_requests [BANKS];
  int response_latency_max = 0;
  int total_latency_max = 0;
  int busy_sure [HISTORY];
  int busy_maybe [HISTORY];
  longint ready_low_from = -1;
  bit ready_tracing = 1'b0;
  logic [CORES-1:0] ready_traced;
  longint ready_changed = -1;

  // requests that a core offers from a given cycle on
  longint offer_from [CORES];
  int offer_bank [CORES];
  bit offer_write [CORES];
  longint ready_low_since [CORES];
  bit pair_seen [CORES][BANKS];

  // output enables as written
  bit enable_mirror [OUTPUTS];
  bit path_open [CORES][BANKS];

  // bounds of the bench's own long loops, kept in variables so that the compiler does not unroll
  // them into every place that the tasks are inlined
  int loop_cores = CORES;
  int loop_banks = BANKS;

  // hold as written
  bit expect_hold = 1'b0;
  longint hold_from_cycle = 0;

  // the slot counter reads 0 in the first cycle out of reset
  longint slot_origin = 0;

  // main reset episode
  bit main_episode = 1'b0;
  longint main_fall = 0;
  longint main_rise = -1;
  bit episode_marked = 1'b0;
  bit episode_purged = 1'b0;
  longint episode_discards = 0;
  longint main_clear_cycle = 0;
  longint first_ready_cycle = -1;
  longint first_cycle_accepts = 0;
  bit powered = 1'b0;

  // apb reset episode
  bit apb_episode = 1'b0;
  longint apb_fall = 0;
  longint apb_rise = -1;

  longint watchdog_cycles = 20000;

  // routing
  function automatic int permuted_bank(input int core);
    return 16 * (core % 4) + 4 * (core / 16) + (core / 4) % 4;
  endfunction

  // four phases give every switch input every output once, with every output taken in each phase
  function automatic int phase_bank(input int core, input int phase);
    return 16 * ((core % 4 + phase) % 4) + 4 * ((core / 16 + phase) % 4) +
           ((core / 4) % 4 + phase) % 4;
  endfunction

  // a core that differs in one digit, c0, c2 or c1, shares exactly stage 1, 2 or 3 of a phase_bank
  // path with this core, so a detour to its bank collides at that stage alone
  function automatic int neighbour(input int core);
    int digit = random_below(3);
    int step = 1 + random_below(3);
    int weight = digit == 0 ? 1 : digit == 1 ? 16 : 4;
    int value = (core / weight) % 4;
    return core + weight * ((value + step) % 4 - value);
  endfunction

  // on even offers half of the cores detour to the bank of a partner one digit away, so every stream
  // of the other half meets exactly one detour, at the stage of that digit. the odd offer after it
  // carries the streams' followers alone. shift and role run through every partner.
  function automatic int paced_bank(input int core);
    int offer = int'(cycle / PACE_CYCLES);
    int round = offer / 2;
    int weight = round % 3 == 0 ? 1 : round % 3 == 1 ? 16 : 4;
    int shift = 1 + (round / 3) % 3;
    bit swap = (round / 9) % 2 == 1;
    int value = (core / weight) % 4;
    bit first;
    int partner;
    if (offer % 2 == 1)
      return fixed_bank[core];

    // detouring values for each shift, the others under swap: {0, 2}, {0, 1} and {1, 3}
    first = shift == 1 ? value % 2 == 0 : shift == 2 ? value < 2 : value % 2 == 1;
    if (first == swap)
      return fixed_bank[core];
    partner = core + weight * ((value + (swap ? 4 - shift : shift)) % 4 - value);
    return phase_bank(partner, stream_phase);
  endfunction

  // two cores of different stage-3 inputs share each bank, and stages 1 and 2 stay conflict-free
  function automatic int pair_bank(input int core, input int offset);
    return 16 * (core % 4) + 4 * (core / 16) + (core / 4) % 4 / 2 + offset;
  endfunction

  function automatic int stage_output(input int stage, input int core, input int bank);
    case (stage)
      1: return 16 * (core / 16) + 4 * ((core / 4) % 4) + bank / 16;
      2: return 64 + 16 * (bank / 16) + 4 * ((core / 4) % 4) + (bank / 4) % 4;
      default: return 128 + bank;
    endcase
  endfunction

  function automatic bit path_enabled(input int core, input int bank);
    for (int stage = 1; stage <= 3; stage++) begin
      if (!enable_mirror[stage_output(stage, core, bank)])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void refresh_paths();
    for (int c = 0; c < loop_cores; c++)
      for (int b = 0; b < loop_banks; b++)
        path_open[c][b] = path_enabled(c, b);
  endfunction

  // first cycle from the given one in which the core chooses its token entry
  function automatic longint next_choice(input int core, input longint from);
    longint slot = (from - slot_origin) % SLOTS;
    longint target = longint'((core - TOKEN_LEAD + SLOTS) % SLOTS);
    return from + (target - slot + SLOTS) % SLOTS;
  endfunction

  // a core that holds one entry replays it 11 cycles after each nacked attempt. a choice in the
  // cycle before the attempt or while it is in flight moves the replay to the token cycle, where
  // it carries age 63.
  function automatic longint replay_edge(input int core, input longint accepted, input longint issue,
                                         output bit token);
    longint choice = next_choice(core, issue - 1 > accepted + 1 ? issue - 1 : accepted + 1);
    token = choice <= issue + RESULT_CYCLES;
    return token ? choice + TOKEN_LEAD + 1 : issue + REPLAY_CYCLES;
  endfunction

  function automatic int decide_offset(input int stage);
    return stage == 1 ? 0 : stage == 2 ? 3 : 5;
  endfunction

  // issue edge of the first attempt of a lone entry that meets the stage after it was enabled
  function automatic longint enabled_attempt(input int core, input longint accepted, input int stage,
                                             input longint enabled, output int nacks,
                                             output bit token);
    longint issue = accepted + 1;
    nacks = 0;
    token = 1'b0;
    while (issue + decide_offset(stage) < enabled) begin
      issue = replay_edge(core, accepted, issue, token);
      nacks++;
    end
    return issue;
  endfunction

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data,
                                        input logic [3:0] strobes);
    logic [31:0] result = old;
    for (int i = 0; i < 4; i++)
      if (strobes[i])
        result[8*i +: 8] = data[8*i +: 8];
    return result;
  endfunction

  // a tag is reused only for the same bank, so that per (core, bank) order makes every match exact
  function automatic int pick_tag(input int core, input int bank);
    for (int i = 0; i < TAGS; i++) begin
      int tag = (next_tag[core] + i) % TAGS;
      if (tag_count[core][tag] == 0 || tag_bank[core][tag] == bank)
        return tag;
    end
    return -1;
  endfunction

  function automatic int choose_bank(input int core);
    case (pattern[core])
      UNIFORM: return random_below(BANKS);
      HOTSPOT: return hot_banks[random_below(hot_count)];
      MIXED: return random_below(100) < hot_percent ? hot_banks[0] : random_below(BANKS);
      default: begin
        if (detour_percent > 0 && random_below(100) < detour_percent)
          return phase_bank(neighbour(core), stream_phase);
        return fixed_bank[core];
      end
    endcase
  endfunction

  function automatic bit form_request(input int core, input int bank, input bit write);
    int tag = pick_tag(core, bank);
    logic [3:0] word;
    logic [31:0] bits;
    if (tag < 0) begin
      throttled_total++;
      return 1'b0;
    end
    word = 4'(random_below(word_span));
    bits = random32();
    pending_valid[core] = 1'b1;
    pending_bank[core] = bank;
    pending_write[core] = write;
    pending_tag[core] = 4'(tag);
    next_tag[core] = (tag + 1) % TAGS;
    if (write || random_below(100) < own_read_percent)
      pending_addr[core] = {6'(core), word, 6'(bank)};
    else
      pending_addr[core] = {bits[25:16], 6'(bank)};
    pending_wdata[core] = random32();
    pending_strb[core] = bits[4] ? 4'hF : bits[3:0];
    return 1'b1;
  endfunction

  // every field changes in every cycle, and the write data inverts
  function automatic void form_workload(input int core);
    int bank = permuted_bank(core);
    bit write = cycle[0];
    int tag = pick_tag(core, bank);
    pending_valid[core] = tag >= 0;
    pending_bank[core] = bank;
    pending_write[core] = write;
    pending_tag[core] = 4'(tag);
    pending_wdata[core] = write ? core_pattern[core] : ~core_pattern[core];
    pending_strb[core] = write ? 4'hF : 4'h0;
    pending_addr[core] = write ? {6'(core), 4'b0101, 6'(bank)} : {~6'(core), 4'b1010, 6'(bank)};
    if (tag >= 0)
      next_tag[core] = (tag + 1) % TAGS;
    else
      throttled_total++;
  endfunction

  function automatic int allocate_record();
    for (int i = 0; i < RECORDS; i++) begin
      int id = (next_record + i) % RECORDS;
      if (!record_live[id]) begin
        next_record = (id + 1) % RECORDS;
        return id;
      end
    end
    $display("BENCH FAIL: scoreboard full");
    $finish;
    return -1;
  endfunction

  function automatic void accept(input int core);
    int id = allocate_record();
    int bank = pending_bank[core];
    logic [9:0] word = pending_addr[core][15:6];
    bit owned = pending_addr[core][15:10] == 6'(core);
    if (id < 0)
      return;
    record_core[id] = core;
    record_bank[id] = bank;
    record_tag[id] = pending_tag[core];
    record_write[id] = pending_write[core];
    record_addr[id] = pending_addr[core];
    record_wdata[id] = pending_wdata[core];
    record_strb[id] = pending_strb[core];
    record_accept[id] = cycle;
    record_arrive[id] = -1;
    record_live[id] = 1'b1;
    record_late[id] = 1'b0;
    record_discard[id] = main_episode && cycle >= main_fall;
    record_bound[id] = core_bound[core] >= 0 ? core_bound[core] : latency_bound;
    record_from[id] = cycle;
    record_blocked[id] = !path_open[core][bank];
    record_expect_valid[id] = 1'b0;
    if (pending_write[core]) begin
      if (owned)
        shadow[bank][word] = merge(shadow[bank][word], pending_wdata[core], pending_strb[core]);
    end else if (owned) begin
      record_expect_valid[id] = 1'b1;
      record_expect[id] = shadow[bank][word];
    end
    tag_count[core][pending_tag[core]]++;
    tag_bank[core][pending_tag[core]] = bank;
    arrive_queue[core].push_back(id);
    core_live[core]++;
    live_records++;
    accepted_total++;
    core_accepted[core]++;
    last_accept[core] = cycle;
    last_record[core] = id;
    if (window_open)
      window_accepted++;
  endfunction

  function automatic void release_record(input int id);
    int core = record_core[id];
    tag_count[core][record_tag[id]]--;
    record_live[id] = 1'b0;
    core_live[core]--;
    live_records--;
  endfunction

  // a main reset discards every request in flight
  function automatic void purge_records();
    for (int c = 0; c < CORES; c++) begin
      foreach (arrive_queue[c][i]) begin
        record_live[arrive_queue[c][i]] = 1'b0;
        episode_discards++;
      end
      foreach (respond_queue[c][i]) begin
        record_live[respond_queue[c][i]] = 1'b0;
        episode_discards++;
      end
      arrive_queue[c].delete();
      respond_queue[c].delete();
      for (int t = 0; t < TAGS; t++)
        tag_count[c][t] = 0;
      core_live[c] = 0;
      pending_valid[c] = 1'b0;
    end
    discarded_total += live_records;
    live_records = 0;
    shadow = memory;
  endfunction

  function automatic string describe(input int id);
    string kind = "read of";
    if (record_write[id])
      kind = "write to";
    return $sformatf("core %0d tag %0d %s bank %0d word %0d accepted in cycle %0d",
                     record_core[id], record_tag[id], kind, record_bank[id], record_addr[id][15:6],
                     record_accept[id]);
  endfunction

  // a write returns the word as it was before the write
  function automatic void bank_access(input int bank, input int id);
    logic [9:0] word = bank_addr[bank];
    logic [31:0] old = memory[bank][word];
    if (bank_req_write[bank] === 1'b1)
      memory[bank][word] = merge(old, bank_wdata[bank], bank_strb[bank]);
    pipe_data[bank][(cycle + BANK_CYCLES) % 4] = old;
    pipe_valid[bank][(cycle + BANK_CYCLES) % 4] = 1'b1;
    if (id >= 0)
      record_bank_data[id] = old;
  endfunction

  function automatic void bank_arrival(input int bank);
    int source = int'(bank_source[bank]);
    logic [3:0] tag = bank_tag[bank];
    int position = -1;
    int id = -1;
    int latency;

    // oldest request of the source with this tag or for this bank
    for (int i = 0; i < arrive_queue[source].size(); i++) begin
      int candidate = arrive_queue[source][i];
      if (record_tag[candidate] == tag || record_bank[candidate] == bank) begin
        position = i;
        id = candidate;
        break;
      end
    end
    if (id < 0) begin
      fail($sformatf("bank %0d received core %0d tag %0d, which matches no outstanding request",
                     bank, source, tag));
      bank_access(bank, -1);
      return;
    end
    if (record_tag[id] != tag || record_bank[id] != bank) begin
      int exact = -1;
      for (int i = position + 1; i < arrive_queue[source].size(); i++) begin
        int candidate = arrive_queue[source][i];
        if (record_tag[candidate] == tag && record_bank[candidate] == bank) begin
          exact = i;
          break;
        end
      end
      if (exact >= 0) begin
        fail($sformatf("bank %0d received core %0d tag %0d ahead of the older %s",
                       bank, source, tag, describe(id)));
        position = exact;
        id = arrive_queue[source][exact];
      end else begin
        fail($sformatf("bank %0d received core %0d tag %0d, which was sent elsewhere (%s)",
                       bank, source, tag, describe(id)));
        bank_access(bank, -1);
        return;
      end
    end

    if (bank_req_write[bank] !== record_write[id])
      fail($sformatf("bank %0d write flag %b for %s", bank, bank_req_write[bank], describe(id)));
    if (bank_addr[bank] !== record_addr[id][15:6])
      fail($sformatf("bank %0d word %0d for %s", bank, bank_addr[bank], describe(id)));
    if (record_write[id] && bank_wdata[bank] !== record_wdata[id])
      fail($sformatf("bank %0d write data %h, expected %h, for %s", bank, bank_wdata[bank],
                     record_wdata[id], describe(id)));
    if (record_write[id] && bank_strb[bank] !== record_strb[id])
      fail($sformatf("bank %0d strobes %b, expected %b, for %s", bank, bank_strb[bank],
                     record_strb[id], describe(id)));
    for (int stage = 1; stage <= 3; stage++)
      if (!enable_mirror[stage_output(stage, source, bank)])
        fail($sformatf("%s passed disabled output %0d", describe(id),
                       stage_output(stage, source, bank)));

    // never before cycle 6
    latency = int'(cycle - record_accept[id]);
    if (latency < REQUEST_CYCLES)
      fail($sformatf("%s reached the bank after %0d cycles", describe(id), latency));
    if (exact_latency && latency != REQUEST_CYCLES)
      fail($sformatf("uncontended %s reached the bank after %0d cycles, expected %0d",
                     describe(id), latency, REQUEST_CYCLES));
    if (latency > request_latency_max)
      request_latency_max = latency;

    bank_access(bank, id);
    bank_requests[bank]++;
    record_arrive[id] = cycle;
    pair_seen[source][bank] = 1'b1;
    arrive_queue[source].delete(position);
    respond_queue[source].push_back(id);
  endfunction

  function automatic void core_response(input int core);
    logic [3:0] tag = rsp_tag[core];
    int position = -1;
    int id = -1;
    int latency;

    for (int i = 0; i < respond_queue[core].size(); i++)
      if (record_tag[respond_queue[core][i]] == tag) begin
        position = i;
        id = respond_queue[core][i];
        break;
      end
    if (id < 0) begin
      bit early = 1'b0;
      foreach (arrive_queue[core][i])
        if (record_tag[arrive_queue[core][i]] == tag)
          early = 1'b1;
      if (early)
        fail($sformatf("core %0d received a response with tag %0d before its request reached a bank",
                       core, tag));
      else
        fail($sformatf("core %0d received a response with tag %0d that matches no request",
                       core, tag));
      return;
    end

    // order per (core, bank)
    for (int i = 0; i < position; i++)
      if (record_bank[respond_queue[core][i]] == record_bank[id])
        fail($sformatf("response to %s overtook the older %s", describe(id),
                       describe(respond_queue[core][i])));

    if (rsp_rdata[core] !== record_bank_data[id])
      fail($sformatf("response to %s carries %h, the bank returned %h", describe(id),
                     rsp_rdata[core], record_bank_data[id]));
    else if (record_expect_valid[id] && rsp_rdata[core] !== record_expect[id])
      fail($sformatf("read %s returned %h, the core's last write was %h", describe(id),
                     rsp_rdata[core], record_expect[id]));

    latency = int'(cycle - record_arrive[id]) - BANK_CYCLES;
    if (latency > LATENCY_LIMIT || latency < RESPONSE_CYCLES)
      fail($sformatf("response to %s took %0d cycles after the bank data", describe(id), latency));
    if (exact_latency && latency != RESPONSE_CYCLES)
      fail($sformatf("uncontended response to %s took %0d cycles after the bank data, expected %0d",
                     describe(id), latency, RESPONSE_CYCLES));
    if (latency > response_latency_max)
      response_latency_max = latency;
    if (int'(cycle - record_accept[id]) > total_latency_max)
      total_latency_max = int'(cycle - record_accept[id]);
    if (int'(cycle - record_accept[id]) > core_latency_max[core])
      core_latency_max[core] = int'(cycle - record_accept[id]);
    if (int'(cycle - record_from[id]) > phase_wait_max)
      phase_wait_max = int'(cycle - record_from[id]);
    if (int'(cycle - record_from[id]) > bank_wait_max[record_bank[id]])
      bank_wait_max[record_bank[id]] = int'(cycle - record_from[id]);
    if (overdue(id))
      fail($sformatf("response to %s came %0d cycles after cycle %0d, bound %0d", describe(id),
                     cycle - record_from[id], record_from[id], record_bound[id]));

    respond_queue[core].delete(position);
    if (record_discard[id])
      discarded_answered++;
    answered_total++;
    core_answered[core]++;
    release_record(id);
  endfunction

  // a request behind a disabled output has no bound until the output is enabled again
  function automatic bit overdue(input int id);
    return record_bound[id] > 0 && !record_blocked[id] && !record_late[id] &&
           cycle - record_from[id] > record_bound[id];
  endfunction

  // the bound of a request freed by an enable counts from the enable's first cycle in force
  function automatic void rebase_bounds(input longint enabled);
    for (int c = 0; c < loop_cores; c++) begin
      foreach (arrive_queue[c][i]) begin
        int id = arrive_queue[c][i];
        if (record_blocked[id] && path_open[c][record_bank[id]]) begin
          record_blocked[id] = 1'b0;
          record_from[id] = enabled;
          record_bound[id] = RESPONSE_BOUND;
        end
      end
    end
  endfunction

  function automatic void check_bounds();
    for (int c = 0; c < CORES; c++) begin
      foreach (arrive_queue[c][i]) begin
        int id = arrive_queue[c][i];
        if (overdue(id)) begin
          fail($sformatf("%s has not reached its bank %0d cycles after cycle %0d", describe(id),
                         cycle - record_from[id], record_from[id]));
          record_late[id] = 1'b1;
        end
      end
      foreach (respond_queue[c][i]) begin
        int id = respond_queue[c][i];
        if (overdue(id)) begin
          fail($sformatf("%s has had no response %0d cycles after cycle %0d", describe(id),
                         cycle - record_from[id], record_from[id]));
          record_late[id] = 1'b1;
        end
      end
    end
  endfunction

  function automatic int main_release_cycles();
    return test_mode ? TEST_RELEASE_CYCLES : RESET_RELEASE_CYCLES;
  endfunction

  function automatic void check_reset_window();
    if (!main_episode)
      return;
    if (!episode_marked && cycle >= main_fall) begin
      for (int c = 0; c < CORES; c++) begin
        foreach (arrive_queue[c][i])
          record_discard[arrive_queue[c][i]] = 1'b1;
        foreach (respond_queue[c][i])
          record_discard[respond_queue[c][i]] = 1'b1;
      end
      episode_marked = 1'b1;
    end
    if (cycle >= main_fall + RESET_ASSERT_CYCLES &&
        (main_rise < 0 || cycle <= main_rise + main_release_cycles())) begin
      if (!episode_purged) begin
        purge_records();
        episode_purged = 1'b1;
        powered = 1'b1;
      end
      if (core_req_ready !== '0)
        fail($sformatf("core_req_ready %h during main reset", core_req_ready));
      if (core_rsp_valid !== '0)
        fail($sformatf("core_rsp_valid %h during main reset", core_rsp_valid));
      if (bank_req_valid !== '0)
        fail($sformatf("bank_req_valid %h during main reset", bank_req_valid));
    end
    if (main_rise >= 0 && cycle == main_rise + main_release_cycles() + 1) begin
      main_clear_cycle = cycle;
      if (core_req_ready !== '1)
        fail($sformatf("core_req_ready %h in the first cycle after main reset, expected all ones",
                       core_req_ready));
      main_episode = 1'b0;
      expect_hold = 1'b0;
    end
  endfunction

  function automatic void check_unknown();
    if ($isunknown(core_req_ready) || $isunknown(core_rsp_valid) || $isunknown(bank_req_valid))
      fail("control output unknown");
    for (int c = 0; c < CORES; c++)
      if (core_rsp_valid[c] === 1'b1 && ($isunknown(rsp_rdata[c]) || $isunknown(rsp_tag[c])))
        fail($sformatf("core %0d response carries unknown bits", c));
    for (int b = 0; b < BANKS; b++)
      if (bank_req_valid[b] === 1'b1 &&
          ($isunknown(bank_req_write[b]) || $isunknown(bank_addr[b]) || $isunknown(bank_source[b]) ||
           $isunknown(bank_tag[b]) || (bank_req_write[b] && ($isunknown(bank_wdata[b]) ||
           $isunknown(bank_strb[b])))))
        fail($sformatf("bank %0d request carries unknown bits", b));
  endfunction

  // every active core offers a request in the first cycle after a main reset
  function automatic void drive_cores();
    bit first = cycle == first_ready_cycle;
    for (int c = 0; c < CORES; c++) begin
      bit ready = core_req_ready[c] === 1'b1;
      bit present = 1'b0;
      if (offer_from[c] == cycle) begin
        pattern[c] = SINGLE;
        if (!form_request(c, offer_bank[c], offer_write[c]))
          fail($sformatf("core %0d has no free tag", c));
        offer_from[c] = -1;
      end
      case (pattern[c])
        IDLE: pending_valid[c] = 1'b0;
        PERMUTE: begin
          form_workload(c);
          present = pending_valid[c];
        end
        UNIFORM, HOTSPOT, FIXED, MIXED: begin
          if (!pending_valid[c] && (first || random_below(100) < offer_percent[c]))
            void'(form_request(c, choose_bank(c), random_below(100) < write_percent));
          present = pending_valid[c];
        end
        ALTERNATE: begin
          if (!pending_valid[c] && cycle % 2 == parity[c] && random_below(100) < offer_percent[c])
            void'(form_request(c, fixed_bank[c], random_below(100) < write_percent));
          present = pending_valid[c] && cycle % 2 == parity[c];
        end
        SPIN: begin
          if (!pending_valid[c] && form_request(c, spin_bank, 1'b0))
            pending_addr[c] = {spin_word, 6'(spin_bank)};
          present = pending_valid[c];
        end
        SWEEP: begin
          if (!pending_valid[c] && sweep_next[c] < BANKS &&
              form_request(c, sweep_order[c][sweep_next[c]], random_below(100) < write_percent))
            sweep_next[c]++;
          present = pending_valid[c];
        end
        PACED: begin
          if (!pending_valid[c] && cycle % PACE_CYCLES == 0)
            void'(form_request(c, paced_bank(c), random_below(100) < write_percent));
          present = pending_valid[c] && cycle % PACE_CYCLES == 0;
        end
        default: present = pending_valid[c];
      endcase

      if (ready)
        ready_low_since[c] = -1;
      else if (ready_low_since[c] < 0)
        ready_low_since[c] = cycle;

      if (present && (ready || !junk_when_stalled || random32()[8])) begin
        drive_valid[c] = 1'b1;
        drive_write[c] = pending_write[c];
        drive_addr[c] = pending_addr[c];
        drive_wdata[c] = pending_wdata[c];
        drive_strb[c] = pending_strb[c];
        drive_tag[c] = pending_tag[c];
        if (ready) begin
          accept(c);
          pending_valid[c] = 1'b0;
          if (first)
            first_cycle_accepts++;
        end
      end else if (junk_when_stalled && !ready) begin
        // a core may change or withdraw a request that is not accepted
        logic [31:0] bits = random32();
        drive_valid[c] = bits[0];
        drive_write[c] = bits[1];
        drive_addr[c] = bits[31:16];
        drive_wdata[c] = random32();
        drive_strb[c] = bits[5:2];
        drive_tag[c] = bits[9:6];
      end else begin
        drive_valid[c] = 1'b0;
      end
    end
  endfunction

  // data that nobody should sample is random
  function automatic void drive_banks();
    for (int b = 0; b < BANKS; b++) begin
      int slot = int'(cycle % 4);
      if (pipe_valid[b][slot]) begin
        drive_rdata[b] = pipe_data[b][slot];
        pipe_valid[b][slot] = 1'b0;
      end else begin
        drive_rdata[b] = random32();
      end
    end
  endfunction

  function automatic void step();
    // outputs mean nothing until the power-up reset has acted
    check_reset_window();
    if (!main_episode)
      check_unknown();

    // requests held in this cycle, with and without those answered in it
    busy_maybe[cycle % HISTORY] = live_records;
    if (powered) begin
      for (int b = 0; b < BANKS; b++)
        if (bank_req_valid[b] === 1'b1)
          bank_arrival(b);
      for (int c = 0; c < CORES; c++)
        if (core_rsp_valid[c] === 1'b1)
          core_response(c);
    end
    busy_sure[cycle % HISTORY] = live_records;
    if (ready_tracing && ready_changed < 0 && core_req_ready !== ready_traced) begin
      ready_changed = cycle;
      if (core_req_ready !== ~ready_traced)
        fail($sformatf("core_req_ready went from %h to %h in one cycle after a hold write",
                       ready_traced, core_req_ready));
    end
    if (core_req_ready !== '0)
      ready_low_from = -1;
    else if (ready_low_from < 0)
      ready_low_from = cycle;
    if (expect_hold && cycle >= hold_from_cycle && core_req_ready !== '0)
      fail($sformatf("core_req_ready %h while hold is set", core_req_ready));
    drive_cores();
    drive_banks();
    if (window_open)
      window_cycles++;
    if (cycle % 32 == 0)
      check_bounds();
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  endfunction

  always @(negedge clk)
    if (engine_on)
      step();

  // pready stays low while the APB domain is in reset
  always @(negedge pclk)
    if (apb_episode) begin
      if (pclk_cycle >= apb_fall + RESET_ASSERT_CYCLES &&
          (apb_rise < 0 || pclk_cycle < apb_rise + RESET_RELEASE_CYCLES) && apb_pready !== 1'b0)
        fail("apb_pready high while the APB domain is in reset");
      if (apb_rise >= 0 && pclk_cycle > apb_rise + RESET_RELEASE_CYCLES)
        apb_episode = 1'b0;
    end

  // APB master
  int apb_phase = -1;
  bit apb_busy = 1'b0;
  int apb_access_cycles = 0;
  bit apb_aborted = 1'b0;
  longint apb_start_cycle = 0;
  realtime apb_open_time = 0.0;
  realtime apb_open_rise = 0.0;
  longint apb_end_cycle = 0;
  longint apb_end_pcycle = 0;

  // the master drops an access when presetn falls during it, as a master on presetn would
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error);
    bit started_in_reset;
    apb_busy = 1'b1;
    @(posedge pclk);
    #1;
    started_in_reset = !presetn;
    apb_aborted = 1'b0;
    read_data = '0;
    error = 1'b0;
    apb_start_cycle = cycle;
    apb_open_time = pclk_last_edge;
    apb_open_rise = clk_last_rise;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_phase = 0;
    #8;
    if (!presetn && !started_in_reset) begin
      apb_psel = 1'b0;
      apb_phase = -1;
      apb_aborted = 1'b1;
      apb_busy = 1'b0;
      return;
    end
    if (presetn)
      started_in_reset = 1'b0;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    apb_phase = 1;
    forever begin
      #8;
      if (!presetn && !started_in_reset) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_phase = -1;
        apb_aborted = 1'b1;
        apb_busy = 1'b0;
        return;
      end
      if (presetn)
        started_in_reset = 1'b0;
      if (apb_pready === 1'b1)
        break;
      if (apb_pready !== 1'b0)
        fail("apb_pready unknown during an access");
      if (apb_phase >= APB_TIMEOUT) begin
        fail($sformatf("APB access to %h did not complete in %0d cycles", address, APB_TIMEOUT));
        break;
      end
      @(posedge pclk);
      #1;
      apb_phase++;
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    if ($isunknown(apb_pslverr) || (!write && $isunknown(apb_prdata)))
      fail($sformatf("APB access to %h completed with unknown bits", address));
    apb_access_cycles = apb_phase;
    apb_end_cycle = cycle;
    apb_end_pcycle = pclk_cycle;
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_phase = -1;
    apb_busy = 1'b0;
  endtask

  // a listed register takes five pclk cycles from setup to completion, six when the acknowledge
  // meets a pclk edge
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit error;
    apb_transfer(1'b1, address, data, ignored, error);
    if (error)
      fail($sformatf("APB write of %h to %h ended with pslverr", data, address));
    else if (apb_access_cycles < 4 || apb_access_cycles > 5)
      fail($sformatf("APB write to %h took %0d pclk cycles", address, apb_access_cycles + 1));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_transfer(1'b0, address, '0, data, error);
    if (error)
      fail($sformatf("APB read of %h ended with pslverr", address));
    else if (apb_access_cycles < 4 || apb_access_cycles > 5)
      fail($sformatf("APB read of %h took %0d pclk cycles", address, apb_access_cycles + 1));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  task automatic read_counters(output logic [31:0] counts [3]);
    for (int s = 0; s < 3; s++)
      apb_read(NACK_COUNT1 + 12'(4 * s), counts[s]);
  endtask

  task automatic set_enable(input int output_index, input bit value);
    logic [11:0] address = ENABLE0 + 12'(4 * (output_index / 32));
    logic [31:0] word;
    if (value)
      enable_mirror[output_index] = 1'b1;
    refresh_paths();
    for (int i = 0; i < 32; i++)
      word[i] = enable_mirror[32 * (output_index / 32) + i];
    word[output_index % 32] = value;
    apb_write(address, word);
    enable_mirror[output_index] = value;
    refresh_paths();
    if (value)
      rebase_bounds(access_edge(1'b1) + ENABLE_EDGES);
  endtask

  // resets
  task automatic main_reset_assert();
    off_edges();
    rst_n = 1'b0;
    main_fall = cycle;
    main_rise = -1;
    episode_marked = 1'b0;
    episode_purged = 1'b0;
    episode_discards = 0;
    main_episode = 1'b1;
  endtask

  task automatic main_reset_release();
    off_edges();
    rst_n = 1'b1;
    main_rise = cycle;
    first_ready_cycle = cycle + main_release_cycles() + 1;
    slot_origin = cycle + main_release_cycles();
    for (int i = 0; i < OUTPUTS; i++)
      enable_mirror[i] = 1'b1;
    refresh_paths();
  endtask

  task automatic apb_reset_assert();
    off_edges();
    presetn = 1'b0;
    apb_fall = pclk_cycle;
    apb_rise = -1;
    apb_episode = 1'b1;
  endtask

  task automatic apb_reset_release();
    off_edges();
    presetn = 1'b1;
    apb_rise = pclk_cycle;
  endtask

  task automatic main_reset_pulse(input real low_ns);
    main_reset_assert();
    #(low_ns);
    main_reset_release();
  endtask

  task automatic apb_reset_pulse(input real low_ns);
    apb_reset_assert();
    #(low_ns);
    apb_reset_release();
  endtask

  task automatic both_resets_pulse(input real low_ns);
    off_edges();
    rst_n = 1'b0;
    presetn = 1'b0;
    main_fall = cycle;
    main_rise = -1;
    episode_marked = 1'b0;
    episode_purged = 1'b0;
    episode_discards = 0;
    main_episode = 1'b1;
    apb_fall = pclk_cycle;
    apb_rise = -1;
    apb_episode = 1'b1;
    #(low_ns);
    off_edges();
    rst_n = 1'b1;
    presetn = 1'b1;
    main_rise = cycle;
    first_ready_cycle = cycle + main_release_cycles() + 1;
    slot_origin = cycle + main_release_cycles();
    apb_rise = pclk_cycle;
    for (int i = 0; i < OUTPUTS; i++)
      enable_mirror[i] = 1'b1;
    refresh_paths();
  endtask

  task automatic wait_main_out_of_reset();
    while (main_episode)
      @(posedge clk);
  endtask

  // the APB side learns through a synchronizer that the main domain has left reset, and no
  // figure is specified for it, so accesses that must succeed wait 4 pclk cycles
  task automatic wait_main_settled();
    wait_main_out_of_reset();
    repeat (4) @(posedge pclk);
  endtask

  task automatic wait_apb_out_of_reset();
    while (apb_episode)
      @(posedge pclk);
  endtask

  // traffic control
  task automatic set_all(input pattern_t kind, input int percent);
    for (int c = 0; c < CORES; c++) begin
      pattern[c] = kind;
      offer_percent[c] = percent;
      if (kind == IDLE)
        pending_valid[c] = 1'b0;
    end
  endtask

  task automatic stop_traffic();
    set_all(IDLE, 0);
  endtask

  task automatic drain(input int limit);
    int waited = 0;
    stop_traffic();
    while (live_records > 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (live_records > 0) begin
      int shown = 0;
      fail($sformatf("%0d requests still without response %0d cycles after traffic stopped",
                     live_records, limit));
      for (int c = 0; c < CORES && shown < 8; c++) begin
        foreach (arrive_queue[c][i])
          if (shown < 8) begin
            $display("  never reached its bank: %s", describe(arrive_queue[c][i]));
            shown++;
          end
        foreach (respond_queue[c][i])
          if (shown < 8) begin
            $display("  reached its bank in cycle %0d, no response: %s",
                     record_arrive[respond_queue[c][i]], describe(respond_queue[c][i]));
            shown++;
          end
      end
    end
  endtask

  task automatic send_single(input int core, input int bank, input bit write);
    pattern[core] = SINGLE;
    if (!form_request(core, bank, write))
      fail($sformatf("core %0d has no free tag", core));
  endtask

  task automatic wait_core_quiet(input int core, input int limit);
    int waited = 0;
    while ((pending_valid[core] || core_live[core] > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (pending_valid[core] || core_live[core] > 0)
      fail($sformatf("core %0d still busy after %0d cycles", core, limit));
  endtask

  task automatic open_window();
    window_accepted = 0;
    window_cycles = 0;
    window_open = 1'b1;
  endtask

  function automatic real close_window(input int cores);
    window_open = 1'b0;
    return real'(window_accepted) / real'(window_cycles) / real'(cores);
  endfunction

  task automatic set_hold();
    apb_write(CONTROL, 32'h1);
    hold_from_cycle = access_edge(1'b1) + HOLD_EDGES;
    expect_hold = 1'b1;
    if (ready_low_from < 0 || ready_low_from > hold_from_cycle)
      fail($sformatf("core_req_ready low at every core port from cycle %0d, after the hold write of edge %0d",
                     ready_low_from, hold_from_cycle - HOLD_EDGES));
  endtask

  task automatic hold_and_wait_idle(input int polls);
    logic [31:0] status;
    int count = 0;
    set_hold();
    do begin
      apb_read(STATUS, status);
      check_idle(status[0]);
      count++;
    end while (!status[0] && count < polls);
    if (!status[0])
      fail($sformatf("idle still 0 after %0d reads with hold set, %0d requests without response",
                     polls, live_records));
  endtask

  task automatic release_hold();
    expect_hold = 1'b0;
    apb_write(CONTROL, 32'h0);
  endtask

  // idle reports the cycle IDLE_LAG before the read's access edge. a request counts from the cycle
  // after its acceptance, and the cycle of its response may count either way.
  function automatic void check_idle(input bit idle);
    longint first;
    longint last;
    bit busy = 1'b1;
    bit maybe = 1'b0;
    first = access_edge(1'b0) - IDLE_LAG;
    last = access_edge(1'b1) - IDLE_LAG;
    if (cycle - first >= HISTORY) begin
      fail($sformatf("STATUS read of cycle %0d checked too late, in cycle %0d", first, cycle));
      return;
    end
    for (longint n = first; n <= last; n++) begin
      busy &= busy_sure[n % HISTORY] > 0;
      maybe |= busy_maybe[n % HISTORY] > 0;
    end
    if (idle && busy)
      fail($sformatf("idle reads 1 for cycle %0d, in which %0d requests were held", last,
                     busy_sure[last % HISTORY]));
    if (!idle && !maybe)
      fail($sformatf("idle reads 0 for cycle %0d, in which no request was held", first));
  endfunction

  task automatic report_statistics();
    int pairs = 0;
    foreach (pair_seen[c, b])
      if (pair_seen[c][b])
        pairs++;
    $display("requests accepted %0d, answered %0d, discarded by main reset %0d, tag stalls %0d",
             accepted_total, answered_total, discarded_total, throttled_total);
    if (discarded_answered > 0)
      $display("requests caught by a main reset and answered before it took hold %0d",
               discarded_answered);
    if (first_cycle_accepts > 0)
      $display("requests accepted in the first cycle after a main reset %0d", first_cycle_accepts);
    $display("core and bank pairs seen %0d of %0d; longest request %0d, response %0d, total %0d cycles",
             pairs, CORES * BANKS, request_latency_max, response_latency_max, total_latency_max);
  endtask

  task automatic finish_run();
    drain(3000);
    report_statistics();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // power-up: both resets from time zero
  task automatic power_up();
    for (int c = 0; c < CORES; c++) begin
      pattern[c] = IDLE;
      offer_percent[c] = 0;
      fixed_bank[c] = c;
      parity[c] = 0;
      core_bound[c] = -1;
      pending_valid[c] = 1'b0;
      next_tag[c] = 0;
      core_live[c] = 0;
      core_accepted[c] = 0;
      last_accept[c] = -1;
      offer_from[c] = -1;
      sweep_next[c] = BANKS;
      core_answered[c] = 0;
      core_latency_max[c] = 0;
      ready_low_since[c] = 0;
      core_pattern[c] = random32();
      drive_valid[c] = 1'b0;
      drive_write[c] = 1'b0;
      drive_addr[c] = '0;
      drive_wdata[c] = '0;
      drive_strb[c] = '0;
      drive_tag[c] = '0;
      for (int t = 0; t < TAGS; t++) begin
        tag_count[c][t] = 0;
        tag_bank[c][t] = 0;
      end
      for (int b = 0; b < BANKS; b++)
        pair_seen[c][b] = 1'b0;
    end
    for (int b = 0; b < BANKS; b++) begin
      drive_rdata[b] = '0;
      hot_banks[b] = b;
      bank_requests[b] = 0;
      bank_wait_max[b] = 0;
      for (int s = 0; s < 4; s++)
        pipe_valid[b][s] = 1'b0;
      for (int w = 0; w < WORDS; w++)
        memory[b][w] = {6'(b), 10'(w), 16'(b * 977 + w * 131)};
    end
    shadow = memory;
    for (int i = 0; i < RECORDS; i++)
      record_live[i] = 1'b0;
    for (int i = 0; i < OUTPUTS; i++)
      enable_mirror[i] = 1'b1;
    refresh_paths();
    // both resets are low from time zero and never fall, so each synchronizer clears only at its
    // first clock edge, and its two register stages and the output registers take the next three
    main_fall = 1;
    main_episode = 1'b1;
    apb_fall = 1;
    apb_episode = 1'b1;
    engine_on = 1'b1;
    #60.0;
    main_reset_release();
    apb_reset_release();
    wait_main_out_of_reset();
    wait_apb_out_of_reset();
    wait_main_settled();
    hold_edges();
  endtask

  logic [31:0] counts_before [3];
  logic [31:0] counts_after [3];

  task automatic check_counters_zero(input string what);
    read_counters(counts_after);
    for (int s = 0; s < 3; s++)
      if (counts_after[s] !== 32'h0)
        fail($sformatf("NACK_COUNT%0d reads %0d after %s, expected 0", s + 1, counts_after[s], what));
  endtask

  // conflict-free permutation at full rate
  task automatic test_workload(input int warm, input int window);
    real rate;
    real start_ns;
    junk_when_stalled = 1'b0;
    set_all(PERMUTE, 100);
    wait_cycles(warm);
    start_ns = $realtime;
    open_window();
    wait_cycles(window);
    rate = close_window(CORES);
    $display("FIGURE permutation_rate %0.4f", rate);
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    if (rate < PERMUTATION_REQUIRED)
      fail($sformatf("permutation rate %0.4f is below the required %0.2f", rate, PERMUTATION_REQUIRED));
    drain(200);
    check_counters_zero("the conflict-free permutation");
  endtask

  // uniform random banks at full offered load
  task automatic test_random(input int warm, input int window);
    real rate;
    junk_when_stalled = 1'b1;
    write_percent = 50;
    own_read_percent = 50;
    set_all(UNIFORM, 100);
    wait_cycles(warm);
    open_window();
    wait_cycles(window);
    rate = close_window(CORES);
    $display("FIGURE random_rate %0.4f", rate);
    if (rate < RANDOM_REQUIRED)
      fail($sformatf("uniform random rate %0.4f is below the required %0.2f", rate, RANDOM_REQUIRED));
    drain(1000);
    read_counters(counts_after);
    $display("nack counters after the random run: %0d %0d %0d", counts_after[0], counts_after[1],
             counts_after[2]);
    if (counts_after[0] == 0 || counts_after[1] == 0 || counts_after[2] == 0)
      fail("uniform random traffic left a nack counter at 0");
  endtask

  // single uncontended requests
  task automatic test_latency();
    int pairs [16][2] = '{'{0, 63}, '{63, 0}, '{0, 0}, '{63, 63}, '{1, 62}, '{62, 1}, '{21, 42},
                          '{42, 21}, '{5, 40}, '{40, 5}, '{17, 34}, '{34, 17}, '{31, 32},
                          '{32, 31}, '{10, 53}, '{53, 10}};
    exact_latency = 1'b1;
    junk_when_stalled = 1'b0;
    foreach (pairs[i]) begin
      send_single(pairs[i][0], pairs[i][1], 1'b1);
      wait_core_quiet(pairs[i][0], 100);
      send_single(pairs[i][0], pairs[i][1], 1'b0);
      wait_core_quiet(pairs[i][0], 100);
    end

    // the permutation as one burst is uncontended too
    for (int c = 0; c < CORES; c++)
      send_single(c, permuted_bank(c), c % 2 == 0);
    for (int c = 0; c < CORES; c++)
      wait_core_quiet(c, 100);

    $display("FIGURE request_latency %0d", request_latency_max);
    $display("FIGURE response_latency %0d", response_latency_max);
    exact_latency = 1'b0;
    check_counters_zero("uncontended requests");
  endtask

  // same-bank trains, with other cores colliding on the bank
  task automatic test_order(input int length);
    longint start_count;
    longint start_cycle;
    real rate;
    junk_when_stalled = 1'b1;
    word_span = 2;
    own_read_percent = 100;
    write_percent = 50;

    // one core streams to one bank, single reads from another core collide on it
    pattern[0] = FIXED;
    fixed_bank[0] = 0;
    offer_percent[0] = 100;
    read_counters(counts_before);
    for (int i = 0; i < 6; i++) begin
      send_single(4, 0, 1'b0);
      wait_core_quiet(4, 200);
      wait_cycles(7);
    end
    read_counters(counts_after);
    $display("single reads of bank 0 caused %0d nacks at stage 3", counts_after[2] - counts_before[2]);
    if (counts_after[2] == counts_before[2])
      fail("no collision at bank 0, so the stream's recovery was not tested");
    wait_cycles(40);
    start_count = core_accepted[0];
    start_cycle = cycle;
    wait_cycles(length / 2);
    rate = real'(core_accepted[0] - start_count) / real'(cycle - start_cycle);
    $display("FIGURE stream_rate %0.4f", rate);
    if (rate < PERMUTATION_REQUIRED)
      fail($sformatf("a stream to one bank runs at %0.4f after collisions, below %0.2f",
                     rate, PERMUTATION_REQUIRED));
    drain(500);

    // one core streams to a bank while twelve others collide on it
    pattern[5] = FIXED;
    fixed_bank[5] = 17;
    offer_percent[5] = 100;
    for (int i = 0; i < 12; i++) begin
      int core = (5 + 5 * (i + 1)) % CORES;
      pattern[core] = FIXED;
      fixed_bank[core] = 17;
      offer_percent[core] = 40;
    end
    own_read_percent = 70;
    wait_cycles(length);
    drain(1000);

    // every core streams to a few words of its own in random banks
    own_read_percent = 100;
    set_all(UNIFORM, 70);
    wait_cycles(length);
    drain(1000);
    word_span = 16;

    lead_holds_followers();
  endtask

  // one request, taken at once
  task automatic offer(input int core, input int bank, input bit write, output int id);
    send_single(core, bank, write);
    if (write)
      pending_strb[core] = 4'hF;
    @(posedge clk);
    id = pending_valid[core] ? -1 : arrive_queue[core][arrive_queue[core].size() - 1];
    if (id < 0)
      fail($sformatf("core %0d did not take its request to bank %0d at once", core, bank));
  endtask

  task automatic offer_read(input int core, input int bank, output int id);
    offer(core, bank, 1'b0, id);
  endtask

  // a lead and its followers at one bank
  // the first request loses at stage 3 to a rival of the same age, and fillers to other banks move
  // the lead through the replay entries.
  task automatic lead_holds_followers();
    junk_when_stalled = 1'b0;
    for (int c = 0; c < CORES; c++) begin
      int fillers = (2 * c + c / 8) % 5;
      int followers = fillers == 4 ? 1 : 2;
      int digit = (c / 4) % 4;
      int rival = c + 4 * ((digit + 2) % 4 - digit);
      int bank = permuted_bank(c);
      int id [3];
      int rival_id;
      int ignored;

      // stage-3 pointer past this core
      send_single(c, bank, 1'b0);
      wait_core_quiet(c, 100);

      for (int k = 0; k < fillers; k++)
        offer_read(c, bank ^ (k + 1), ignored);
      send_single(rival, bank, 1'b0);
      offer_read(c, bank, id[0]);
      rival_id = arrive_queue[rival].size() > 0 ? arrive_queue[rival][0] : -1;
      for (int k = 1; k <= followers; k++)
        offer_read(c, bank, id[k]);
      wait_core_quiet(c, 300);
      wait_core_quiet(rival, 100);

      if (rival_id < 0 || id[0] < 0 || record_accept[rival_id] != record_accept[id[0]]) begin
        fail($sformatf("core %0d and core %0d were not accepted together for bank %0d", c, rival, bank));
        continue;
      end
      if (record_arrive[rival_id] > record_arrive[id[0]] ||
          record_arrive[id[0]] - record_accept[id[0]] == REQUEST_CYCLES) begin
        fail($sformatf("core %0d reached bank %0d in cycle %0d, core %0d in %0d: no lead to test", c,
                       bank, record_arrive[id[0]], rival, record_arrive[rival_id]));
        continue;
      end
      for (int k = 1; k <= followers; k++)
        if (id[k] >= 0 && record_arrive[id[k]] < record_arrive[id[0]] + LEAD_GAP_CYCLES)
          fail($sformatf("%s reached its bank in cycle %0d, %0d cycles after the replayed lead",
                         describe(id[k]), record_arrive[id[k]],
                         record_arrive[id[k]] - record_arrive[id[0]]));
    end
  endtask

  // every core streams to one bank. a share of requests detours to the bank of another stream and
  // collides with it at one stage, which opens the ordering windows there, first at random and then
  // paced. once the detours stop, every stream must return to the rate of a free path.
  task automatic test_windows(input int disturb, input int paced, input int settle,
                              input int measure);
    longint start_count [CORES];
    real rate;
    real lowest;
    junk_when_stalled = 1'b1;
    word_span = 2;
    own_read_percent = 100;
    write_percent = 50;
    for (int phase = 0; phase < 4; phase++) begin
      stream_phase = phase;
      for (int c = 0; c < CORES; c++) begin
        pattern[c] = FIXED;
        fixed_bank[c] = phase_bank(c, phase);
        offer_percent[c] = 100;
      end
      detour_percent = 30;
      read_counters(counts_before);
      wait_cycles(disturb);
      detour_percent = 0;
      for (int c = 0; c < CORES; c++)
        pattern[c] = PACED;
      wait_cycles(paced);
      for (int c = 0; c < CORES; c++)
        pattern[c] = FIXED;
      read_counters(counts_after);
      for (int s = 0; s < 3; s++)
        if (counts_after[s] == counts_before[s])
          fail($sformatf("no stage-%0d nack while the streams of phase %0d collided", s + 1, phase));
      wait_cycles(settle);

      for (int c = 0; c < CORES; c++)
        start_count[c] = core_accepted[c];
      wait_cycles(measure);
      lowest = 1.0;
      for (int c = 0; c < CORES; c++) begin
        rate = real'(core_accepted[c] - start_count[c]) / real'(measure);
        if (rate < lowest)
          lowest = rate;
        if (rate < PERMUTATION_REQUIRED)
          fail($sformatf("core %0d streams to bank %0d at %0.4f after the collisions, below %0.2f",
                         c, fixed_bank[c], rate, PERMUTATION_REQUIRED));
      end
      $display("stream phase %0d: lowest rate %0.4f after collisions", phase, lowest);
    end
    drain(1000);
    word_span = 16;
  endtask

  // a core that differs from this one only in the digit of the given stage, c0, c2 or c1, meets
  // its path to any bank first at that stage
  function automatic int stage_rival(input int core, input int stage, input int step);
    int weight = stage == 1 ? 1 : stage == 2 ? 16 : 4;
    int value = (core / weight) % 4;
    return core + weight * ((value + step) % 4 - value);
  endfunction

  // ordering window at each stage, a follower in every cycle of it and in the first cycle after it
  task automatic test_window();
    junk_when_stalled = 1'b0;
    word_span = 1;
    own_read_percent = 100;
    for (int stage = 1; stage <= 3; stage++) begin
      read_counters(counts_before);
      for (int position = 1; position <= WINDOW_CYCLES + 1; position++) begin
        int round = (WINDOW_CYCLES + 1) * (stage - 1) + position - 1;
        int core = (37 * round + 11) % CORES;
        window_round(stage, position, core, (29 * round + 5) % BANKS,
                     stage_rival(core, stage, 1 + round % 3));
      end
      read_counters(counts_after);
      $display("stage %0d window: nack counters grew by %0d %0d %0d over %0d positions", stage,
               counts_after[0] - counts_before[0], counts_after[1] - counts_before[1],
               counts_after[2] - counts_before[2], WINDOW_CYCLES + 1);
      for (int s = 0; s < 3; s++)
        if (s != stage - 1 && counts_after[s] != counts_before[s])
          fail($sformatf("NACK_COUNT%0d grew by %0d while only stage %0d should nack", s + 1,
                         counts_after[s] - counts_before[s], stage));
    end

    // one more stage-2 pair, cores 48 to 51 towards banks 28 to 31, at every position
    for (int position = 1; position <= WINDOW_CYCLES + 1; position++) begin
      int core = 48 + position % 4;
      window_round(2, position, core, 28 + (position / 4) % 4,
                   stage_rival(core, 2, 1 + position % 3));
    end
    word_span = 16;
  endtask

  // the core's first request moves the output's round-robin pointer past its input, so a rival
  // accepted together with the lead wins the tie and opens the window on the lead's input. a
  // follower inside the window is nacked there, one after it is held at its core port, and both
  // must reach the bank after the lead's replay is confirmed. the write and the reads around it
  // check the data in bank order.
  task automatic window_round(input int stage, input int position, input int core, input int bank,
                              input int rival);
    logic [11:0] counter = NACK_COUNT1 + 12'(4 * (stage - 1));
    logic [31:0] count_before;
    logic [31:0] count_after;
    int expected = position <= WINDOW_CYCLES ? 2 : 1;
    longint accepted;
    int lead;
    int follower;
    int last = -1;
    int rival_id;
    longint replay;
    bit token;

    send_single(core, bank, 1'b0);
    wait_core_quiet(core, 100);
    apb_read(counter, count_before);
    @(posedge clk);

    send_single(rival, bank, 1'b0);
    offer(core, bank, 1'b1, lead);
    rival_id = arrive_queue[rival].size() > 0 ? arrive_queue[rival][0] : -1;
    accepted = lead >= 0 ? record_accept[lead] : cycle - 1;
    while (cycle < accepted + position)
      @(posedge clk);
    offer(core, bank, 1'b0, follower);
    if (position <= WINDOW_CYCLES) begin
      while (cycle < accepted + WINDOW_CYCLES + 1)
        @(posedge clk);
      offer(core, bank, 1'b1, last);
    end
    wait_core_quiet(core, 300);
    wait_core_quiet(rival, 100);
    apb_read(counter, count_after);

    if (lead < 0 || follower < 0 || rival_id < 0 || record_accept[rival_id] != accepted) begin
      fail($sformatf("stage %0d window position %0d: core %0d and core %0d were not accepted together",
                     stage, position, core, rival));
      return;
    end
    // the lead replays 11 cycles after its nack, or in its token cycle when chosen meanwhile
    replay = replay_edge(core, accepted, accepted + 1, token);
    if (record_arrive[rival_id] - accepted != REQUEST_CYCLES ||
        record_arrive[lead] != replay + REQUEST_CYCLES - 1) begin
      fail($sformatf("stage %0d window position %0d: bank %0d took core %0d after %0d cycles and %s after %0d, expected %0d and %0d%s",
                     stage, position, bank, rival, record_arrive[rival_id] - accepted, describe(lead),
                     record_arrive[lead] - accepted, REQUEST_CYCLES,
                     replay + REQUEST_CYCLES - 1 - accepted, token ? " with the token" : ""));
      return;
    end
    if (record_arrive[follower] < record_arrive[lead] + LEAD_GAP_CYCLES)
      fail($sformatf("stage %0d window position %0d: %s reached the bank in cycle %0d, its nacked lead in %0d",
                     stage, position, describe(follower), record_arrive[follower],
                     record_arrive[lead]));
    if (last >= 0 && record_arrive[last] <= record_arrive[follower])
      fail($sformatf("stage %0d window position %0d: %s reached the bank in cycle %0d, the follower before it in %0d",
                     stage, position, describe(last), record_arrive[last], record_arrive[follower]));
    if (count_after - count_before != 32'(expected))
      fail($sformatf("stage %0d window position %0d: NACK_COUNT%0d grew by %0d, expected %0d", stage,
                     position, stage, count_after - count_before, expected));
  endtask

  // equal ages at one stage-1 switch
  // a lone request moves the output's round-robin pointer past its input, and in the next cycle two
  // fresh requests meet there. the input after the lone one must pass at the first attempt.
  task automatic stage1_ties();
    junk_when_stalled = 1'b0;
    for (int high = 0; high < 4; high++)
      for (int setter = 12; setter < 16; setter++)
        for (int other = 12; other < 16; other++) begin
          int first = 12 + (setter - 11) % 4;
          int id;
          int other_id;
          int ignored;
          if (other == first)
            continue;
          @(posedge clk);
          offer_read(setter, 16 * high + 4 * (setter % 4), ignored);
          send_single(other, 16 * high + 4 * (other % 4) + 1, 1'b0);
          offer_read(first, 16 * high + 4 * (first % 4) + 2, id);
          other_id = last_record[other];
          for (int c = 12; c < 16; c++)
            wait_core_quiet(c, 200);
          if (id < 0 || last_accept[other] != record_accept[id])
            fail($sformatf("core %0d and core %0d were not accepted together", first, other));
          else if (record_arrive[id] - record_accept[id] != REQUEST_CYCLES ||
                   record_arrive[other_id] - record_accept[other_id] == REQUEST_CYCLES)
            fail($sformatf("after core %0d passed alone, core %0d and core %0d met at stage-1 output %0d and reached their banks after %0d and %0d cycles",
                           setter, first, other, high, record_arrive[id] - record_accept[id],
                           record_arrive[other_id] - record_accept[other_id]));
        end
  endtask

  // every core spins on one word, offering its next read in the cycle after each acceptance, with
  // no register written since reset. each cycle's token holder has a read of that word chosen,
  // which every stage grants, and a normal grant to the bank needs a cycle without one. out of the
  // first pass the bank therefore takes a request in nearly every cycle, where replays in step
  // would leave it one in 11, and the check asks for 10 in 11.
  task automatic spin_on_word(input int warm, input int window, input int length);
    longint start_count;
    int silent = 0;
    real rate;
    junk_when_stalled = 1'b0;
    main_reset_pulse(MAIN_RESET_NS);
    wait_main_out_of_reset();
    phase_wait_max = 0;
    for (int c = 0; c < CORES; c++)
      core_answered[c] = 0;
    set_all(SPIN, 100);
    wait_cycles(warm);
    start_count = bank_requests[spin_bank];
    wait_cycles(window);
    rate = real'(bank_requests[spin_bank] - start_count) / real'(window);
    wait_cycles(length - warm - window);
    for (int c = 0; c < CORES; c++)
      if (core_answered[c] == 0)
        silent++;
    stop_traffic();
    drain(RESPONSE_BOUND);
    $display("spin on bank %0d word %0d: %0.2f requests per 11 cycles at the bank over cycles %0d to %0d of the spin, %0d cores without an answered read, longest wait %0d cycles, bound %0d",
             spin_bank, spin_word, rate * REPLAY_CYCLES, warm, warm + window, silent,
             phase_wait_max, RESPONSE_BOUND);
    if (rate * REPLAY_CYCLES < REPLAY_CYCLES - 1)
      fail($sformatf("bank %0d took %0.2f requests per 11 cycles with every core spinning on one word, expected at least %0d",
                     spin_bank, rate * REPLAY_CYCLES, REPLAY_CYCLES - 1));
    if (silent > 0)
      fail($sformatf("%0d cores had no read of the spun word answered in %0d cycles", silent, length));
  endtask

  // every core offers a request in 60% of the cycles, 40% of them to one hot bank and the rest to
  // random banks
  task automatic sustained_hot_spot(input int length);
    junk_when_stalled = 1'b1;
    write_percent = 50;
    own_read_percent = 50;
    hot_banks[0] = 41;
    hot_percent = 40;
    phase_wait_max = 0;
    for (int b = 0; b < BANKS; b++)
      bank_wait_max[b] = 0;
    set_all(MIXED, 60);
    wait_cycles(length);
    drain(RESPONSE_BOUND);
    $display("sustained hot spot on bank %0d: longest wait %0d cycles to the hot bank, %0d in all, bound %0d",
             hot_banks[0], bank_wait_max[hot_banks[0]], phase_wait_max, RESPONSE_BOUND);
  endtask

  // hot spot, and periodic competitors at stage 1 and at stage 3
  task automatic test_hotspot(input int length, input int victims);
    junk_when_stalled = 1'b1;
    own_read_percent = 50;
    hot_banks[0] = 0;
    hot_banks[1] = 21;
    hot_banks[2] = 42;
    hot_banks[3] = 63;
    hot_count = 4;
    phase_wait_max = 0;
    set_all(HOTSPOT, 100);
    wait_cycles(length);
    drain(RESPONSE_BOUND);
    $display("hot spot, each request of every core to bank 0, 21, 42 or 63 drawn at random: longest wait from acceptance to core_rsp_valid %0d cycles, bound %0d",
             phase_wait_max, RESPONSE_BOUND);

    // cores 1 and 2 take stage-1 output 0 of switch (0, 0) in alternate cycles, core 0 reads bank 8
    junk_when_stalled = 1'b0;
    pattern[1] = ALTERNATE;
    fixed_bank[1] = 1;
    parity[1] = 0;
    offer_percent[1] = 100;
    pattern[2] = ALTERNATE;
    fixed_bank[2] = 2;
    parity[2] = 1;
    offer_percent[2] = 100;
    core_bound[0] = VICTIM_BOUND;
    core_latency_max[0] = 0;
    wait_cycles(30);
    for (int i = 0; i < victims; i++) begin
      send_single(0, 8, 1'b0);
      wait_core_quiet(0, 2 * VICTIM_BOUND);
      wait_cycles(i % 3);
    end
    drain(500);
    $display("periodic competitors at stage 1: longest victim response %0d cycles, bound %0d",
             core_latency_max[0], VICTIM_BOUND);
    core_latency_max[0] = 0;

    // cores 4 and 8 take bank 0 at stage 3 in alternate cycles, core 0 reads bank 0
    pattern[4] = ALTERNATE;
    fixed_bank[4] = 0;
    parity[4] = 0;
    offer_percent[4] = 100;
    pattern[8] = ALTERNATE;
    fixed_bank[8] = 0;
    parity[8] = 1;
    offer_percent[8] = 100;
    wait_cycles(30);
    for (int i = 0; i < victims; i++) begin
      send_single(0, 0, 1'b0);
      wait_core_quiet(0, 2 * VICTIM_BOUND);
      wait_cycles(i % 3);
    end
    drain(500);
    $display("periodic competitors at stage 3: longest victim response %0d cycles, bound %0d",
             core_latency_max[0], VICTIM_BOUND);
    core_bound[0] = -1;

    round_robin_ties();
  endtask

  // same-age ties at stage 2
  task automatic round_robin_ties();
    int pairs [6][2] = '{'{0, 3}, '{1, 2}, '{0, 1}, '{2, 3}, '{0, 2}, '{1, 3}};
    junk_when_stalled = 1'b0;
    for (int c1 = 0; c1 < 4; c1++)
      for (int b1 = 0; b1 < 4; b1++)
        for (int last = 0; last < 2; last++) begin
          int pair = (4 * c1 + b1) % 6;
          int core [4][2];
          int bank [4][2];
          int id [4][2];

          for (int b2 = 0; b2 < 4; b2++)
            for (int s = 0; s < 2; s++) begin
              core[b2][s] = 16 * pairs[pair][s] + 4 * c1 + b2;
              bank[b2][s] = 16 * b2 + 4 * b1 + s;
            end

          for (int b2 = 0; b2 < 4; b2++)
            send_single(core[b2][last], bank[b2][last], 1'b0);
          for (int b2 = 0; b2 < 4; b2++)
            wait_core_quiet(core[b2][last], 100);

          for (int b2 = 0; b2 < 4; b2++)
            for (int s = 0; s < 2; s++)
              send_single(core[b2][s], bank[b2][s], 1'b0);
          @(posedge clk);
          for (int b2 = 0; b2 < 4; b2++)
            for (int s = 0; s < 2; s++)
              id[b2][s] = arrive_queue[core[b2][s]].size() > 0 ? arrive_queue[core[b2][s]][0] : -1;
          for (int b2 = 0; b2 < 4; b2++)
            for (int s = 0; s < 2; s++)
              wait_core_quiet(core[b2][s], 100);

          for (int b2 = 0; b2 < 4; b2++) begin
            int first = id[b2][last];
            int other = id[b2][1 - last];
            if (first < 0 || other < 0 || record_accept[first] != record_accept[other])
              fail($sformatf("cores %0d and %0d were not accepted together", core[b2][0], core[b2][1]));
            else if (record_arrive[first] < record_arrive[other])
              fail($sformatf("stage-2 switch (%0d, %0d) output %0d granted input %0d twice in a row %s %0d",
                             b2, c1, b1, pairs[pair][last], "over the same-age input",
                             pairs[pair][1 - last]));
          end
        end
  endtask

  // APB accesses during a main reset end in their first access cycle with an error
  task automatic apb_during_main_reset();
    logic [31:0] data;
    bit error;
    main_reset_assert();
    repeat (4) @(posedge pclk);
    apb_transfer(1'b1, ENABLE0 + 12'h14, 32'h0, data, error);
    if (!error || apb_access_cycles != 1)
      fail($sformatf("APB write during main reset: pslverr %b after %0d access cycles", error,
                     apb_access_cycles));
    apb_transfer(1'b0, CONTROL, '0, data, error);
    if (!error || apb_access_cycles != 1)
      fail($sformatf("APB read during main reset: pslverr %b after %0d access cycles", error,
                     apb_access_cycles));
    apb_transfer(1'b1, CONTROL, 32'h1, data, error);
    if (!error || apb_access_cycles != 1)
      fail($sformatf("APB write of hold during main reset: pslverr %b after %0d access cycles", error,
                     apb_access_cycles));
    repeat (2) @(posedge pclk);
    main_reset_release();
    wait_main_settled();
    apb_expect(ENABLE0 + 12'h14, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    apb_expect(CONTROL, 32'h0, 32'h1);
  endtask

  // an APB access started in the first pclk cycle after the main domain leaves reset
  task automatic apb_after_main_reset();
    logic [31:0] data;
    bit error;
    main_reset_pulse(MAIN_RESET_NS);
    wait_main_out_of_reset();
    apb_transfer(1'b1, ENABLE0 + 12'h14, 32'h5A5A_0F0F, data, error);
    $display("APB write in the first pclk cycle after main reset: pslverr %b", error);
    apb_read(ENABLE0 + 12'h14, data);
    if (error && data !== 32'hFFFF_FFFF)
      fail($sformatf("APB write with pslverr took effect: ENABLE5 reads %h", data));
    if (!error && data !== 32'h5A5A_0F0F)
      fail($sformatf("APB write without pslverr lost: ENABLE5 reads %h", data));
    apb_write(ENABLE0 + 12'h14, 32'hFFFF_FFFF);
  endtask

  // fork a transfer and a reset that lands in its given cycle
  task automatic transfer_with_reset(input bit main, input int at_cycle, input bit write,
                                     input logic [11:0] address, input logic [31:0] data,
                                     output logic [31:0] read_data, output bit error);
    apb_busy = 1'b1;
    fork
      apb_transfer(write, address, data, read_data, error);
      begin
        wait (apb_phase >= at_cycle || !apb_busy);
        #4;
        if (main)
          main_reset_pulse(MAIN_RESET_NS);
        else
          apb_reset_pulse(APB_RESET_NS);
      end
    join
  endtask

  int transfer_cycles = 0;

  task automatic measure_transfer();
    logic [31:0] data;
    apb_write(ENABLE0 + 12'h14, 32'hFFFF_FFFF);
    transfer_cycles = apb_access_cycles;
    apb_read(ENABLE0 + 12'h14, data);
    if (apb_access_cycles > transfer_cycles)
      transfer_cycles = apb_access_cycles;
    $display("an APB access takes %0d access cycles", transfer_cycles);
  endtask

  // test mode hands the reset stages to the pin, so a pulse across one or two clk edges resets the
  // main domain for that many cycles, far below the minimum that the APB side needs. the APB side
  // is left idle until the main domain has settled.
  task automatic short_resets();
    test_mode = 1'b1;
    for (int e = 0; e < 16; e++) begin
      int lane = e % 4;
      int hot_digit = (e + e / 4) % 4;
      int phase = (hot_digit - lane + 4) % 4;
      int edges = 1 + (e / 4) % 2;

      // every stage-1 switch nacks on the output of its lane's stream
      hot_count = 16;
      for (int i = 0; i < 16; i++)
        hot_banks[i] = 16 * hot_digit + i;
      set_all(HOTSPOT, 100);
      wait_cycles(40 + random_below(40));

      // streams offered from the first ready cycle
      @(posedge clk);
      #(clk_period_ns * 0.3);
      main_reset_assert();
      for (int c = 0; c < CORES; c++) begin
        pattern[c] = FIXED;
        fixed_bank[c] = phase_bank(c, phase);
        offer_percent[c] = 100;
      end
      repeat (edges) @(posedge clk);
      #(clk_period_ns * 0.3);
      main_reset_release();
      wait_main_out_of_reset();

      // no window or nack left from before
      exact_latency = 1'b1;
      wait_cycles(40);
      drain(200);
      exact_latency = 1'b0;
      $display("%0d-cycle main reset in test mode discarded %0d requests", edges, episode_discards);
      wait_main_settled();
      check_counters_zero($sformatf("a %0d-cycle reset and conflict-free streams", edges));
    end
    test_mode = 1'b0;
  endtask

  // STATUS read right after a short reset
  // the reset ends before the pclk edge that raises the request, so the APB side never sees it.
  // it lands only when a response reaches the stage-3 register at its last edge, else the read
  // is repeated.
  task automatic status_after_short_resets();
    int completed = 0;
    test_mode = 1'b1;
    for (int e = 0; e < 8; e++) begin
      int offset = e % 2 == 0 ? 3 : 3 + (e + 1) / 2;
      int edges = e % 4 == 3 ? 2 : 1;
      bit landed = 1'b0;
      logic [31:0] data;
      bit error;

      // cores of stage-3 input 1 to banks 0 to 3, the others clear of banks 0 to 15
      hot_count = 4;
      for (int i = 0; i < 4; i++)
        hot_banks[i] = i;
      for (int c = 0; c < CORES; c++) begin
        pattern[c] = (c / 4) % 4 == 1 ? HOTSPOT : FIXED;
        fixed_bank[c] = permuted_bank(c) | 16;
        offer_percent[c] = 100;
      end
      wait_cycles(60 + random_below(20));

      for (int attempt = 0; attempt < 12 && !landed; attempt++) begin
        // the request rises two pclk edges on, clear of any clk edge
        do
          @(posedge pclk);
        while (clk_phase($realtime + 20.0) < 0.1 || clk_phase($realtime + 20.0) > clk_period_ns - 0.1);

        fork
          apb_transfer(1'b0, STATUS, '0, data, error);
          begin
            longint last_reset;
            wait (apb_phase == 0);
            last_reset = access_edge(1'b1) - offset;
            while (cycle < last_reset - 4)
              @(posedge clk);
            #(clk_period_ns * 0.3);
            if (bank_req_valid[3:0] != '0) begin
              if (cycle < last_reset - 2 - edges) begin
                @(posedge clk);
                #(clk_period_ns * 0.3);
              end
              main_reset_assert();
              stop_traffic();
              repeat (edges) @(posedge clk);
              #(clk_period_ns * 0.3);
              main_reset_release();
              landed = 1'b1;
            end
          end
        join
      end

      if (!landed)
        fail($sformatf("no short reset met a response in 12 tries, STATUS read %0d cycles after", offset));
      else if (!error && !data[0])
        fail($sformatf("STATUS reads %h %0d cycles after a %0d-cycle main reset, nothing accepted since",
                       data, offset, edges));
      if (landed && !error)
        completed++;
      if (landed)
        $display("STATUS read %0d cycles after a %0d-cycle main reset in test mode: pslverr %b, idle %b",
                 offset, edges, error, data[0]);
      stop_traffic();
      wait_main_settled();
      drain(1000);
    end
    test_mode = 1'b0;
    if (completed < 4)
      fail($sformatf("only %0d of 8 STATUS reads after short resets completed", completed));
  endtask

  // time since the last clk rise
  function automatic real clk_phase(input realtime moment);
    real since = moment - clk_last_rise;
    return since - $floor(since / clk_period_ns) * clk_period_ns;
  endfunction

  // the register block performs an access at the third clk edge after its request rises. a pclk
  // edge within 50 ps after a clk edge leaves the access one edge earlier or not. a clk edge at the
  // same instant samples the request before it rises, so the sum allows for rounding.
  function automatic longint edge_after(input realtime moment, input longint base_cycle,
                                        input realtime base_rise, input bit late);
    real since = moment - base_rise + 0.001;
    real phase = since - $floor(since / clk_period_ns) * clk_period_ns;
    longint performed = base_cycle + longint'($floor(since / clk_period_ns)) + 3;
    return !late && phase < 0.05 ? performed - 1 : performed;
  endfunction

  // the request rises at the end of the setup phase, the pclk edge after the transfer opens
  function automatic longint access_edge(input bit late);
    return edge_after(apb_open_time + PCLK_PERIOD_NS, apb_start_cycle, apb_open_rise, late);
  endfunction

  // access edge of a transfer opened after the given number of pclk edges from now, at a pclk edge
  function automatic longint planned_edge(input int wait_edges);
    return edge_after($realtime + PCLK_PERIOD_NS * real'(wait_edges + 2), cycle, clk_last_rise, 1'b1);
  endfunction

  function automatic bit clear_of_clk(input realtime moment);
    return clk_phase(moment) > 0.05 && clk_phase(moment) < clk_period_ns - 0.05;
  endfunction

  // a pclk edge after which the request of a transfer rises clear of clk edges
  task automatic clear_pclk_edge(input int wait_edges);
    do
      @(posedge pclk);
    while (!clear_of_clk($realtime + PCLK_PERIOD_NS * real'(wait_edges + 2)));
  endtask

  // a CONTROL write, and the first cycle in which core_req_ready changes during it
  task automatic traced_control(input bit hold, output longint changed);
    ready_traced = core_req_ready;
    ready_changed = -1;
    ready_tracing = 1'b1;
    apb_write(CONTROL, 32'(hold));
    ready_tracing = 1'b0;
    changed = ready_changed;
  endtask

  task automatic offer_at(input int core, input int bank, input bit write, input longint from);
    offer_from[core] = from;
    offer_bank[core] = bank;
    offer_write[core] = write;
  endtask

  // every core_req_ready falls together HOLD_EDGES after the write, and rises so after the release
  task automatic hold_edges();
    longint fall;
    longint rise;
    if (core_req_ready !== '1)
      fail($sformatf("core_req_ready %h before the first hold write", core_req_ready));
    clear_pclk_edge(0);
    expect_hold = 1'b1;
    hold_from_cycle = planned_edge(0) + HOLD_EDGES;
    traced_control(1'b1, fall);
    if (fall != access_edge(1'b1) + HOLD_EDGES)
      fail($sformatf("core_req_ready fell in cycle %0d after a hold write performed at edge %0d", fall,
                     access_edge(1'b1)));

    clear_pclk_edge(0);
    expect_hold = 1'b0;
    traced_control(1'b0, rise);
    if (rise != access_edge(1'b1) + HOLD_EDGES)
      fail($sformatf("core_req_ready rose in cycle %0d after a release performed at edge %0d", rise,
                     access_edge(1'b1)));
  endtask

  // main reset alone, in mid-traffic, with APB accesses and in each cycle of an APB write
  task automatic test_reset_main(input int episodes);
    logic [31:0] data;
    bit error;
    junk_when_stalled = 1'b1;
    for (int e = 0; e < episodes; e++) begin
      set_all(UNIFORM, 40 + random_below(60));
      wait_cycles(30 + random_below(150));
      random_moment();
      main_reset_pulse(MAIN_RESET_NS);
      wait_main_out_of_reset();
      $display("main reset %0d discarded %0d requests", e, episode_discards);
      wait_cycles(30);
    end
    drain(1000);

    // every bank port and response path busy, then in test mode, where the pin drives the reset
    // stages directly and the main domain leaves reset two cycles sooner
    for (int e = 0; e < 4; e++) begin
      set_all(PERMUTE, 100);
      wait_cycles(20 + random_below(40));
      random_moment();
      test_mode = e >= 2;
      main_reset_pulse(MAIN_RESET_NS);
      wait_main_out_of_reset();
      if (test_mode)
        $display("main reset in test mode under the permutation discarded %0d requests",
                 episode_discards);
      else
        $display("main reset under the permutation discarded %0d requests", episode_discards);
      wait_cycles(30);
    end
    drain(1000);
    test_mode = 1'b0;

    // resets of one and two cycles behind collisions at stage 1
    short_resets();
    status_after_short_resets();

    apb_during_main_reset();
    apb_after_main_reset();

    // a write cut by a main reset never lands after it
    measure_transfer();
    set_all(UNIFORM, 30);
    for (int k = 0; k <= transfer_cycles; k++) begin
      logic [31:0] value = 32'h0F0F_0000 | 32'(k);
      bit late;
      string outcome;
      transfer_with_reset(1'b1, k, 1'b1, ENABLE0 + 12'h14, value, data, error);
      late = apb_end_cycle > main_rise + RESET_RELEASE_CYCLES;
      wait_main_settled();
      apb_read(ENABLE0 + 12'h14, data);
      if (data !== 32'hFFFF_FFFF && !(late && !error && data === value))
        fail($sformatf("main reset in cycle %0d of a write: pslverr %b, done in cycle %0d, ENABLE5 %h",
                       k, error, apb_end_cycle, data));
      outcome = error ? "pslverr" : late ? "completed after the reset" : "completed";
      $display("main reset in access cycle %0d of a write: %s, ENABLE5 %h", k, outcome, data);
      if (data !== 32'hFFFF_FFFF)
        apb_write(ENABLE0 + 12'h14, 32'hFFFF_FFFF);
    end
    drain(1000);
  endtask

  // APB reset alone, in each cycle of a write and a read, in mid-traffic
  task automatic test_reset_apb();
    logic [31:0] data;
    logic [31:0] old;
    logic [31:0] value;
    bit error;
    junk_when_stalled = 1'b1;

    // traffic keeps to banks 0 to 31, away from the outputs of ENABLE5
    for (int b = 0; b < 32; b++)
      hot_banks[b] = b;
    hot_count = 32;
    set_all(HOTSPOT, 60);
    wait_cycles(50);
    read_counters(counts_before);
    measure_transfer();
    old = 32'hFFFF_FFFF;
    for (int k = 0; k <= transfer_cycles; k++) begin
      string outcome;
      value = random32() | 32'h1;
      transfer_with_reset(1'b0, k, 1'b1, ENABLE0 + 12'h14, value, data, error);
      wait_apb_out_of_reset();
      apb_read(ENABLE0 + 12'h14, data);
      if (data !== old && data !== value)
        fail($sformatf("APB reset in cycle %0d of a write left ENABLE5 at %h, neither %h nor %h",
                       k, data, old, value));
      outcome = data === value ? "took effect" : "no effect";
      $display("APB reset in access cycle %0d of a write: %s", k, outcome);
      old = data;
    end
    for (int k = 0; k <= transfer_cycles; k++) begin
      transfer_with_reset(1'b0, k, 1'b0, NACK_COUNT1 + 12'(4 * (k % 3)), '0, data, error);
      wait_apb_out_of_reset();
      value = random32();
      apb_write(ENABLE0 + 12'h14, value);
      apb_expect(ENABLE0 + 12'h14, value, 32'hFFFF_FFFF);
    end

    // an access started during reset waits, then completes normally
    apb_reset_assert();
    fork
      apb_transfer(1'b1, ENABLE0 + 12'h14, 32'h1234_5678, data, error);
      begin
        #(APB_RESET_NS);
        apb_reset_release();
      end
    join
    if (error || apb_aborted)
      fail("APB write started during APB reset did not complete normally");
    if (apb_end_pcycle < apb_rise + RESET_RELEASE_CYCLES)
      fail($sformatf("APB write started during reset completed in pclk cycle %0d, reset released in %0d",
                     apb_end_pcycle, apb_rise));
    apb_expect(ENABLE0 + 12'h14, 32'h1234_5678, 32'hFFFF_FFFF);

    // an access in the first cycle after the APB domain leaves reset
    apb_reset_pulse(APB_RESET_NS);
    while (pclk_cycle < apb_rise + RESET_RELEASE_CYCLES - 1)
      @(posedge pclk);
    apb_write(ENABLE0 + 12'h14, 32'hFFFF_FFFF);
    apb_expect(ENABLE0 + 12'h14, 32'hFFFF_FFFF, 32'hFFFF_FFFF);

    // a register written outside any access keeps its value
    apb_write(ENABLE0 + 12'h10, 32'hFFFF_FFFF);
    apb_write(ENABLE0 + 12'h14, 32'hC3C3_A5A5);
    random_moment();
    apb_reset_pulse(APB_RESET_NS);
    wait_apb_out_of_reset();
    apb_expect(ENABLE0 + 12'h14, 32'hC3C3_A5A5, 32'hFFFF_FFFF);
    apb_write(ENABLE0 + 12'h14, 32'hFFFF_FFFF);

    // the clk domain keeps its state
    read_counters(counts_after);
    for (int s = 0; s < 3; s++)
      if (counts_after[s] - counts_before[s] > 32'h8000_0000)
        fail($sformatf("NACK_COUNT%0d went from %0d to %0d across APB resets", s + 1, counts_before[s],
                       counts_after[s]));
    apb_expect(CONTROL, 32'h0, 32'h1);
    for (int i = 0; i < 5; i++)
      apb_expect(ENABLE0 + 12'(4 * i), 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    drain(1000);
  endtask

  // both resets together from a random state
  bit background_on = 1'b0;
  bit background_done = 1'b1;

  task automatic background_apb();
    logic [31:0] data;
    bit error;
    background_done = 1'b0;
    while (background_on && presetn) begin
      logic [11:0] address = random32()[0] ? NACK_COUNT1 + 12'(4 * random_below(3)) : STATUS;
      apb_transfer(1'b0, address, '0, data, error);
      if (!apb_aborted && error && !main_episode && cycle > main_clear_cycle + 200)
        fail($sformatf("background APB read of %h ended with pslverr outside main reset", address));
      repeat (random_below(3)) @(posedge pclk);
    end
    background_done = 1'b1;
  endtask

  task automatic test_reset_both(input int episodes);
    for (int e = 0; e < episodes; e++) begin
      int choice = random_below(3);
      junk_when_stalled = random32()[0];
      hot_count = 2 + random_below(6);
      for (int i = 0; i < hot_count; i++)
        hot_banks[i] = random_below(BANKS);
      set_all(choice == 0 ? UNIFORM : choice == 1 ? HOTSPOT : PERMUTE, 30 + random_below(71));
      background_on = 1'b1;
      fork
        background_apb();
      join_none
      wait_cycles(20 + random_below(250));
      random_moment();
      both_resets_pulse(MAIN_RESET_NS);
      background_on = 1'b0;
      wait (background_done);
      wait_main_out_of_reset();
      while (pclk_cycle < apb_rise + RESET_RELEASE_CYCLES - 1)
        @(posedge pclk);
      $display("reset %0d of both domains discarded %0d requests", e, episode_discards);

      // registers back at their reset values
      apb_expect(CONTROL, 32'h0, 32'h1);
      for (int i = 0; i < 6; i++)
        apb_expect(ENABLE0 + 12'(4 * i), 32'hFFFF_FFFF, 32'hFFFF_FFFF);
      read_counters(counts_after);
      if (choice == 2)
        for (int s = 0; s < 3; s++)
          if (counts_after[s] != 0)
            fail($sformatf("NACK_COUNT%0d reads %0d after reset under the permutation", s + 1,
                           counts_after[s]));
      wait_cycles(20);
    end
    drain(1000);
    apb_expect(STATUS, 32'h1, 32'h1);
    check_counters_after_quiet_reset();
  endtask

  task automatic check_counters_after_quiet_reset();
    both_resets_pulse(MAIN_RESET_NS);
    wait_main_out_of_reset();
    wait_apb_out_of_reset();
    check_counters_zero("both resets");
    apb_expect(STATUS, 32'h1, 32'h1);
  endtask

  // registers
  task automatic test_apb();
    logic [31:0] data;
    bit error;
    logic [11:0] unmapped [12] = '{12'h008, 12'h00C, 12'h028, 12'h02C, 12'h030, 12'h03C, 12'h04C,
                                   12'h050, 12'h100, 12'h410, 12'h7FC, 12'hFFC};

    // reset values
    apb_expect(CONTROL, 32'h0, 32'h1);
    apb_expect(STATUS, 32'h1, 32'h1);
    for (int i = 0; i < 6; i++)
      apb_expect(ENABLE0 + 12'(4 * i), 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    check_counters_zero("reset");

    // read-back, with hold set and the block idle
    hold_and_wait_idle(10);
    apb_expect(CONTROL, 32'h1, 32'h1);
    for (int i = 0; i < 6; i++) begin
      apb_write(ENABLE0 + 12'(4 * i), 32'hA5A5_0000 ^ 32'(i * 32'h0101_0101));
      apb_write(ENABLE0 + 12'(4 * ((i + 1) % 6)), 32'h0);
      apb_expect(ENABLE0 + 12'(4 * i), 32'hA5A5_0000 ^ 32'(i * 32'h0101_0101), 32'hFFFF_FFFF);
    end
    for (int i = 0; i < 6; i++) begin
      apb_write(ENABLE0 + 12'(4 * i), 32'h5A5A_FFFF ^ 32'(i));
      apb_expect(ENABLE0 + 12'(4 * i), 32'h5A5A_FFFF ^ 32'(i), 32'hFFFF_FFFF);
    end

    // the two low address bits are ignored
    apb_write(ENABLE0 + 12'h3, 32'h1357_9BDF);
    apb_expect(ENABLE0 + 12'h1, 32'h1357_9BDF, 32'hFFFF_FFFF);
    apb_expect(ENABLE0 + 12'h2, 32'h1357_9BDF, 32'hFFFF_FFFF);

    // read-only registers ignore writes without error
    apb_write(STATUS, 32'h0);
    apb_expect(STATUS, 32'h1, 32'h1);
    for (int s = 0; s < 3; s++) begin
      apb_write(NACK_COUNT1 + 12'(4 * s), 32'h1234_5678);
      apb_expect(NACK_COUNT1 + 12'(4 * s), 32'h0, 32'hFFFF_FFFF);
    end

    // unmapped offsets
    foreach (unmapped[i]) begin
      apb_transfer(1'b0, unmapped[i], '0, data, error);
      if (!error || data !== 32'h0)
        fail($sformatf("read of unmapped offset %h: pslverr %b, data %h", unmapped[i], error, data));
      apb_transfer(1'b1, unmapped[i], 32'h0, data, error);
      if (!error)
        fail($sformatf("write to unmapped offset %h completed without pslverr", unmapped[i]));
    end
    apb_expect(ENABLE0, 32'h1357_9BDF, 32'hFFFF_FFFF);
    apb_expect(CONTROL, 32'h1, 32'h1);
    for (int i = 1; i < 6; i++)
      apb_expect(ENABLE0 + 12'(4 * i), 32'h5A5A_FFFF ^ 32'(i), 32'hFFFF_FFFF);

    // control bit 0 alone
    release_hold();
    apb_expect(CONTROL, 32'h0, 32'h1);
    set_hold();
    apb_expect(CONTROL, 32'h1, 32'h1);
    for (int i = 0; i < 6; i++)
      apb_write(ENABLE0 + 12'(4 * i), 32'hFFFF_FFFF);
    release_hold();
    apb_expect(CONTROL, 32'h0, 32'h1);

    // counters only grow under a hot spot
    hot_banks[0] = 7;
    hot_banks[1] = 56;
    hot_count = 2;
    set_all(HOTSPOT, 50);
    read_counters(counts_before);
    for (int i = 0; i < 4; i++) begin
      read_counters(counts_after);
      for (int s = 0; s < 3; s++)
        if (counts_after[s] - counts_before[s] > 32'h8000_0000)
          fail($sformatf("NACK_COUNT%0d went from %0d to %0d", s + 1, counts_before[s], counts_after[s]));
      counts_before = counts_after;
    end
    if (counts_after[2] == 0)
      fail("NACK_COUNT3 still 0 under a hot spot");
    drain(RESPONSE_BOUND);

    // every nack counted, the full permutation and then random parts of it
    for (int stage = 1; stage <= 3; stage++)
      for (int round = 0; round < 3; round++)
        lockstep_nacks(stage, round > 0);

    counter_lag();
  endtask

  // a nack decided in cycle c is counted from cycle c+COUNT_EDGES, and a read copies its counter in
  // the cycle before its access edge
  task automatic counter_lag();
    int decide [3] = '{1, 4, 6};
    for (int stage = 1; stage <= 3; stage++)
      for (int included = 0; included < 2; included++) begin
        int round = 2 * (stage - 1) + included;
        int core = (23 * round + 7) % CORES;
        int rival = stage_rival(core, stage, 1 + round % 3);
        int bank = (41 * round + 3) % BANKS;
        logic [11:0] counter = NACK_COUNT1 + 12'(4 * (stage - 1));
        logic [31:0] start_count;
        logic [31:0] during;
        logic [31:0] after;
        longint performed;
        longint actual;
        longint accepted;
        apb_read(counter, start_count);
        clear_pclk_edge(1);
        performed = planned_edge(1);
        accepted = performed - COUNT_EDGES - included - decide[stage - 1];
        offer_at(core, bank, 1'b0, accepted);
        offer_at(rival, bank, 1'b1, accepted);
        @(posedge pclk);
        apb_read(counter, during);
        actual = access_edge(1'b1);
        wait_core_quiet(core, 100);
        wait_core_quiet(rival, 100);
        apb_read(counter, after);
        if (actual != performed || last_accept[core] != accepted || last_accept[rival] != accepted)
          fail($sformatf("NACK_COUNT%0d read planned at edge %0d was performed at %0d, cores accepted in cycles %0d and %0d",
                         stage, performed, actual, last_accept[core], last_accept[rival]));
        else if (during - start_count != 32'(included) || after - start_count != 32'h1)
          fail($sformatf("NACK_COUNT%0d grew by %0d at edge %0d and by %0d in all for one nack in cycle %0d",
                         stage, during - start_count, performed, after - start_count, accepted + decide[stage - 1]));
      end
  endtask

  // a conflict-free set of single requests replays behind a stage with every output disabled, each
  // every 11 cycles but for the token cycles of its core, so the stage's counter holds the sum of
  // their attempts. the stage's two enable registers are written back one after the other, and
  // each request reaches its bank with its first attempt after its own register takes effect.
  task automatic lockstep_nacks(input int stage, input bit part);
    logic [11:0] address = ENABLE0 + 12'(8 * (stage - 1));
    logic [11:0] counter = NACK_COUNT1 + 12'(4 * (stage - 1));
    bit member [CORES];
    int id [CORES];
    int members = 0;
    int waited = 0;
    longint enabled [2];
    longint performed;
    longint issue;
    int expected = 0;
    int total = 0;
    int nacks;
    bit token;
    logic [31:0] count;
    logic [31:0] grown;

    hold_and_wait_idle(10);
    for (int i = 64 * (stage - 1); i < 64 * stage; i++)
      enable_mirror[i] = 1'b0;
    refresh_paths();
    apb_write(address, 32'h0);
    apb_write(address + 12'h4, 32'h0);
    read_counters(counts_before);
    release_hold();
    do begin
      @(posedge clk);
      waited++;
    end while (core_req_ready !== '1 && waited < 200);

    for (int c = 0; c < CORES; c++) begin
      member[c] = !part || random32()[0];
      if (member[c]) begin
        send_single(c, permuted_bank(c), c % 2 == 0);
        members++;
      end
    end
    @(posedge clk);
    for (int c = 0; c < CORES; c++)
      id[c] = member[c] && arrive_queue[c].size() > 0 ? arrive_queue[c][0] : -1;
    wait_cycles(40 + random_below(40));

    // a read performed at edge R holds the nacks decided up to cycle R-9
    clear_pclk_edge(1);
    performed = planned_edge(1);
    @(posedge pclk);
    apb_read(counter, count);
    grown = count - counts_before[stage - 1];
    for (int c = 0; c < loop_cores; c++) begin
      if (id[c] >= 0) begin
        issue = record_accept[id[c]] + 1;
        while (issue + decide_offset(stage) <= performed - COUNT_EDGES - 1) begin
          expected++;
          issue = replay_edge(c, record_accept[id[c]], issue, token);
        end
      end
    end
    $display("stage %0d disabled: NACK_COUNT%0d grew by %0d with %0d requests", stage, stage, grown,
             members);
    if (access_edge(1'b1) != performed)
      fail($sformatf("NACK_COUNT%0d read planned at edge %0d was performed at %0d", stage, performed,
                     access_edge(1'b1)));
    else if (grown != 32'(expected))
      fail($sformatf("NACK_COUNT%0d grew by %0d by edge %0d while %0d requests replayed, expected %0d",
                     stage, grown, performed, members, expected));

    for (int i = 64 * (stage - 1); i < 64 * stage; i++)
      enable_mirror[i] = 1'b1;
    refresh_paths();
    for (int half = 0; half < 2; half++) begin
      clear_pclk_edge(0);
      performed = planned_edge(0);
      apb_write(address + 12'(4 * half), 32'hFFFF_FFFF);
      if (access_edge(1'b1) != performed)
        fail($sformatf("enable write planned at edge %0d was performed at %0d", performed,
                       access_edge(1'b1)));
      enabled[half] = performed + ENABLE_EDGES;
    end
    rebase_bounds(enabled[1]);
    for (int c = 0; c < CORES; c++)
      if (member[c])
        wait_core_quiet(c, 500);
    read_counters(counts_after);

    for (int c = 0; c < loop_cores; c++) begin
      int half = stage_output(stage, c, permuted_bank(c)) / 32 % 2;
     
      if (!member[c])
        continue;
      if (id[c] < 0) begin
        fail($sformatf("core %0d has no request behind the disabled stage %0d", c, stage));
        continue;
      end
      issue = enabled_attempt(c, record_accept[id[c]], stage, enabled[half], nacks, token);
      total += nacks;
      if (record_arrive[id[c]] != issue + REQUEST_CYCLES - 1)
        fail($sformatf("core %0d reached bank %0d in cycle %0d, expected %0d, its stage-%0d output enabled from cycle %0d",
                       c, permuted_bank(c), record_arrive[id[c]], issue + REQUEST_CYCLES - 1, stage,
                       enabled[half]));
    end
    for (int s = 0; s < 3; s++)
      if (s != stage - 1 && counts_after[s] != counts_before[s])
        fail($sformatf("NACK_COUNT%0d grew by %0d while only stage %0d should nack", s + 1,
                       counts_after[s] - counts_before[s], stage));
      else if (s == stage - 1 && counts_after[s] - counts_before[s] != 32'(total))
        fail($sformatf("NACK_COUNT%0d grew by %0d in all, expected %0d", s + 1,
                       counts_after[s] - counts_before[s], total));
  endtask

  // an enable is used from cycle W+ENABLE_EDGES, so a replay that reaches the disabled output one
  // cycle earlier is nacked once more
  task automatic enable_edges();
    int decide [3] = '{1, 4, 6};
    junk_when_stalled = 1'b0;
    for (int stage = 1; stage <= 3; stage++)
      for (int used = 0; used < 2; used++) begin
        int round = 2 * (stage - 1) + used;
        int core = (19 * round + 13) % CORES;
        int bank = (37 * round + 22) % BANKS;
        int output_index = stage_output(stage, core, bank);
        logic [11:0] counter = NACK_COUNT1 + 12'(4 * (stage - 1));
        logic [31:0] start_count;
        logic [31:0] after;
        longint performed;
        longint actual;
        longint accepted;
        int id = -1;
        hold_and_wait_idle(10);
        set_enable(output_index, 1'b0);
        release_hold();
        apb_read(counter, start_count);

        // the core's token choice stays clear of the replays
        do begin
          clear_pclk_edge(1);
          performed = planned_edge(1);
          accepted = performed + ENABLE_EDGES - 1 + used - REPLAY_CYCLES - decide[stage - 1];
        end while (token_meets(core, accepted, 2 - used));
        offer_at(core, bank, 1'b0, accepted);
        @(posedge pclk);
        set_enable(output_index, 1'b1);
        actual = access_edge(1'b1);
        if (last_accept[core] == accepted)
          id = last_record[core];
        wait_core_quiet(core, 200);
        apb_read(counter, after);
        if (id < 0 || actual != performed || record_accept[id] != accepted)
          fail($sformatf("enable write planned at edge %0d was performed at %0d, core %0d accepted in cycle %0d",
                         performed, actual, core, last_accept[core]));
        else if (record_arrive[id] != accepted + REQUEST_CYCLES + REPLAY_CYCLES * (2 - used) ||
                 after - start_count != 32'(2 - used))
          fail($sformatf("output %0d enabled at edge %0d: %s reached the bank in cycle %0d after %0d nacks",
                         output_index, performed, describe(id), record_arrive[id], after - start_count));
      end
  endtask

  // each enable bit acts on its own output of its own switch. in round r, output digit (m + r + s)
  // mod 4 of switch m is disabled at every stage s, so the four rounds disable each output once
  // while the other three outputs of its switch stay enabled. every core then sends one request
  // on a path of enabled outputs and one request for each stage that meets a disabled output
  // there alone. the bank check fails a request that passes a disabled output; the open request
  // must reach its bank while the others replay. tiles number the outputs of their stage-1 and
  // stage-2 switches from their own index, so every tile's mapping is used in every round.
  task automatic enable_map();
    junk_when_stalled = 1'b0;
    for (int round = 0; round < 4; round++)
      enable_map_round(round);
  endtask

  function automatic bit waiting_for(input int core, input int bank);
    foreach (arrive_queue[core][i])
      if (record_bank[arrive_queue[core][i]] == bank)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic enable_map_round(input int round);
    int bank [CORES][4];
    int waited = 0;
    bit arrived;
    logic [31:0] word;

    hold_and_wait_idle(10);
    for (int w = 0; w < 6; w++) begin
      for (int i = 0; i < 32; i++)
        word[i] = (i % 4) != (8 * (w % 2) + i / 4 + round + 1 + w / 2) % 4;
      apb_write(ENABLE0 + 12'(4 * w), word);
      for (int i = 0; i < 32; i++)
        enable_mirror[32 * w + i] = word[i];
    end
    refresh_paths();

    // slot 0 is open at every stage, slot s is closed at stage s alone
    for (int c = 0; c < CORES; c++)
      for (int slot = 0; slot < 4; slot++) begin
        bank[c][slot] = -1;
        for (int k = 0; k < BANKS && bank[c][slot] < 0; k++) begin
          int b = (c * 23 + 7 * slot + k) % BANKS;
          bit fits = 1'b1;
          for (int stage = 1; stage <= 3; stage++)
            if (enable_mirror[stage_output(stage, c, b)] != (stage != slot))
              fits = 1'b0;
          if (fits)
            bank[c][slot] = b;
        end
        if (bank[c][slot] < 0)
          fail($sformatf("enable map round %0d: core %0d has no bank for slot %0d", round, c, slot));
      end
    release_hold();

    for (int slot = 0; slot < 4; slot++) begin
      for (int c = 0; c < CORES; c++)
        send_single(c, bank[c][slot], (c + slot) % 2 == 1);
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
        arrived = 1'b1;
        for (int c = 0; c < CORES; c++)
          if (pending_valid[c])
            arrived = 1'b0;
      end while (!arrived && waited < 100);
      if (!arrived)
        fail($sformatf("enable map round %0d: requests of slot %0d not accepted in %0d cycles",
                       round, slot, waited));
    end

    // the open requests arrive, and the closed ones replay for at least six attempts
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      arrived = 1'b1;
      for (int c = 0; c < CORES; c++)
        if (waiting_for(c, bank[c][0]))
          arrived = 1'b0;
    end while (waited < 300 && (!arrived || waited < 6 * REPLAY_CYCLES));
    for (int c = 0; c < CORES; c++) begin
      if (waiting_for(c, bank[c][0]))
        fail($sformatf("enable map round %0d: core %0d to bank %0d, enabled at every stage, not there after %0d cycles",
                       round, c, bank[c][0], waited));
      for (int slot = 1; slot < 4; slot++)
        if (!waiting_for(c, bank[c][slot]))
          fail($sformatf("enable map round %0d: core %0d reached bank %0d through disabled stage-%0d output %0d",
                         round, c, bank[c][slot], slot, stage_output(slot, c, bank[c][slot])));
    end

    // the requests behind the disabled outputs are answered once the enables return
    set_hold();
    for (int w = 0; w < 6; w++) begin
      for (int i = 0; i < 32; i++)
        enable_mirror[32 * w + i] = 1'b1;
      refresh_paths();
      apb_write(ENABLE0 + 12'(4 * w), 32'hFFFF_FFFF);
      rebase_bounds(access_edge(1'b1) + ENABLE_EDGES);
    end
    for (int c = 0; c < CORES; c++)
      wait_core_quiet(c, 500);
    hold_and_wait_idle(10);
    release_hold();
  endtask

  function automatic bit token_meets(input int core, input longint accepted, input int replays);
    longint issue = accepted + 1;
    bit token;
    for (int i = 0; i < replays; i++) begin
      issue = replay_edge(core, accepted, issue, token);
      if (token)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // an output disabled at each stage, then under traffic
  task automatic disable_case(input int stage, input int core, input int bank, input int other_core,
                              input int other_bank, input int cycles);
    int output_index = stage_output(stage, core, bank);
    longint start_accepted = core_accepted[core];
    longint other_answered = core_answered[other_core];
    logic [31:0] status;
    int taken;
    longint counted_from;
    int elapsed;

    hold_and_wait_idle(10);
    set_enable(output_index, 1'b0);
    read_counters(counts_before);
    counted_from = apb_end_cycle;
    release_hold();
    pattern[core] = FIXED;
    fixed_bank[core] = bank;
    offer_percent[core] = 100;
    pattern[other_core] = FIXED;
    fixed_bank[other_core] = other_bank;
    offer_percent[other_core] = 50;
    wait_cycles(cycles);

    taken = int'(core_accepted[core] - start_accepted);
    $display("output %0d disabled: core %0d took %0d requests, then core_req_ready stayed low",
             output_index, core, taken);
    if (core_req_ready[core] !== 1'b0 || ready_low_since[core] < 0 ||
        cycle - ready_low_since[core] < cycles / 2)
      fail($sformatf("core %0d ready %b, low since cycle %0d, with its requests behind output %0d",
                     core, core_req_ready[core], ready_low_since[core], output_index));
    if (taken == 0 || taken > 16)
      fail($sformatf("core %0d took %0d requests behind disabled output %0d", core, taken, output_index));
    if (core_answered[other_core] == other_answered)
      fail($sformatf("core %0d to bank %0d made no progress with output %0d disabled", other_core,
                     other_bank, output_index));
    pattern[other_core] = IDLE;
    wait_core_quiet(other_core, 200);

    read_counters(counts_after);
    elapsed = int'(apb_end_cycle - counted_from);
    for (int s = 0; s < 3; s++) begin
      logic [31:0] grown = counts_after[s] - counts_before[s];
      if (s == stage - 1 && (grown == 0 || grown > 32'(taken * (elapsed / REPLAY_CYCLES + 2))))
        fail($sformatf("NACK_COUNT%0d grew by %0d with %0d requests behind disabled output %0d",
                       s + 1, grown, taken, output_index));
      if (s != stage - 1 && grown != 0)
        fail($sformatf("NACK_COUNT%0d grew by %0d while only stage %0d should nack", s + 1, grown, stage));
    end

    // the block cannot go idle, so the output is enabled again with hold set
    set_hold();
    apb_read(STATUS, status);
    if (status[0])
      fail("idle reads 1 with requests behind a disabled output");
    set_enable(output_index, 1'b1);
    pattern[core] = IDLE;
    wait_core_quiet(core, 500);
    hold_and_wait_idle(10);
    release_hold();
  endtask

  // banks 22 and 55 disabled at stage 3, then every core sends one request to each bank in random
  // order. the requests to the two banks replay at the saturated age against everything on their
  // stage-1 and stage-2 outputs.
  task automatic two_disabled_banks(input int limit);
    int blocked [2] = '{22, 55};
    longint enabled [2];
    int stuck = 0;
    int waited = 0;
    longint accepted_before;
    longint answered_before;
    junk_when_stalled = 1'b0;
    write_percent = 50;
    own_read_percent = 50;
    hold_and_wait_idle(10);
    foreach (blocked[i])
      set_enable(128 + blocked[i], 1'b0);
    release_hold();
    do begin
      @(posedge clk);
      waited++;
    end while (core_req_ready !== '1 && waited < 200);

    shuffle_sweeps();
    phase_wait_max = 0;
    accepted_before = accepted_total;
    answered_before = answered_total;
    set_all(SWEEP, 100);

    // every request on enabled outputs is answered while the two banks stay disabled
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      stuck = blocked_requests();
    end while ((live_records > stuck || !sweep_done()) && waited < limit);
    $display("banks 22 and 55 disabled: %0d requests of %0d answered on enabled outputs in %0d cycles, longest wait %0d cycles, %0d held behind the two banks",
             answered_total - answered_before, accepted_total - accepted_before, waited,
             phase_wait_max, stuck);
    if (!sweep_done())
      fail($sformatf("cores still offering their sweep %0d cycles after it started", limit));
    if (live_records != stuck)
      fail($sformatf("%0d requests on enabled outputs without response %0d cycles after the sweep started",
                     live_records - stuck, waited));
    if (stuck != 2 * CORES)
      fail($sformatf("%0d requests held behind banks 22 and 55, expected %0d", stuck, 2 * CORES));

    // each held request completes once, within the bound from its enable
    phase_wait_max = 0;
    answered_before = answered_total;
    foreach (blocked[i]) begin
      set_enable(128 + blocked[i], 1'b1);
      enabled[i] = access_edge(1'b1) + ENABLE_EDGES;
    end
    drain(RESPONSE_BOUND + 100);
    wait_cycles(100);
    if (answered_total - answered_before != stuck)
      fail($sformatf("%0d responses after the enables for %0d held requests",
                     answered_total - answered_before, stuck));
    $display("banks 22 and 55 enabled in cycles %0d and %0d: longest wait from the enable %0d cycles, bound %0d",
             enabled[0], enabled[1], phase_wait_max, RESPONSE_BOUND);
    stop_traffic();
  endtask

  function automatic bit attempt_at(input int core, input longint accepted, input longint moment);
    longint issue = accepted + 1;
    bit token;
    while (issue < moment)
      issue = replay_edge(core, accepted, issue, token);
    return issue == moment;
  endfunction

  // token requests over saturated replays
  // core 8t waits behind a disabled bank past the saturated age, and core 8t+33 shares its stage-2
  // output. a lone entry replays 0, 11, 22 and 33 cycles after its token issue, and the token of
  // the younger core comes 33 cycles after the older one's, so the younger request is timed to meet
  // the saturated one at every attempt. it must lose each normal attempt on age and pass with the
  // token. the last younger request is taken behind a filler in flight, so its token leaves entry 1.
  task automatic token_over_saturated();
    int older [8];
    longint planned [8];
    longint token_edge [8];
    int waited = 0;
    junk_when_stalled = 1'b0;
    hold_and_wait_idle(10);
    for (int t = 0; t < 8; t++)
      enable_mirror[128 + 16 * (t / 2) + 4 + 2 * (t % 2)] = 1'b0;
    refresh_paths();
    apb_write(ENABLE0 + 12'h10, 32'hFFAF_FFAF);
    apb_write(ENABLE0 + 12'h14, 32'hFFAF_FFAF);
    release_hold();
    while (core_req_ready !== '1 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    @(posedge clk);

    for (int t = 0; t < 8; t++)
      send_single((8 * t + 32) % CORES, 16 * (t / 2) + 4 + 2 * (t % 2), 1'b0);
    @(posedge clk);
    for (int t = 0; t < 8; t++) begin
      int core = (8 * t + 32) % CORES;
      older[t] = arrive_queue[core].size() > 0 ? arrive_queue[core][0] : -1;
      if (older[t] < 0)
        fail($sformatf("core %0d did not take its request to disabled bank %0d", core,
                       16 * (t / 2) + 4 + 2 * (t % 2)));
    end
    wait_cycles(63 * 8 + 8);

    // younger requests, each replay on a saturated one
    for (int t = 0; t < 8; t++) begin
      int core = 8 * t + 1;
      int other = (8 * t + 32) % CORES;
      planned[t] = -1;
      if (older[t] < 0)
        continue;
      for (longint from = cycle + 8; from < cycle + 2 * SLOTS + 8 && planned[t] < 0; from++) begin
        longint issue = from + 1;
        bit token = 1'b0;
        bit covered = attempt_at(other, record_accept[older[t]], issue);
        if (t == 7 && next_choice(core, from - 4) <= from + 12)
          continue;
        while (covered && !token) begin
          issue = replay_edge(core, from, issue, token);
          covered = attempt_at(other, record_accept[older[t]], issue);
        end
        if (covered) begin
          planned[t] = from;
          token_edge[t] = issue;
        end
      end
      if (planned[t] < 0)
        fail($sformatf("no acceptance of core %0d meets the replays of core %0d", core, other));
      else
        offer_at(core, 16 * (t / 2) + 5 + 2 * (t % 2), 1'b0, planned[t]);
    end

    // filler of the last younger core
    if (planned[7] >= 0) begin
      int ignored;
      while (cycle < planned[7] - 4)
        @(posedge clk);
      offer_read(57, 62, ignored);
    end
    foreach (planned[t])
      while (cycle <= planned[t])
        @(posedge clk);
    for (int t = 0; t < 8; t++)
      wait_core_quiet(8 * t + 1, 3 * SLOTS + 100);

    for (int t = 0; t < 8; t++) begin
      int core = 8 * t + 1;
      int id = last_record[core];
      if (planned[t] < 0)
        continue;
      if (last_accept[core] != planned[t])
        fail($sformatf("core %0d offered its read in cycle %0d, accepted in %0d", core, planned[t],
                       last_accept[core]));
      else if (record_arrive[id] != token_edge[t] + REQUEST_CYCLES - 1)
        fail($sformatf("%s reached its bank in cycle %0d, its token issue at edge %0d should have passed over core %0d at age 62",
                       describe(id), record_arrive[id], token_edge[t], (8 * t + 32) % CORES));
    end

    for (int i = 128; i < OUTPUTS; i++)
      enable_mirror[i] = 1'b1;
    refresh_paths();
    apb_write(ENABLE0 + 12'h10, 32'hFFFF_FFFF);
    apb_write(ENABLE0 + 12'h14, 32'hFFFF_FFFF);
    rebase_bounds(access_edge(1'b1) + ENABLE_EDGES);
    for (int t = 0; t < 8; t++)
      wait_core_quiet((8 * t + 32) % CORES, RESPONSE_BOUND + 100);
  endtask

  // the age of a reused entry
  // fillers in flight push the younger request into the given entry. it waits behind a disabled
  // bank with an older request of another core, and the enable is timed so that their first
  // attempts after it meet at stage 3, where the older one must win on age. in round 1 the entry
  // was last taken just before the older request and is taken again as the ages step, which the
  // replay slots of core 31 allow.
  task automatic entry_age_round(input int entry);
    int core = (28 - 3 * entry + CORES) % CORES;
    int rival = core ^ (entry == 1 ? 6 : 4);
    int bank = (17 * entry + 2) % BANKS;
    int older;
    int younger;
    int waited = 0;
    int nacks;
    bit older_token;
    longint performed;
    longint enabled;
    longint meet;
    longint planned;
    longint opened;
    int tries = 0;
    junk_when_stalled = 1'b0;
    hold_and_wait_idle(10);
    set_enable(128 + bank, 1'b0);
    release_hold();
    while (core_req_ready !== '1 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    @(posedge clk);

    // round 1 takes the same two entries a little earlier
    if (entry == 1) begin
      int ignored;
      offer_read(core, (bank + 16) % BANKS, ignored);
      offer_read(core, (bank + 32) % BANKS, ignored);
      wait_core_quiet(core, 200);
      wait_cycles(2 * 8);
    end

    offer_read(rival, bank, older);
    wait_cycles(6 * 8);

    // the younger request is taken well before the enable write opens
    do begin
      clear_pclk_edge(8);
      opened = pclk_cycle;
      performed = planned_edge(8);
      enabled = performed + ENABLE_EDGES;
      planned = -1;
      meet = older < 0 ? 0 : enabled_attempt(rival, record_accept[older], 3, enabled, nacks,
                                              older_token);
      for (int k = 0; k < 8 && planned < 0 && !older_token; k++) begin
        longint accepted = meet - 1 - REPLAY_CYCLES * k;
        bit token;
        if (accepted - entry - 3 > cycle + 1 && accepted < performed - 24 &&
            (entry != 1 || (accepted - slot_origin) % 8 == 7) &&
            next_choice(core, accepted) > accepted + 12 &&
            enabled_attempt(core, accepted, 3, enabled, nacks, token) == meet && !token)
          planned = accepted;
      end
      tries++;
    end while (planned < 0 && older >= 0 && tries < 20);

    // fillers to the other quadrants, all still held when the younger request is taken
    while (cycle < planned - entry - 3)
      @(posedge clk);
    for (int j = 0; j < entry; j++) begin
      int ignored;
      offer_read(core, (bank + 16 * (1 + j % 3) + 4 * (j / 3)) % BANKS, ignored);
    end
    offer_at(core, bank, 1'b0, planned);
    while (cycle <= planned)
      @(posedge clk);
    younger = last_record[core];

    while (pclk_cycle < opened + 8)
      @(posedge pclk);
    set_enable(128 + bank, 1'b1);
    if (access_edge(1'b1) != performed)
      fail($sformatf("enable write planned at edge %0d was performed at %0d", performed,
                     access_edge(1'b1)));
    wait_core_quiet(core, 300);
    wait_core_quiet(rival, 300);

    if (older < 0 || last_accept[core] != planned)
      fail($sformatf("entry %0d: core %0d offered its read of bank %0d in cycle %0d, accepted in %0d",
                     entry, core, bank, planned, last_accept[core]));
    else if (record_arrive[older] != meet + REQUEST_CYCLES - 1 ||
             record_arrive[younger] <= record_arrive[older])
      fail($sformatf("entry %0d: bank %0d took core %0d in cycle %0d and core %0d, %0d cycles younger, in %0d, expected the older in %0d",
                     entry, bank, rival, record_arrive[older], core,
                     planned - record_accept[older], record_arrive[younger],
                     meet + REQUEST_CYCLES - 1));
  endtask

  function automatic void shuffle_sweeps();
    for (int c = 0; c < loop_cores; c++) begin
      for (int b = 0; b < loop_banks; b++)
        sweep_order[c][b] = b;
      for (int b = loop_banks - 1; b > 0; b--) begin
        int other = random_below(b + 1);
        int swap = sweep_order[c][b];
       
        sweep_order[c][b] = sweep_order[c][other];
        sweep_order[c][other] = swap;
      end
      sweep_next[c] = 0;
    end
  endfunction

  function automatic int blocked_requests();
    int count = 0;
    for (int c = 0; c < loop_cores; c++)
      foreach (arrive_queue[c][i])
        if (record_blocked[arrive_queue[c][i]])
          count++;
    return count;
  endfunction

  function automatic bit sweep_done();
    for (int c = 0; c < loop_cores; c++)
      if (sweep_next[c] < BANKS || pending_valid[c])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic test_enable(input int cycles);
    junk_when_stalled = 1'b0;
    write_percent = 50;
    own_read_percent = 50;
    enable_edges();
    enable_map();
    disable_case(1, 27, 50, 26, 5, cycles);
    disable_case(2, 5, 45, 21, 41, cycles);
    disable_case(3, 40, 17, 44, 18, cycles);

    // under traffic: one core held behind a disabled bank, the rest random
    hold_and_wait_idle(10);
    set_enable(128 + 17, 1'b0);
    release_hold();
    set_all(UNIFORM, 30);
    pattern[40] = FIXED;
    fixed_bank[40] = 17;
    offer_percent[40] = 100;
    junk_when_stalled = 1'b1;
    wait_cycles(cycles);
    if (core_req_ready[40] !== 1'b0)
      fail("core 40 ready with its requests behind disabled bank 17");
    set_hold();
    set_enable(128 + 17, 1'b1);
    hold_and_wait_idle(20);
    release_hold();
    drain(1000);

    head_after_release();
    two_disabled_banks(3000);
    token_over_saturated();
    for (int entry = 1; entry < 7; entry++)
      entry_age_round(entry);

    // age priority at every bank
    junk_when_stalled = 1'b0;
    for (int round = 0; round < 16; round++)
      age_round(round);
    stop_traffic();
  endtask

  // head bit as the older request is confirmed
  // a replay to a disabled bank takes the issue slot first, and a lost request of the same stage-3
  // input opens a window on the bank just before the head arrives there.
  task automatic head_after_release();
    int blocked [2] = '{62, 63};
    int waited = 0;
    junk_when_stalled = 1'b0;
    hold_and_wait_idle(10);
    foreach (blocked[i])
      set_enable(128 + blocked[i], 1'b0);
    release_hold();
    do begin
      @(posedge clk);
      waited++;
    end while (core_req_ready !== '1 && waited < 200);

    for (int c = 0; c < 8; c++) begin
      int bank = 16 * (c % 3) + c;
      int partner = c + 16;
      int rival = c ^ 8;
      int older;
      int id;
      int partner_id;
      int rival_id;
      int ignored;

      // two replays hold entries 0 and 3, so the head takes entry 1
      offer_read(c, blocked[0], ignored);
      for (int k = 1; k <= 2; k++)
        offer_read(c, bank ^ (4 * k), ignored);
      offer_read(c, blocked[1], ignored);
      @(posedge clk);
      offer_read(c, bank, older);
      wait_cycles(RESULT_CYCLES - 1);
      send_single(partner, bank, 1'b0);
      send_single(rival, bank, 1'b0);
      offer_read(c, bank, id);
      partner_id = arrive_queue[partner].size() > 0 ? arrive_queue[partner][0] : -1;
      rival_id = arrive_queue[rival].size() > 0 ? arrive_queue[rival][0] : -1;
      wait_cycles(40);

      if (older < 0 || id < 0 || partner_id < 0 || rival_id < 0 || record_arrive[older] < 0 ||
          record_arrive[partner_id] < 0 || record_arrive[rival_id] < 0)
        fail($sformatf("core %0d: a request to bank %0d is missing", c, bank));
      else if (record_arrive[older] - record_accept[older] != REQUEST_CYCLES ||
               record_arrive[partner_id] < record_arrive[rival_id])
        fail($sformatf("core %0d: bank %0d took core %0d in cycle %0d, core %0d in %0d, core %0d in %0d",
                       c, bank, c, record_arrive[older], partner, record_arrive[partner_id], rival,
                       record_arrive[rival_id]));
      else if (record_arrive[id] < 0 ||
               record_arrive[id] - record_accept[id] >= REQUEST_CYCLES + REPLAY_CYCLES)
        fail($sformatf("%s was replayed after its older request to the bank was confirmed",
                       describe(id)));
    end

    foreach (blocked[i])
      set_enable(128 + blocked[i], 1'b1);
    for (int c = 0; c < 8; c++)
      wait_core_quiet(c, 500);
  endtask

  // the older core of each pair waits behind the disabled banks, and its request is chosen for
  // the token every 64 cycles. its partner is accepted so that, 0 to 3 replays later and with no
  // token choice of its own, its attempt meets the older request's first attempt with the bank
  // enabled again. the two meet only at stage 3, where the older request must win by age, or by
  // the token when that attempt is its token issue. the older cores start in every cycle of the age
  // unit over the rounds. the younger request is no longer a fixed 88 cycles younger: the token
  // moves the older one's replays, so the partner is timed to its meeting instead.
  task automatic age_round(input int round);
    int older = round % 2;
    int offset = 2 * ((round / 2) % 2);
    int plan = 8;
    int id [CORES];
    longint meet [CORES];
    bit meet_token [CORES];
    longint planned [CORES];
    int waited = 0;
    int by_age = 0;
    int by_token = 0;

    // a request on every core first, so the younger request takes an entry used a few hundred
    // cycles before
    for (int c = 0; c < CORES; c++)
      send_single(c, pair_bank(c, offset), 1'b1);
    for (int c = 0; c < CORES; c++)
      wait_core_quiet(c, 100);
    hold_and_wait_idle(10);
    for (int i = 128; i < OUTPUTS; i++)
      enable_mirror[i] = 1'b0;
    refresh_paths();
    apb_write(ENABLE0 + 12'h10, 32'h0);
    apb_write(ENABLE0 + 12'h14, 32'h0);
    release_hold();
    while (core_req_ready !== '1 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (core_req_ready !== '1)
      fail($sformatf("core_req_ready %h after hold was cleared", core_req_ready));

    // older requests
    do
      @(posedge clk);
    while (cycle % 8 != 0);
    for (int step = 0; step < 8; step++) begin
      for (int c = 0; c < CORES; c++)
        if ((c / 4) % 2 == older && step == (c + round / 2) % 8)
          send_single(c, pair_bank(c, offset), 1'b0);
      @(posedge clk);
    end
    for (int c = 0; c < CORES; c++)
      id[c] = (c / 4) % 2 == older && arrive_queue[c].size() > 0 ? arrive_queue[c][0] : -1;
    wait_cycles(AGE_WAIT);

    // banks 0 to 31, then 32 to 63
    for (int half = 0; half < 2; half++) begin
      longint performed;
      longint enabled;
      clear_pclk_edge(plan);
      performed = planned_edge(plan);
      enabled = performed + ENABLE_EDGES;
      for (int c = 0; c < loop_cores; c++) begin
        int partner = c ^ 4;
        int bank = pair_bank(c, offset);
        int nacks;
       
        planned[partner] = -1;
        if ((c / 4) % 2 != older || bank / 32 != half)
          continue;
        if (id[c] < 0) begin
          fail($sformatf("core %0d has no request behind bank %0d", c, bank));
          continue;
        end
        meet[c] = enabled_attempt(c, record_accept[id[c]], 3, enabled, nacks, meet_token[c]);
        for (int k = 0; k < 4 && planned[partner] < 0; k++) begin
          longint accepted = meet[c] - 1 - REPLAY_CYCLES * ((round + c + k) % 4);
          bit token;
          if (accepted > cycle + 1 &&
              enabled_attempt(partner, accepted, 3, enabled, nacks, token) == meet[c] && !token)
            planned[partner] = accepted;
        end
        if (planned[partner] < 0)
          fail($sformatf("no acceptance of core %0d meets core %0d at bank %0d in cycle %0d", partner,
                         c, bank, meet[c] + REQUEST_CYCLES - 1));
        else
          offer_at(partner, bank, 1'b0, planned[partner]);
      end

      repeat (plan)
        @(posedge pclk);
      for (int i = 128 + 32 * half; i < 160 + 32 * half; i++)
        enable_mirror[i] = 1'b1;
      refresh_paths();
      apb_write(ENABLE0 + 12'h10 + 12'(4 * half), 32'hFFFF_FFFF);
      if (access_edge(1'b1) != performed)
        fail($sformatf("enable write planned at edge %0d was performed at %0d", performed,
                       access_edge(1'b1)));
      rebase_bounds(enabled);
      for (int c = 0; c < CORES; c++)
        if (pair_bank(c, offset) / 32 == half)
          wait_core_quiet(c, 500);

      for (int c = 0; c < loop_cores; c++) begin
        int partner = c ^ 4;
        int bank = pair_bank(c, offset);
        int younger;
        int nacks;
        longint first;
        longint replay;
        bit token;
       
        if ((c / 4) % 2 != older || bank / 32 != half || id[c] < 0 || planned[partner] < 0)
          continue;
        younger = last_record[partner];
        if (last_accept[partner] != planned[partner]) begin
          fail($sformatf("core %0d offered its read of bank %0d in cycle %0d, accepted in %0d", partner,
                         bank, planned[partner], last_accept[partner]));
          continue;
        end
        first = enabled_attempt(partner, planned[partner], 3, enabled, nacks, token);
        replay = first == meet[c] ? replay_edge(partner, planned[partner], first, token) : first;
        if (record_arrive[id[c]] != meet[c] + REQUEST_CYCLES - 1 ||
            record_arrive[younger] != replay + REQUEST_CYCLES - 1)
          fail($sformatf("bank %0d took core %0d in cycle %0d and core %0d, %0d cycles younger, in %0d, expected %0d and %0d%s",
                         bank, c, record_arrive[id[c]], partner,
                         planned[partner] - record_accept[id[c]], record_arrive[younger],
                         meet[c] + REQUEST_CYCLES - 1, replay + REQUEST_CYCLES - 1,
                         meet_token[c] ? ", the older with the token" : ""));
        else if (meet_token[c])
          by_token++;
        else
          by_age++;
      end
    end
    $display("age round %0d: %0d meetings at stage 3 won by age, %0d by the token", round, by_age,
             by_token);
    if (by_age == 0)
      fail($sformatf("age round %0d: no meeting at stage 3 was decided by age", round));
  endtask

  // requests offered in the last cycle start_count hold takes effect and in the first one after
  task automatic hold_acceptance();
    longint performed;
    longint rise;
    stop_traffic();
    drain(200);
    clear_pclk_edge(0);
    performed = planned_edge(0);
    for (int t = 0; t < 8; t++) begin
      offer_at(8 * t + t, permuted_bank(8 * t + t), 1'b1, performed + HOLD_EDGES - 1);
      offer_at(8 * t + (t + 1) % 8, permuted_bank(8 * t + (t + 1) % 8), 1'b0, performed + HOLD_EDGES);
    end
    set_hold();
    if (access_edge(1'b1) != performed)
      fail($sformatf("hold write planned at edge %0d was performed at %0d", performed,
                     access_edge(1'b1)));
    for (int t = 0; t < 8; t++)
      if (last_accept[8 * t + t] != performed + HOLD_EDGES - 1 || !pending_valid[8 * t + (t + 1) % 8])
        fail($sformatf("hold write at edge %0d: core %0d last accepted in cycle %0d, core %0d %s",
                       performed, 8 * t + t, last_accept[8 * t + t], 8 * t + (t + 1) % 8,
                       pending_valid[8 * t + (t + 1) % 8] ? "waiting" : "accepted"));

    clear_pclk_edge(0);
    expect_hold = 1'b0;
    traced_control(1'b0, rise);
    if (rise != access_edge(1'b1) + HOLD_EDGES)
      fail($sformatf("core_req_ready rose in cycle %0d after a release performed at edge %0d", rise,
                     access_edge(1'b1)));
    for (int t = 0; t < 8; t++)
      if (last_accept[8 * t + (t + 1) % 8] != rise)
        fail($sformatf("core %0d waited under hold and was accepted in cycle %0d, ready rose in %0d",
                       8 * t + (t + 1) % 8, last_accept[8 * t + (t + 1) % 8], rise));
    drain(200);
  endtask

  // one request accepted at each distance start_count the cycle that a STATUS read reports, over a
  // link stage in the spine and over a local one
  task automatic idle_lag();
    int distances [18] = '{-1, 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 17};
    stop_traffic();
    for (int spine = 0; spine < 2; spine++)
      foreach (distances[i]) begin
        int core = (11 * i + 29 * spine + 3) % CORES;
        int high = spine == 1 ? (core / 16 + 1 + i % 3) % 4 : core / 16;
        int bank = 16 * high + random_below(16);
        bit expected = distances[i] < 1 || distances[i] > 15;
        longint performed;
        longint accepted;
        logic [31:0] status;
        drain(200);
        clear_pclk_edge(1);
        performed = planned_edge(1);
        accepted = performed - IDLE_LAG - distances[i];
        offer_at(core, bank, i % 2 == 0, accepted);
        @(posedge pclk);
        apb_read(STATUS, status);
        if (access_edge(1'b1) != performed || last_accept[core] != accepted)
          fail($sformatf("STATUS read planned at edge %0d was performed at %0d, core %0d accepted in cycle %0d",
                         performed, access_edge(1'b1), core, last_accept[core]));
        else if (status[0] !== expected)
          fail($sformatf("idle reads %b at edge %0d, core %0d to bank %0d accepted %0d cycles start_count cycle %0d",
                         status[0], performed, core, bank, distances[i], performed - IDLE_LAG));
        check_idle(status[0]);
      end
    drain(200);
  endtask

  // hold and idle, reset after hold and idle, counters
  task automatic test_hold(input int cycles);
    logic [31:0] data;
    longint accepted_before;
    junk_when_stalled = 1'b1;
    set_all(UNIFORM, 60);
    wait_cycles(cycles);

    // hold stops acceptance, and idle follows the last response
    hold_and_wait_idle(20);
    accepted_before = accepted_total;
    wait_cycles(cycles / 2);
    if (accepted_total != accepted_before)
      fail("requests accepted while hold is set");
    apb_expect(STATUS, 32'h1, 32'h1);
    release_hold();
    wait_cycles(cycles / 2);
    if (accepted_total == accepted_before)
      fail("no request accepted after hold was cleared");

    // reset after hold and idle loses nothing
    hold_and_wait_idle(20);
    random_moment();
    main_reset_pulse(MAIN_RESET_NS);
    wait_main_settled();
    if (episode_discards != 0)
      fail($sformatf("reset after hold and idle discarded %0d requests", episode_discards));
    apb_expect(CONTROL, 32'h0, 32'h1);
    wait_cycles(cycles);

    // counters grow under a hot spot and survive an APB reset
    hot_banks[0] = 9;
    hot_banks[1] = 22;
    hot_banks[2] = 35;
    hot_banks[3] = 48;
    hot_count = 4;
    set_all(HOTSPOT, 30);
    read_counters(counts_before);
    wait_cycles(cycles);
    random_moment();
    apb_reset_pulse(APB_RESET_NS);
    wait_apb_out_of_reset();
    read_counters(counts_after);
    for (int s = 0; s < 3; s++)
      if (counts_after[s] - counts_before[s] > 32'h8000_0000)
        fail($sformatf("NACK_COUNT%0d went from %0d to %0d across an APB reset", s + 1,
                       counts_before[s], counts_after[s]));
    if (counts_after[2] == counts_before[2])
      fail("NACK_COUNT3 did not grow under a hot spot");
    drain(RESPONSE_BOUND);

    // a main reset clears them
    main_reset_pulse(MAIN_RESET_NS);
    wait_main_settled();
    check_counters_zero("main reset");

    hold_acceptance();
    idle_lag();
  endtask

  string test_name = "workload";

  initial begin
    void'($value$plusargs("test=%s", test_name));
    power_up();
    case (test_name)
      "workload": begin
        watchdog_cycles = 6000;
        test_workload(100, 2000);
      end
      "random": begin
        watchdog_cycles = 14000;
        test_random(150, 3000);
        sustained_hot_spot(4000);
      end
      "latency": begin
        watchdog_cycles = 4000;
        test_latency();
      end
      "order": begin
        watchdog_cycles = 16000;
        test_order(900);
        test_windows(150, 504, 60, 189);
      end
      "window": begin
        watchdog_cycles = 20000;
        test_window();
        stage1_ties();
      end
      "hotspot": begin
        watchdog_cycles = 14000;
        spin_on_word(200, 1100, 2000);
        test_hotspot(900, 16);
      end
      "reset_main": begin
        watchdog_cycles = 20000;
        test_reset_main(8);
      end
      "reset_apb": begin
        watchdog_cycles = 30000;
        test_reset_apb();
      end
      "reset_both": begin
        watchdog_cycles = 20000;
        test_reset_both(8);
      end
      "apb": begin
        watchdog_cycles = 30000;
        test_apb();
      end
      "enable": begin
        watchdog_cycles = 38000;
        test_enable(200);
      end
      "hold": begin
        watchdog_cycles = 20000;
        test_hold(300);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
