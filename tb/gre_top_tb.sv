module gre_top_tb;

  localparam int MAX_WORDS = 16384;
  localparam int MAX_EIG = 16384;
  localparam int MAX_GRP = 4096;
  localparam int MAX_BATCHES = 512;
  localparam int MAX_USERS = MAX_WORDS / 3;
  localparam int WORDS_PER_USER = 3;
  localparam int BATCH_USERS = 80;
  localparam int GROUP_USERS = 8;
  localparam int BATCH_NUMBERS = 8;
  localparam int GROUP_ENTRIES = 32;
  localparam int STAGE_WORDS = 2;
  localparam int RESULT_SLOTS = 256;
  localparam int SEQUENCES = 256;
  localparam int TILE_COLS = 3;
  localparam int PT_STAGES = TILE_COLS;
  localparam int PT_WIDTH = 520;
  localparam real PCLK_NS = 10.0;
  localparam real PCLK_START_NS = 3.37;
  localparam real RESET_NS = 62.0;
  localparam int APB_TIMEOUT = 200;
  localparam real SWEEP_FIRST_NS = -10.0;
  localparam int SWEEP_STEPS = 72;
  localparam int RELEASE_EDGES = 3;
  localparam int POLL_LIMIT = 20000;
  localparam longint CYCLE_LIMIT = 250000;
  localparam int STALL_LIMIT = 20000;
  localparam int ERROR_PRINT_LIMIT = 40;
  localparam logic [128:0] UNREAD = {1'b1, {4{32'hdead_0bad}}};

  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_THRESHOLD = 12'h008;
  localparam logic [11:0] REG_LAYER_POWER0 = 12'h00c;
  localparam logic [11:0] REG_LAYER_POWER1 = 12'h010;
  localparam logic [11:0] REG_INV_NOISE = 12'h014;
  localparam logic [11:0] REG_ERROR_FLAGS = 12'h018;
  localparam logic [11:0] REG_ERROR_COUNT = 12'h01c;
  localparam logic [11:0] REG_BATCH_COUNT = 12'h020;
  localparam logic [11:0] REG_USER_COUNT = 12'h024;
  localparam logic [11:0] REG_ID = 12'h028;
  localparam logic [11:0] REG_STARTED = 12'h02c;
  localparam logic [11:0] REG_UNMAPPED = 12'h030;
  localparam logic [31:0] ID_VALUE = 32'h4752_4531;
  localparam logic [63:0] RESET_CONFIG = {16'h0000, 16'h1000, 16'h1000, 16'h0100};

  localparam int APB_RAW = 0;
  localparam int APB_WRITE = 1;
  localparam int APB_READ = 2;
  localparam int APB_EXPECT = 3;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;

  // batches of the phases run start eight frames and three cycles apart, longer than a batch stays in the tiles
  localparam int FRAME = 48;
  localparam int PHASE_SPACING = 8 * FRAME + 3;

  // run selection
  string test_name = "workload";
  string case_name = "";
  real period_ns = 1.0;
  logic [31:0] seed = 32'h9e37_79b9;
  int passes = 1;
  int trials = 20;
  int registers = 12;
  int shadow_count = 4;
  int flag_count = 5;
  bit cov_gaps = 1'b0;
  bit config_test = 1'b0;
  int ready_mode = READY_ALWAYS;
  int batch_spacing = 0;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic pclk = 1'b0;
  logic presetn = 1'b1;
  logic cov_valid = 1'b0;
  logic cov_ready;
  logic [127:0] cov_data = '0;
  logic eig_valid;
  logic eig_ready = 1'b0;
  logic eig_last;
  logic [127:0] eig_data;
  logic grp_valid;
  logic grp_ready = 1'b0;
  logic [63:0] grp_data;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [PT_WIDTH-1:0] pt_in = '0;
  logic [PT_WIDTH-1:0] pt_out;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [2*TILE_COLS+2:0] scan_in = '0;
  logic [2*TILE_COLS+2:0] scan_out;

  gre_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .cov_valid   (cov_valid),
    .cov_ready   (cov_ready),
    .cov_data    (cov_data),
    .eig_valid   (eig_valid),
    .eig_ready   (eig_ready),
    .eig_last    (eig_last),
    .eig_data    (eig_data),
    .grp_valid   (grp_valid),
    .grp_ready   (grp_ready),
    .grp_data    (grp_data),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .pt_in       (pt_in),
    .pt_out      (pt_out),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // case vectors
  logic [31:0] case_counts [0:2];
  logic [127:0] cov_words [0:MAX_WORDS-1];
  logic [7:0] word_batch [0:MAX_WORDS-1];
  logic [63:0] batch_config [0:MAX_BATCHES-1];
  logic [128:0] eig_words [0:MAX_EIG-1];
  logic [63:0] grp_words [0:MAX_GRP-1];
  int words = 0;
  int eig_count = 0;
  int grp_count = 0;
  int batches = 0;
  int records = 0;
  int users = 0;
  int groups = 0;

  // the stream as the tag rules split it
  int batch_first [0:MAX_BATCHES-1];
  bit batch_dropped [0:MAX_BATCHES-1];
  int batch_record [0:MAX_BATCHES-1];
  int record_first [0:MAX_BATCHES-1];
  int record_groups [0:MAX_BATCHES-1];
  int record_group_base [0:MAX_BATCHES-1];
  int record_users [0:MAX_BATCHES-1];
  int user_record [0:MAX_USERS-1];
  int user_group [0:MAX_USERS-1];
  logic [4:0] expected_flags = '0;
  int expected_count = 0;

  // bench state
  longint cycle = 0;
  int pt_samples = 0;
  int errors = 0;
  int epoch = 0;
  event clk_sampled;
  event pclk_sampled;
  longint last_progress = 0;
  bit apb_busy = 1'b0;
  logic [63:0] active_config = RESET_CONFIG;
  logic [15:0] shadow [0:3];
  bit stream_done = 1'b0;
  int cov_accepted = 0;
  longint batch_accept [0:MAX_BATCHES-1];
  longint batch_finish [0:MAX_BATCHES-1];
  bit eig_hold_low = 1'b0;
  bit grp_hold_low = 1'b0;
  bit grp_hold_high = 1'b0;
  int eig_stall_left = 0;
  int grp_stall_left = 0;
  int release_edges = 0;
  bit cov_since_reset = 1'b0;
  int taken_edges = 0;
  logic [PT_WIDTH-1:0] pt_history [0:PT_STAGES];
  bit first_word_early = 1'b0;

  // output scoreboards
  int eig_taken = 0;
  int eig_last_taken = 0;
  int best_taken = 0;
  int group_taken_total = 0;
  int next_best = 0;
  bit line_taken [0:4*MAX_GRP-1];
  bit group_done [0:4*MAX_GRP-1];
  int lowest_open_group = 0;
  int last_eig_group = -1;
  bit eig_hold = 1'b0;
  logic [128:0] eig_held = '0;
  bit grp_hold = 1'b0;
  logic [63:0] grp_held = '0;

  // eig word checks waiting for the grp stage
  typedef struct {
    int record;
    int group;
    int open;
    int eig_last;
    int best;
    int group_words;
  } owed_check_t;
  owed_check_t owed [$];

  // APB requests and the last transfer
  event apb_start;
  bit apb_idle = 1'b1;
  int request_kind = 0;
  int request_owner = -1;
  logic [31:0] request_expect = '0;
  bit request_write = 1'b0;
  logic [11:0] request_address = '0;
  logic [31:0] request_data = '0;
  bit request_now = 1'b0;
  event stream_start;
  event scenario_start;
  event setup_start;
  bit case_loaded = 1'b0;
  bit scenario_done = 1'b0;
  bit stream_running = 1'b0;
  logic [31:0] apb_rdata = '0;
  bit apb_error = 1'b0;
  bit apb_ended = 1'b0;
  realtime apb_end_time = 0;

  function automatic int unsigned draw(int unsigned range);
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return (range == 0) ? 0 : seed % range;
  endfunction

  function automatic void error(string message);
    errors++;
    if (errors <= ERROR_PRINT_LIMIT) $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == ERROR_PRINT_LIMIT) $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic void finish_run();
    settle_owed(1'b1);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endfunction

  // case files
  task automatic load_case();
    string base;
    base = {"tests/cases/top/", case_name};
    for (int i = 0; i < 3; i++) case_counts[i] = '0;
    for (int i = 0; i < MAX_WORDS; i++) begin
      cov_words[i] = UNREAD[127:0];
      word_batch[i] = 8'hff;
    end
    for (int i = 0; i < MAX_EIG; i++) eig_words[i] = UNREAD[128:0];
    for (int i = 0; i < MAX_GRP; i++) grp_words[i] = UNREAD[63:0];
    for (int i = 0; i < MAX_BATCHES; i++) batch_config[i] = UNREAD[63:0];
    $readmemh({base, ".n.hex"}, case_counts);
    words = int'(case_counts[0]);
    eig_count = int'(case_counts[1]);
    grp_count = int'(case_counts[2]);
    if (words < WORDS_PER_USER || words > MAX_WORDS || words % WORDS_PER_USER != 0 || eig_count > MAX_EIG
        || grp_count > MAX_GRP) begin
      error($sformatf("case %s: unusable counts %0d %0d %0d in %s.n.hex", case_name, words, eig_count, grp_count, base));
      finish_run();
    end
    $readmemh({base, ".cov.hex"}, cov_words, 0, words - 1);
    $readmemh({base, ".batch.hex"}, word_batch, 0, words - 1);
    if (eig_count > 0) $readmemh({base, ".eig.hex"}, eig_words, 0, eig_count - 1);
    if (grp_count > 0) $readmemh({base, ".grp.hex"}, grp_words, 0, grp_count - 1);
    if (cov_words[words - 1] === UNREAD[127:0] || word_batch[words - 1] === 8'hff
        || (eig_count > 0 && eig_words[eig_count - 1] === UNREAD[128:0])
        || (grp_count > 0 && grp_words[grp_count - 1] === UNREAD[63:0])) begin
      error($sformatf("case %s: a file holds fewer lines than %s.n.hex states", case_name, base));
      finish_run();
    end
    batches = int'(word_batch[words - 1]) + 1;
    $readmemh({base, ".cfg.hex"}, batch_config, 0, batches - 1);
    if (batch_config[batches - 1] === UNREAD[63:0]) begin
      error($sformatf("case %s: fewer than %0d lines in %s.cfg.hex", case_name, batches, base));
      finish_run();
    end
    split_batches();
    split_records();
    $display("case %s: %0d words, %0d batches (%0d dropped), %0d users, %0d groups, %0d eig and %0d grp words",
             case_name, words, batches, batches - records, users, groups, eig_count, grp_count);
  endtask

  // tag rules of the covariance port, applied to the case stream
  function automatic void split_batches();
    int batch;
    int members;
    int group_size;
    int group;
    bit last_in_group;
    bit discarding;
    logic [15:0] tag;
    logic [4:0] found;
    batch = 0;
    members = 0;
    group_size = 0;
    group = 0;
    last_in_group = 1'b0;
    discarding = 1'b0;
    records = 0;
    users = 0;
    for (int i = 0; i < MAX_BATCHES; i++) record_users[i] = 0;
    for (int word = 0; word < words; word += WORDS_PER_USER) begin
      tag = cov_words[word][15:0];
      for (int i = 0; i < WORDS_PER_USER; i++) begin
        if (int'(word_batch[word + i]) != batch) begin
          error($sformatf("case %s: batch.hex gives batch %0d to word %0d, the tag rules give batch %0d",
                          case_name, word_batch[word + i], word + i, batch));
        end
      end
      if (!discarding && members == 0) begin
        batch_first[batch] = word;
        batch_dropped[batch] = 1'b0;
        batch_record[batch] = records;
      end
      if (discarding) begin
        if (tag[15]) begin
          discarding = 1'b0;
          batch++;
        end
        continue;
      end
      found = '0;
      if (members == BATCH_USERS) found[0] = 1'b1;
      if (members > 0 && !last_in_group && group_size == GROUP_USERS) found[1] = 1'b1;
      if (int'(tag[13:7]) != (members == 0 ? 0 : (last_in_group ? group + 1 : group))) found[2] = 1'b1;
      if (tag[15] && !tag[14]) found[3] = 1'b1;
      if (tag[6:5] != 2'd1 && tag[6:5] != 2'd2) found[4] = 1'b1;
      if (found != '0) begin
        expected_flags |= found;
        expected_count++;
        if (members > 0) begin
          records++;
        end else begin
          batch_dropped[batch] = 1'b1;
        end
        members = 0;
        if (tag[15]) batch++;
        else discarding = 1'b1;
        continue;
      end
      if (members == 0 || last_in_group) group_size = 0;
      group = int'(tag[13:7]);
      group_size++;
      last_in_group = tag[14];
      user_record[users] = records;
      record_users[records]++;
      user_group[users] = group;
      users++;
      members++;
      if (tag[15]) begin
        records++;
        members = 0;
        batch++;
      end
    end
    if (members > 0 || discarding || batch != batches) begin
      error($sformatf("case %s: the stream ends inside a batch", case_name));
    end
  endfunction

  // expected grp lines per batch: group words, then the best word
  function automatic void split_records();
    int record;
    int first;
    record = 0;
    first = 0;
    groups = 0;
    for (int line = 0; line < grp_count; line++) begin
      if (grp_words[line][63]) begin
        if (record < records) begin
          record_first[record] = first;
          record_groups[record] = line - first;
          record_group_base[record] = groups;
          if (int'(grp_words[line][46:40]) != line - first) begin
            error($sformatf("case %s: best word of batch %0d counts %0d groups, %0d group words precede it",
                            case_name, record, grp_words[line][46:40], line - first));
          end
          for (int j = first; j < line; j++) begin
            if (int'(grp_words[j][22:16]) != j - first) error($sformatf("case %s: grp line %0d is not group %0d", case_name, j, j - first));
          end
          if (int'(grp_words[line][39:32]) != record % SEQUENCES) begin
            error($sformatf("case %s: best word %0d carries sequence %0d", case_name, record, grp_words[line][39:32]));
          end
        end
        groups += line - first;
        record++;
        first = line + 1;
      end
    end
    if (record != records || first != grp_count) begin
      error($sformatf("case %s: grp.hex holds %0d batches, the tag rules give %0d", case_name, record, records));
    end
    if (eig_count != 2 * users) begin
      error($sformatf("case %s: eig.hex holds %0d words for %0d users", case_name, eig_count, users));
    end
    for (int u = 0; u < users; u++) begin
      if (user_record[u] < records && user_group[u] >= record_groups[user_record[u]]) begin
        error($sformatf("case %s: user %0d is in group %0d of a batch with %0d groups", case_name, u, user_group[u],
                        record_groups[user_record[u]]));
      end
    end
  endfunction

  function automatic int sequence_of(int record);
    return record % SEQUENCES;
  endfunction

  function automatic logic [63:0] grp_expected(int record, int line);
    logic [63:0] word;
    word = grp_words[line];
    word[39:32] = 8'(sequence_of(record));
    return word;
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // both resets fall before the first edge of either clock, so that their asynchronous clears act on any start state
  initial begin
    #(0.1);
    rst_n = 1'b0;
    presetn = 1'b0;
  end

  initial begin
    #(PCLK_START_NS);
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // core domain: drive after the falling edge, sample a quarter period before the rising edge
  function automatic void drive_ready();
    if (eig_hold_low) begin
      eig_ready = 1'b0;
    end else if (ready_mode == READY_ALWAYS) begin
      eig_ready = 1'b1;
    end else if (eig_stall_left > 0) begin
      eig_stall_left--;
      eig_ready = 1'b0;
    end else begin
      if (draw(500) == 0) eig_stall_left = 50 + draw(350);
      eig_ready = draw(4) != 0;
    end
    if (grp_hold_low) begin
      grp_ready = 1'b0;
    end else if (grp_hold_high || ready_mode == READY_ALWAYS) begin
      grp_ready = 1'b1;
    end else if (grp_stall_left > 0) begin
      grp_stall_left--;
      grp_ready = 1'b0;
    end else begin
      if (draw(500) == 0) grp_stall_left = 50 + draw(350);
      grp_ready = draw(4) != 0;
    end
  endfunction

  function automatic void drive_pass_through();
    logic [543:0] bits;
    for (int i = 0; i < 17; i++) bits[32*i +: 32] = draw(32'hffff_ffff);
    pt_in = bits[PT_WIDTH-1:0];
  endfunction

  function automatic void check_pass_through();
    for (int i = PT_STAGES; i > 0; i--) pt_history[i] = pt_history[i - 1];
    pt_history[0] = pt_in;
    pt_samples++;
    if (pt_samples > PT_STAGES && pt_out !== pt_history[PT_STAGES]) begin
      for (int row = 0; row < PT_WIDTH / 130; row++) begin
        if (pt_out[130*row +: 130] !== pt_history[PT_STAGES][130*row +: 130]) begin
          error($sformatf("pt_out row %0d: %h, expected pt_in of %0d cycles before %h", row, pt_out[130*row +: 130],
                          PT_STAGES, pt_history[PT_STAGES][130*row +: 130]));
        end
      end
    end
  endfunction

  // the core is quiet from the fall of rst_n until its release has passed rst_sync and the ingress ready register
  function automatic void check_quiet();
    if (!rst_n) cov_since_reset = 1'b0;
    if (release_edges < RELEASE_EDGES) begin
      if (cov_ready !== 1'b0) error($sformatf("cov_ready high in core reset, %0d edges after rst_n rose", release_edges));
      if (eig_valid !== 1'b0) error($sformatf("eig_valid high in core reset, %0d edges after rst_n rose", release_edges));
      if (grp_valid !== 1'b0) error($sformatf("grp_valid high in core reset, %0d edges after rst_n rose", release_edges));
    end else if (release_edges == RELEASE_EDGES && cov_ready !== 1'b1) begin
      error("cov_ready low in the third cycle after rst_n rose");
    end
    if (!cov_since_reset && (eig_valid !== 1'b0 || grp_valid !== 1'b0)) begin
      error($sformatf("eig_valid %b grp_valid %b before any cov word was taken since the core reset", eig_valid, grp_valid));
    end
    if (cov_valid && cov_ready === 1'b1) cov_since_reset = 1'b1;
  endfunction

  function automatic void check_eig_word(logic [128:0] word);
    int index;
    int pass;
    int user;
    int record;
    int group;
    int open;
    index = eig_taken % eig_count;
    pass = eig_taken / eig_count;
    if (word !== eig_words[index]) begin
      error($sformatf("eig word %0d (user %0d, mode %0d): got last %b data %h, expected last %b data %h", eig_taken,
                      eig_taken / 2, eig_taken % 2, word[128], word[127:0], eig_words[index][128], eig_words[index][127:0]));
    end
    user = index / 2;
    record = pass * records + user_record[user];
    group = pass * groups + record_group_base[user_record[user]] + user_group[user];

    open = 0;
    for (int g = lowest_open_group; g <= group; g++) open += group_done[g] ? 0 : 1;
    owed.push_back('{record, group, open, eig_last_taken, best_taken, group_taken_total});

    last_eig_group = group;
    eig_taken++;
    if (word[128]) begin
      batch_finish[record] = cycle;
      eig_last_taken++;
    end
  endfunction

  // A batch number is freed when the stages have taken its best word and its eig_last word, and a group entry when the
  // grp stage has taken its group word. The stage holds at most two words, which are the next ones at the port, so a
  // check waits for two more grp words, or counts both as best and as group words where the traffic ends first.
  function automatic void settle_owed(bit ended);
    int later;
    int best_staged;
    int groups_staged;
    while (owed.size() > 0) begin
      later = group_taken_total + best_taken - owed[0].group_words - owed[0].best;
      if (!ended && later < STAGE_WORDS) break;
      best_staged = best_taken + (later < STAGE_WORDS ? STAGE_WORDS - later : 0);
      groups_staged = group_taken_total - owed[0].group_words + (later < STAGE_WORDS ? STAGE_WORDS - later : 0);
      if (owed[0].record >= BATCH_NUMBERS + (best_staged < owed[0].eig_last ? best_staged : owed[0].eig_last)) begin
        error($sformatf("eig word of batch %0d while at most %0d batches were freed: more than %0d batch numbers in use",
                        owed[0].record, best_staged < owed[0].eig_last ? best_staged : owed[0].eig_last, BATCH_NUMBERS));
      end
      if (owed[0].open - groups_staged > GROUP_ENTRIES) begin
        error($sformatf("eig word of group %0d while %0d groups up to it were open and at most %0d staged: more than %0d group entries in use",
                        owed[0].group, owed[0].open, groups_staged, GROUP_ENTRIES));
      end
      void'(owed.pop_front());
    end
  endfunction

  function automatic void check_grp_word(logic [63:0] word);
    int total;
    int found;
    int line;
    total = passes * records;
    if (word[63]) begin
      if (next_best >= total) begin
        error($sformatf("best word %h after the last batch", word));
        return;
      end
      line = record_first[next_best % records] + record_groups[next_best % records];
      if (word !== grp_expected(next_best, line)) begin
        error($sformatf("best word of batch %0d: got %h, expected %h", next_best, word, grp_expected(next_best, line)));
      end
      for (int j = 0; j < record_groups[next_best % records]; j++) begin
        if (!line_taken[(next_best / records) * grp_count + record_first[next_best % records] + j]) begin
          error($sformatf("best word of batch %0d before its group word %h", next_best,
                          grp_expected(next_best, record_first[next_best % records] + j)));
        end
      end
      next_best++;
      best_taken++;
      return;
    end
    found = -1;
    for (int record = next_best; record < total && found < 0; record++) begin
      if (sequence_of(record) != int'(word[39:32])) continue;
      for (int j = 0; j < record_groups[record % records]; j++) begin
        line = record_first[record % records] + j;
        if (!line_taken[(record / records) * grp_count + line] && word === grp_expected(record, line)) begin
          found = record;
          line_taken[(record / records) * grp_count + line] = 1'b1;
          group_done[(record / records) * groups + record_group_base[record % records] + j] = 1'b1;
          break;
        end
      end
      if (found < 0) begin
        error($sformatf("group word %h matches no open group word of batch %0d", word, record));
        for (int j = 0; j < record_groups[record % records]; j++) begin
          line = record_first[record % records] + j;
          if (!line_taken[(record / records) * grp_count + line]) $display("  expected one of %h", grp_expected(record, line));
        end
        found = record;
      end
    end
    if (found < 0) error($sformatf("group word %h belongs to no batch in flight", word));
    while (lowest_open_group < passes * groups && group_done[lowest_open_group]) lowest_open_group++;
    group_taken_total++;
  endfunction

  function automatic void watch_outputs();
    if (eig_hold && (eig_valid !== 1'b1 || {eig_last, eig_data} !== eig_held)) begin
      error($sformatf("eig word changed while stalled: valid %b last %b data %h, held %h", eig_valid, eig_last, eig_data, eig_held));
    end
    if (grp_hold && (grp_valid !== 1'b1 || grp_data !== grp_held)) begin
      error($sformatf("grp word changed while stalled: valid %b data %h, held %h", grp_valid, grp_data, grp_held));
    end
    eig_hold = rst_n && eig_valid === 1'b1 && eig_ready === 1'b0;
    eig_held = {eig_last, eig_data};
    grp_hold = rst_n && grp_valid === 1'b1 && grp_ready === 1'b0;
    grp_held = grp_data;
    if (!rst_n) return;
    if (eig_valid === 1'b1 && eig_ready === 1'b1) begin
      if (eig_taken >= passes * eig_count) error($sformatf("eig word %h after the last expected one", eig_data));
      else check_eig_word({eig_last, eig_data});
      last_progress = cycle;
    end
    if (grp_valid === 1'b1 && grp_ready === 1'b1) begin
      check_grp_word(grp_data);
      settle_owed(1'b0);
      last_progress = cycle;
    end
  endfunction

  always @(negedge clk) begin
    drive_pass_through();
    #(period_ns / 4.0);
    check_pass_through();
  end

  always @(negedge clk) begin
    cycle = cycle + 1;
    drive_ready();
    #(period_ns / 4.0);
    check_quiet();
    watch_outputs();
    if (eig_hold_low || grp_hold_low) last_progress = cycle;
    if (cycle > CYCLE_LIMIT) begin
      error($sformatf("watchdog: run still going after %0d cycles", CYCLE_LIMIT));
      finish_run();
    end
    if (cycle - last_progress > STALL_LIMIT) begin
      error($sformatf("watchdog: nothing moved for %0d cycles: %0d of %0d cov words sent, %0d of %0d eig and %0d of %0d best words taken",
                      STALL_LIMIT, cov_accepted, passes * words, eig_taken, passes * eig_count, best_taken, passes * records));
      finish_run();
    end
    -> clk_sampled;
  end

  // rising edges that found rst_n high since it last fell
  always @(posedge clk) begin
    if (!rst_n) release_edges = 0;
    else if (release_edges < 1000) release_edges++;
  end

  // APB domain
  always @(negedge pclk) begin
    #(PCLK_NS / 4.0);
    if (!presetn && apb_pready !== 1'b0) error("apb_pready high in APB reset");
    if (!apb_psel && apb_pready !== 1'b0) error("apb_pready high outside a transfer");
    -> pclk_sampled;
  end

  // one process drives the APB pins and one sends the cov stream, so that their code exists once
  initial begin
    forever begin
      @(apb_start);
      serve_apb();
      apb_idle = 1'b1;
    end
  end

  task automatic serve_apb();
    int start_epoch;
    start_epoch = epoch;
    apb_ended = 1'b0;
    apb_error = 1'b0;
    apb_rdata = '0;
    if (request_owner >= 0 && request_owner != epoch) return;
    apb_cycle(request_write, request_address, request_data, request_now);
    if (request_kind == APB_RAW || !apb_ended || epoch != start_epoch) return;
    if (apb_error) begin
      error($sformatf("APB %s of 0x%03h ended with PSLVERR", request_write ? "write" : "read", request_address));
    end else if (request_write) begin
      note_write(request_address, request_data);
    end else if (request_kind == APB_EXPECT && apb_rdata !== request_expect) begin
      error($sformatf("register 0x%03h reads %h, expected %h", request_address, apb_rdata, request_expect));
    end
  endtask

  task automatic apb_request(int kind, bit write, logic [11:0] address, logic [31:0] data, logic [31:0] expected, bit start_now,
                             int owner);
    request_kind = kind;
    request_write = write;
    request_address = address;
    request_data = data;
    request_expect = expected;
    request_now = start_now;
    request_owner = owner;
    apb_idle = 1'b0;
    -> apb_start;
    wait (apb_idle);
  endtask

  // a transfer without checks, for callers that hold the bus
  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] data, bit start_now);
    apb_request(APB_RAW, write, address, data, '0, start_now, -1);
  endtask

  initial begin
    forever begin
      @(stream_start);
      stream_running = 1'b1;
      stream();
      stream_running = 1'b0;
    end
  end

  task automatic start_stream();
    while (stream_running) @(clk_sampled);
    stream_done = 1'b0;
    -> stream_start;
  endtask

  task automatic apb_lock();
    while (apb_busy) @(pclk_sampled);
    apb_busy = 1'b1;
  endtask

  task automatic apb_unlock();
    apb_busy = 1'b0;
  endtask

  // one APB3 transfer, abandoned when presetn falls
  task automatic apb_cycle(bit write, logic [11:0] address, logic [31:0] data, bit start_now);
    int waited;
    if (!start_now) @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_ended = 1'b0;
    apb_error = 1'b0;
    apb_rdata = '0;
    @(pclk_sampled);
    if (presetn === 1'b1) begin
      @(negedge pclk);
      apb_penable = 1'b1;
      waited = 0;
      forever begin
        @(pclk_sampled);
        if (presetn !== 1'b1) break;
        if (apb_pready === 1'b1) begin
          apb_ended = 1'b1;
          apb_rdata = apb_prdata;
          apb_error = apb_pslverr;
          apb_end_time = $realtime + PCLK_NS / 4.0;
          last_progress = cycle;
          break;
        end
        waited++;
        if (waited > APB_TIMEOUT) begin
          error($sformatf("APB %s of 0x%03h did not end within %0d pclk cycles", write ? "write" : "read", address, APB_TIMEOUT));
          break;
        end
      end
    end
    if (presetn !== 1'b1) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      return;
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // a caller that started before a core reset gives up instead of writing into the new epoch
  task automatic apb_write(logic [11:0] address, logic [31:0] data, int owner = -1);
    apb_lock();
    apb_request(APB_WRITE, 1'b1, address, data, '0, 1'b0, owner);
    apb_unlock();
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, input int owner = -1);
    apb_lock();
    apb_request(APB_READ, 1'b0, address, '0, '0, 1'b0, owner);
    apb_unlock();
    data = apb_rdata;
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, int owner = -1);
    apb_lock();
    apb_request(APB_EXPECT, 1'b0, address, '0, expected, 1'b0, owner);
    apb_unlock();
  endtask

  function automatic void note_write(logic [11:0] address, logic [31:0] data);
    case (address)
      REG_THRESHOLD: shadow[0] = data[15:0];
      REG_LAYER_POWER0: shadow[1] = data[15:0];
      REG_LAYER_POWER1: shadow[2] = data[15:0];
      REG_INV_NOISE: shadow[3] = data[15:0];
      default: ;
    endcase
  endfunction

  function automatic logic [11:0] shadow_address(int index);
    return REG_THRESHOLD + 12'(4 * index);
  endfunction

  function automatic void core_state_reset();
    active_config = RESET_CONFIG;
    for (int i = 0; i < 4; i++) shadow[i] = RESET_CONFIG[48-16*i +: 16];
  endfunction

  // registers right after reset
  task automatic check_reset_values();
    logic [11:0] address [0:11];
    logic [31:0] value [0:11];
    int count;
    address = '{REG_ID, REG_CTRL, REG_STATUS, REG_THRESHOLD, REG_LAYER_POWER0, REG_LAYER_POWER1, REG_INV_NOISE, REG_ERROR_FLAGS,
                REG_ERROR_COUNT, REG_BATCH_COUNT, REG_USER_COUNT, REG_STARTED};
    value = '{ID_VALUE, 32'h0, 32'h0, {16'h0, RESET_CONFIG[63:48]}, {16'h0, RESET_CONFIG[47:32]}, {16'h0, RESET_CONFIG[31:16]},
              {16'h0, RESET_CONFIG[15:0]}, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    count = registers;
    for (int i = 0; i < count; i++) apb_expect(address[i], value[i]);
  endtask

  task automatic check_unmapped();
    apb_lock();
    apb_transfer(1'b0, REG_UNMAPPED, '0, 1'b0);
    if (!apb_error || apb_rdata !== '0) error($sformatf("read of unmapped 0x%03h: PSLVERR %b data %h", REG_UNMAPPED, apb_error, apb_rdata));
    apb_transfer(1'b1, 12'hffc, 32'hffff_ffff, 1'b0);
    if (!apb_error) error("write of unmapped 0xffc ended without PSLVERR");
    apb_unlock();
  endtask

  // configuration of a batch: shadows, wait for the earlier batch to start, apply
  task automatic configure(int batch, int earlier_record);
    logic [63:0] value;
    logic [31:0] data;
    int polls;
    int my_epoch;
    my_epoch = epoch;
    value = batch_config[batch % batches];
    for (int i = 0; i < shadow_count; i++) write_shadow(i, value[48-16*i +: 16], my_epoch);
    if (earlier_record >= 0) begin
      polls = 0;
      forever begin
        apb_read(REG_STARTED, data, my_epoch);
        if (epoch != my_epoch) return;
        if (data[8] && int'(data[7:0]) == sequence_of(earlier_record)) break;
        polls++;
        if (polls > POLL_LIMIT) begin
          error($sformatf("STARTED never showed batch %0d: reads %h", earlier_record, data));
          break;
        end
      end
    end
    apb_write(REG_CTRL, 32'h1, my_epoch);
    if (epoch != my_epoch) return;
    active_config = value;

    // shadows written after the apply must not reach the batch
    if (config_test) begin
      for (int i = 0; i < shadow_count; i++) write_shadow(i, ~value[48-16*i +: 16], my_epoch);
    end
  endtask

  task automatic write_shadow(int index, logic [15:0] value, int owner);
    apb_write(shadow_address(index), {16'h0, value}, owner);
    if (config_test) apb_expect(shadow_address(index), {16'h0, value}, owner);
  endtask

  // covariance stream
  task automatic cov_idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      cov_valid = 1'b0;
    end
  endtask

  task automatic send_word(int index, bit start_now);
    int my_epoch;
    my_epoch = epoch;
    if (!start_now) @(negedge clk);
    if (epoch != my_epoch) return;
    cov_valid = 1'b1;
    cov_data = cov_words[index % words];
    forever begin
      @(clk_sampled);
      if (epoch != my_epoch) return;
      if (cov_ready === 1'b1 && rst_n === 1'b1) break;
    end
    taken_edges = release_edges;
    if (index % words == batch_first[int'(word_batch[index % words])]) begin
      batch_accept[(index / words) * batches + int'(word_batch[index % words])] = cycle;
    end
    cov_accepted++;
    last_progress = cycle;
  endtask

  task automatic stream();
    int my_epoch;
    int batch;
    int earlier;
    bit early;
    longint origin;
    my_epoch = epoch;
    early = first_word_early;
    first_word_early = 1'b0;
    earlier = -1;
    for (int index = 0; index < passes * words; index++) begin
      batch = (index / words) * batches + int'(word_batch[index % words]);

      // after a core reset the first word is on the port in the first cycle, ahead of the configuration
      if (early && index == 0) begin
        send_word(index, 1'b1);
        if (epoch != my_epoch) return;
        if (taken_edges != RELEASE_EDGES) begin
          error($sformatf("first word after the core reset taken %0d edges after rst_n rose, expected %0d", taken_edges + 1,
                          RELEASE_EDGES + 1));
        end
      end

      if (index % words == batch_first[batch % batches] && !batch_dropped[batch % batches]) begin
        if (batch_config[batch % batches] !== active_config) begin
          cov_idle(1);
          configure(batch, earlier);
          if (epoch != my_epoch) return;
        end
        earlier = (batch / batches) * records + batch_record[batch % batches];

        // a fixed spacing moves the loads of each batch three cycles later in the tile frames
        if (batch_spacing > 0) begin
          if (batch == 0) origin = cycle;
          else cov_idle(int'(origin + batch * batch_spacing - cycle));
        end
      end

      if (!(early && index == 0)) begin
        if (cov_gaps && draw(4) == 0) cov_idle(1 + draw(6));
        send_word(index, 1'b0);
        if (epoch != my_epoch) return;
      end
    end
    cov_idle(1);
    stream_done = 1'b1;
  endtask

  task automatic wait_outputs();
    while (!stream_done || eig_taken < passes * eig_count || best_taken < passes * records) @(clk_sampled);
    repeat (500) @(clk_sampled);
    settle_owed(1'b1);
    for (int record = 0; record < passes * records; record++) begin
      for (int j = 0; j < record_groups[record % records]; j++) begin
        if (!line_taken[(record / records) * grp_count + record_first[record % records] + j]) begin
          error($sformatf("group word %h of batch %0d never came", grp_expected(record, record_first[record % records] + j), record));
        end
      end
    end
  endtask

  // counters, flags and status once the traffic has drained
  task automatic check_final_registers();
    logic [11:0] address [0:7];
    logic [31:0] value [0:7];
    logic [31:0] data;
    int last;
    int errors_counted;
    int count;
    int polls;
    polls = 0;
    do begin
      apb_read(REG_STATUS, data);
      polls++;
    end while (data[1] && polls < 100);
    last = sequence_of(passes * records - 1);
    errors_counted = expected_count * passes > 32'hffff ? 32'hffff : expected_count * passes;
    address = '{REG_STATUS, REG_ERROR_FLAGS, REG_ERROR_COUNT, REG_BATCH_COUNT, REG_USER_COUNT, REG_ID, REG_CTRL, REG_STARTED};
    value = '{32'h0, {27'h0, expected_flags}, {16'h0, errors_counted[15:0]}, {16'h0, best_taken[15:0]}, 32'(eig_taken / 2), ID_VALUE,
              32'h0, {23'h0, 1'b1, last[7:0]}};
    count = records > 0 ? registers - 4 : registers - 5;
    for (int i = 0; i < count; i++) apb_expect(address[i], value[i]);
    check_unmapped();
  endtask

  task automatic check_flag_clear();
    for (int i = 0; i < flag_count; i++) begin
      if (!expected_flags[i]) continue;
      apb_write(REG_ERROR_FLAGS, 32'(1) << i);
      expected_flags[i] = 1'b0;
      apb_expect(REG_ERROR_FLAGS, {27'h0, expected_flags});
    end
    apb_expect(REG_ERROR_COUNT, {16'h0, 16'(expected_count * passes)});
  endtask

  // steady-state rate: eig_last of the second batch to eig_last of the last one, over the users of the batches between
  task automatic report_rate(string figure);
    longint cycles;
    int between;
    int tenths;
    int last;
    last = passes * records - 1;
    if (last < 2) begin
      error($sformatf("FIGURE %s needs at least three batches", figure));
      return;
    end
    between = 0;
    for (int u = 0; u < passes * users; u++) begin
      if ((u / users) * records + user_record[u % users] >= 2) between++;
    end
    cycles = batch_finish[last] - batch_finish[1];
    tenths = int'((cycles * 10 + between / 2) / between);
    for (int record = 0; record <= last; record++) begin
      $display("first word of batch %0d taken at cycle %0d, its eig_last at cycle %0d", record, batch_accept[record], batch_finish[record]);
    end
    $display("%0d cycles from the eig_last of batch 1 to that of batch %0d, %0d users in between", cycles, last, between);
    $display("FIGURE %s %0d.%0d", figure, tenths / 10, tenths % 10);
  endtask

  function automatic int open_groups();
    int open;
    open = 0;
    for (int g = lowest_open_group; g <= last_eig_group; g++) open += group_done[g] ? 0 : 1;
    return open;
  endfunction

  function automatic int batches_freed();
    return best_taken < eig_last_taken ? best_taken : eig_last_taken;
  endfunction

  // groups not taken at the port, up to a batch
  function automatic int open_through(int last);
    int open;
    int base;
    open = 0;
    for (int record = next_best; record <= last; record++) begin
      base = (record / records) * groups + record_group_base[record % records];
      for (int j = 0; j < record_groups[record % records]; j++) open += group_done[base + j] ? 0 : 1;
    end
    return open;
  endfunction

  // a batch in flight that exactly fills the entries and the stage
  function automatic bit entries_exactly_full();
    int limit;
    limit = BATCH_NUMBERS + batches_freed();
    if (limit > passes * records) limit = passes * records;
    for (int record = next_best; record < limit; record++) begin
      if (open_through(record) == GROUP_ENTRIES + STAGE_WORDS) return 1'b1;
    end
    return 1'b0;
  endfunction

  // eig words that must have left once grp_ready has been low for long: the batches whose groups fit in the entries
  // and the group words that the stage holds
  function automatic int eig_due(int staged);
    int open;
    int due;
    int base;
    open = 0;
    due = 0;
    for (int record = 0; record < passes * records; record++) begin
      if (record >= BATCH_NUMBERS + batches_freed()) break;
      base = (record / records) * groups + record_group_base[record % records];
      for (int j = 0; j < record_groups[record % records]; j++) open += group_done[base + j] ? 0 : 1;
      if (open > GROUP_ENTRIES + staged) break;
      due += 2 * record_users[record % records];
    end
    return due;
  endfunction

  // every batch number that is free must have been used once eig_ready has been low for long, unless result slots ran out;
  // the stages take words ahead of the ports, so the frees are counted from USER_COUNT and BATCH_COUNT
  task automatic check_numbers_used();
    logic [31:0] data;
    int users_staged;
    int best_staged;
    int last_staged;
    int freed;
    int launched;
    int started;
    int complete;
    apb_read(REG_USER_COUNT, data);
    users_staged = int'(data);
    if (users_staged < eig_taken / 2 || users_staged > (eig_taken + STAGE_WORDS) / 2) begin
      error($sformatf("eig_ready low: USER_COUNT reads %0d with %0d eig words taken at the port", users_staged, eig_taken));
    end
    apb_read(REG_BATCH_COUNT, data);
    best_staged = int'(data[15:0]);
    if (best_staged < best_taken || best_staged > best_taken + STAGE_WORDS) begin
      error($sformatf("eig_ready low: BATCH_COUNT reads %0d with %0d best words taken at the port", best_staged, best_taken));
    end

    last_staged = 0;
    launched = 0;
    for (int record = 0; record < passes * records; record++) begin
      launched += record_users[record % records];
      if (launched > users_staged) break;
      last_staged++;
    end
    freed = best_staged < last_staged ? best_staged : last_staged;

    started = 0;
    complete = 0;
    launched = 0;
    for (int record = 0; record < passes * records; record++) begin
      if (record >= BATCH_NUMBERS + freed || launched + 1 - users_staged > RESULT_SLOTS) break;
      started++;
      launched += record_users[record % records];
      if (launched - users_staged <= RESULT_SLOTS) complete++;
    end
    if (best_staged < complete) begin
      error($sformatf("eig_ready low: %0d best words taken by the stage, but %0d batches had a batch number and result slots",
                      best_staged, complete));
    end
    apb_read(REG_STARTED, data);
    if (started > 0 && (!data[8] || int'(data[7:0]) != sequence_of(started - 1))) begin
      error($sformatf("eig_ready low with %0d batches freed: STARTED reads %h, expected batch %0d as the last one started",
                      freed, data, started - 1));
    end
  endtask

  // grp_ready low until the array can take no more, then eig_ready low until the grp port is idle, then both random
  task automatic stall_phases();
    int quiet;
    int phase;
    int seen;
    int due [0:STAGE_WORDS];
    int held;
    int after;
    int staged;
    int group_words;
    phase = 0;
    while (!stream_done || eig_taken < passes * eig_count || best_taken < passes * records) begin

      // let group words go until a batch exactly fills the entries and the stage, so that the stall needs every entry
      grp_hold_high = 1'b1;
      while (!entries_exactly_full() && open_through(passes * records - 1) >= GROUP_ENTRIES + STAGE_WORDS) @(clk_sampled);
      grp_hold_high = 1'b0;

      grp_hold_low = 1'b1;
      quiet = 0;
      seen = eig_taken;
      while (quiet < 2500) begin
        @(clk_sampled);
        if (eig_taken != seen || !(stream_done || (cov_valid && !cov_ready))) quiet = 0;
        else quiet++;
        seen = eig_taken;
      end
      for (int words = 0; words <= STAGE_WORDS; words++) due[words] = eig_due(words);
      held = eig_taken;
      $display("stall %0d: grp_ready low until cycle %0d, %0d batches have sent eig_last, %0d best words were taken, %0d groups with results are open, %0d eig words taken of %0d to %0d due",
               phase, cycle, eig_last_taken, best_taken, open_groups(), eig_taken, due[0], due[STAGE_WORDS]);
      grp_hold_low = 1'b0;
      if (stream_done && eig_taken == passes * eig_count) break;

      // the first words taken after the stall are those that the output stage held, and their groups left the entries
      eig_hold_low = 1'b1;
      quiet = 0;
      seen = group_taken_total + best_taken;
      after = 0;
      staged = 0;
      while (quiet < 2500) begin
        group_words = group_taken_total;
        @(clk_sampled);
        if (group_taken_total + best_taken != seen && after < STAGE_WORDS) begin
          after++;
          staged += group_taken_total - group_words;
        end
        if (group_taken_total + best_taken != seen || !(stream_done || (cov_valid && !cov_ready))) quiet = 0;
        else quiet++;
        seen = group_taken_total + best_taken;
      end
      $display("stall %0d: eig_ready low until cycle %0d, %0d best words taken, the grp stage held %0d group words, so %0d eig words were due",
               phase, cycle, best_taken, staged, due[staged]);

      // the phases repeat until the stream has drained, which a design that failed here may never do
      if (held < due[staged]) begin
        error($sformatf("grp_ready low: %0d eig words taken, but %0d group entries and %0d staged group words allow %0d", held,
                        GROUP_ENTRIES, staged, due[staged]));
      end
      if (errors > 0) finish_run();
      check_numbers_used();
      if (errors > 0) finish_run();
      eig_hold_low = 1'b0;
      repeat (1500) @(clk_sampled);
      phase++;
    end
  endtask

  // the long scenarios run in processes of their own, which keeps each generated process small
  initial begin
    @(setup_start);
    load_case();
    if (test_name == "stalls" && records < BATCH_NUMBERS + 1) passes = 2;
    void'($value$plusargs("passes=%d", passes));
    if (passes > 1) $display("the stream is sent %0d times", passes);
    if (passes * batches > MAX_BATCHES || passes * grp_count > 4 * MAX_GRP) begin
      error("too many passes for the bench tables");
      finish_run();
    end
    case_loaded = 1'b1;
  end

  initial begin
    @(scenario_start);
    if (test_name == "stalls") begin
      stall_phases();
      scenario_done = 1'b1;
    end
  end

  initial begin
    @(scenario_start);
    if (test_name == "apbreset") begin
      apb_reset_trials();
      apb_reset_read_test();
      traffic();
      scenario_done = 1'b1;
    end
  end

  initial begin
    @(scenario_start);
    if (test_name == "corereset") begin
      core_reset_test();
      scenario_done = 1'b1;
    end
  end

  initial begin
    @(scenario_start);
    if (test_name == "apbreset_alone") begin
      apb_reset_alone_test();
      scenario_done = 1'b1;
    end
  end

  task automatic traffic();
    start_stream();
    wait_outputs();
  endtask

  // rst_n in every phase of an APB write and read
  task automatic apb_reset_trials();
    realtime fall;
    realtime rise;
    real offset;
    logic [31:0] initial_value;
    logic [31:0] value;
    logic [31:0] data;
    for (int kind = 0; kind < 2; kind++) begin
      for (int trial = 0; trial < trials; trial++) begin
        initial_value = 32'h1000 + 32'(trial * 16 + kind);
        apb_write(REG_THRESHOLD, initial_value);
        apb_expect(REG_THRESHOLD, initial_value);
        offset = -15.0 + trial * (75.0 / trials) + kind * 0.4;

        apb_lock();
        fork
          begin
            repeat (2) @(negedge pclk);
            apb_transfer(kind == 0, kind == 0 ? REG_THRESHOLD : REG_ID, 32'hbad0 + 32'(trial), 1'b0);
          end
          begin
            @(negedge pclk);
            #(2 * PCLK_NS + offset);
            rst_n = 1'b0;
            fall = $realtime;
            core_reset_begin();
            #(RESET_NS);
            @(negedge pclk);
            #(0.3);
            rst_n = 1'b1;
            rise = $realtime;
          end
        join
        core_state_reset();
        if (!apb_ended) begin
          error($sformatf("trial %0d: APB %s met by rst_n %0.1f ns after its setup did not end", trial, kind == 0 ? "write" : "read",
                          offset));
        end else begin
          if (apb_end_time > rise) error($sformatf("trial %0d: access ended %0.1f ns after rst_n rose", trial, apb_end_time - rise));
          if (apb_end_time - fall >= 4 * PCLK_NS && !apb_error) begin
            error($sformatf("trial %0d: access ended %0.1f ns into the core reset without PSLVERR", trial, apb_end_time - fall));
          end
          if (kind == 1 && !apb_error && apb_rdata !== ID_VALUE) begin
            error($sformatf("trial %0d: ID read met by rst_n returned %h without PSLVERR", trial, apb_rdata));
          end
        end

        // an access in the first pclk cycle after rst_n rises ends, and a write that ends without PSLVERR has landed
        value = 32'h00c0 + 32'(trial);
        if (trial % 2 == 0) begin
          apb_transfer(1'b1, REG_THRESHOLD, value, 1'b1);
          if (!apb_ended) error($sformatf("trial %0d: write in the first pclk cycle after rst_n rose did not end", trial));
          apb_unlock();
          apb_read(REG_THRESHOLD, data);
          if (apb_ended && data !== value && (apb_error || data !== 32'h0)) begin
            error($sformatf("trial %0d: THRESHOLD reads %h after a first-cycle write of %h that ended with PSLVERR %b", trial, data,
                            value, apb_error));
          end

        // once the release has crossed the two-flop synchronizer, an access completes normally
        end else begin
          repeat (2) @(posedge pclk);
          @(negedge pclk);
          apb_transfer(1'b1, REG_THRESHOLD, value, 1'b1);
          if (!apb_ended || apb_error) begin
            error($sformatf("trial %0d: first write after the core left reset: ended %b PSLVERR %b", trial, apb_ended, apb_error));
          end
          apb_unlock();
          apb_expect(REG_THRESHOLD, value);
        end
        apb_expect(REG_ID, ID_VALUE);
        apb_expect(REG_LAYER_POWER0, {16'h0, RESET_CONFIG[47:32]});
        apb_expect(REG_BATCH_COUNT, 32'h0);
      end
    end
  endtask

  function automatic void core_reset_begin();
    epoch++;
    eig_hold = 1'b0;
    grp_hold = 1'b0;
  endfunction

  // the stream from the first cycle after the release, with an ID read at the first and at the third pclk edge
  task automatic release_core();
    @(negedge pclk);
    #(0.3);
    core_state_reset();
    first_word_early = 1'b1;
    rst_n = 1'b1;
    $display("rst_n high at cycle %0d", cycle);
    apb_lock();
    start_stream();
    apb_transfer(1'b0, REG_ID, '0, 1'b1);
    if (!apb_ended || (!apb_error && apb_rdata !== ID_VALUE)) begin
      error($sformatf("read in the first pclk cycle after rst_n rose: ended %b PSLVERR %b data %h", apb_ended, apb_error, apb_rdata));
    end
    repeat (2) @(posedge pclk);
    @(negedge pclk);
    apb_transfer(1'b0, REG_ID, '0, 1'b1);
    if (!apb_ended || apb_error || apb_rdata !== ID_VALUE) begin
      error($sformatf("first read after the core left reset: ended %b PSLVERR %b data %h", apb_ended, apb_error, apb_rdata));
    end
    apb_unlock();
  endtask

  // release of the first reset, core reset in mid traffic, then the whole stream again from its first cycle
  task automatic core_reset_test();
    release_core();
    while (eig_taken < eig_count / 3 || best_taken < 1) @(clk_sampled);
    @(negedge clk);
    #(0.1);
    rst_n = 1'b0;
    core_reset_begin();
    $display("rst_n low at cycle %0d with %0d cov words sent and %0d eig words taken", cycle, cov_accepted, eig_taken);

    // an access during the reset ends with PSLVERR
    #(4 * PCLK_NS);
    apb_lock();
    apb_transfer(1'b0, REG_STATUS, '0, 1'b0);
    if (!apb_ended || !apb_error || !apb_rdata[0]) begin
      error($sformatf("STATUS read in core reset: ended %b PSLVERR %b data %h", apb_ended, apb_error, apb_rdata));
    end
    apb_unlock();
    #(RESET_NS);

    // scoreboards start again with the stream
    settle_owed(1'b1);
    eig_taken = 0;
    eig_last_taken = 0;
    best_taken = 0;
    next_best = 0;
    group_taken_total = 0;
    lowest_open_group = 0;
    last_eig_group = -1;
    for (int i = 0; i < 4 * MAX_GRP; i++) begin
      line_taken[i] = 1'b0;
      group_done[i] = 1'b0;
    end
    cov_accepted = 0;
    release_core();
    wait_outputs();
  endtask

  // presetn alone in mid traffic
  task automatic apb_reset_alone_test();
    logic [11:0] address;
    bit write;
    real offset;
    start_stream();
    for (int round = 0; round < 6; round++) begin
      repeat (600 + draw(900)) @(clk_sampled);
      case (round % 3)
        0: begin write = 1'b0; address = REG_ID; end
        1: begin write = 1'b1; address = REG_LAYER_POWER1; end
        default: begin write = 1'b0; address = REG_STARTED; end
      endcase
      offset = 1.3 + round * 6.1;
      apb_lock();
      fork
        apb_transfer(write, address, {16'h0, shadow[2]}, 1'b0);
        begin
          @(posedge apb_psel);
          #(offset);
          presetn = 1'b0;
          #(3.3 * PCLK_NS);
          @(negedge pclk);
          #(0.3);
          presetn = 1'b1;
        end
      join
      apb_transfer(1'b0, REG_THRESHOLD, '0, 1'b1);
      if (!apb_ended || apb_error || apb_rdata !== {16'h0, shadow[0]}) begin
        error($sformatf("first read after presetn: ended %b PSLVERR %b data %h, expected %h", apb_ended, apb_error, apb_rdata,
                        {16'h0, shadow[0]}));
      end
      apb_transfer(1'b0, REG_ID, '0, 1'b0);
      if (!apb_ended || apb_error || apb_rdata !== ID_VALUE) error($sformatf("ID read after presetn returned %h", apb_rdata));
      apb_unlock();
      $display("presetn pulse %0d at cycle %0d, %0.1f ns into a %s of 0x%03h", round, cycle, offset, write ? "write" : "read", address);
    end
    wait_outputs();
  endtask

  // rst_n against a THRESHOLD read at every 1 ns step, with the read as the second or third access after presetn
  task automatic apb_reset_read_test();
    realtime setup;
    realtime fall;
    realtime rise;
    real offset;
    real length;
    int extra;
    string ending;
    logic [31:0] value;
    int failed_reads [0:1];
    int okay_reads [0:1];
    int wrong_reads [0:1];
    for (int i = 0; i < 2; i++) begin
      failed_reads[i] = 0;
      okay_reads[i] = 0;
      wrong_reads[i] = 0;
    end

    // the sweep must reach past the end of an undisturbed read
    apb_write(REG_THRESHOLD, 32'h5a5a);
    apb_lock();
    @(negedge pclk);
    setup = $realtime;
    apb_transfer(1'b0, REG_THRESHOLD, '0, 1'b1);
    length = apb_end_time - setup;
    apb_unlock();
    if (!apb_ended || apb_error || apb_rdata !== 32'h5a5a) begin
      error($sformatf("THRESHOLD read without reset: ended %b PSLVERR %b data %h", apb_ended, apb_error, apb_rdata));
    end
    if (SWEEP_FIRST_NS + SWEEP_STEPS - 1 <= length) begin
      error($sformatf("sweep ends %0.1f ns after the setup phase, a read takes %0.1f ns", SWEEP_FIRST_NS + SWEEP_STEPS - 1, length));
    end

    for (int trial = 0; trial < 2 * SWEEP_STEPS; trial++) begin
      offset = SWEEP_FIRST_NS + trial / 2;
      extra = trial % 2;
      value = 32'h8000 + 32'(trial);

      // presetn restarts the sequence bit, and the ID read moves the read to the other one
      apb_lock();
      @(negedge pclk);
      #(0.3);
      presetn = 1'b0;
      #(3 * PCLK_NS);
      presetn = 1'b1;
      apb_unlock();
      apb_write(REG_THRESHOLD, value);
      if (extra == 1) apb_expect(REG_ID, ID_VALUE);

      apb_lock();
      @(negedge pclk);
      fork
        begin
          repeat (2) @(negedge pclk);
          apb_transfer(1'b0, REG_THRESHOLD, '0, 1'b1);
        end
        begin
          #(2 * PCLK_NS + offset);
          rst_n = 1'b0;
          fall = $realtime;
          core_reset_begin();
          #(RESET_NS);
          @(negedge pclk);
          #(0.3);
          rst_n = 1'b1;
          rise = $realtime;
        end
      join
      core_state_reset();
      if (!apb_ended || apb_end_time > rise) begin
        wrong_reads[extra]++;
        error($sformatf("read as access %0d met by rst_n %0.0f ns after its setup did not end before rst_n rose", 2 + extra,
                        offset));
      end else if (!apb_error && apb_end_time - fall >= 4 * PCLK_NS) begin
        wrong_reads[extra]++;
        error($sformatf("read as access %0d met by rst_n %0.0f ns after its setup ended %0.1f ns into the core reset without PSLVERR",
                        2 + extra, offset, apb_end_time - fall));
      end else if (apb_rdata === (apb_error ? 32'h0 : value)) begin
        if (apb_error) failed_reads[extra]++;
        else okay_reads[extra]++;
      end else begin
        wrong_reads[extra]++;
        ending = apb_error ? "PSLVERR" : "OKAY";
        error($sformatf("read as access %0d met by rst_n %0.0f ns after its setup: %s with data %h, expected PSLVERR with 0 or OKAY with %h",
                        2 + extra, offset, ending, apb_rdata, value));
      end

      // from the third pclk edge after the release THRESHOLD reads its reset value
      repeat (2) @(posedge pclk);
      @(negedge pclk);
      apb_transfer(1'b0, REG_THRESHOLD, '0, 1'b1);
      if (!apb_ended || apb_error || apb_rdata !== 32'h0) begin
        error($sformatf("THRESHOLD read after the core reset: ended %b PSLVERR %b data %h", apb_ended, apb_error, apb_rdata));
      end
      apb_unlock();
    end
    $display("undisturbed THRESHOLD read: %0.1f ns from its setup phase, rst_n swept from %0.0f to %0.0f ns", length,
             SWEEP_FIRST_NS, SWEEP_FIRST_NS + SWEEP_STEPS - 1);
    for (int i = 0; i < 2; i++) begin
      $display("read as access %0d after presetn: %0d ended with PSLVERR, %0d OKAY with the written value, %0d otherwise", 2 + i,
               failed_reads[i], okay_reads[i], wrong_reads[i]);
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trials=%d", trials));
    if (!$value$plusargs("case=%s", case_name)) begin
      case (test_name)
        "corereset", "apbreset_alone": case_name = "batches";
        "apbreset": case_name = "rank1";
        default: case_name = test_name;
      endcase
    end
    for (int i = 0; i < 4 * MAX_GRP; i++) begin
      line_taken[i] = 1'b0;
      group_done[i] = 1'b0;
    end
    for (int i = 0; i < MAX_BATCHES; i++) begin
      batch_accept[i] = 0;
      batch_finish[i] = 0;
    end
    for (int i = 0; i <= PT_STAGES; i++) pt_history[i] = '0;
    core_state_reset();
    -> setup_start;
    wait (case_loaded);

    // resets at start (corereset releases rst_n itself, with traffic waiting)
    #(57.1);
    presetn = 1'b1;
    #(70.3);
    if (test_name != "corereset") begin
      rst_n = 1'b1;
      repeat (8) @(clk_sampled);
      check_reset_values();
    end
    last_progress = cycle;

    case (test_name)
      "workload", "small", "rank1": ;
      "batches", "lastfirst", "tagerr", "config": begin
        cov_gaps = 1'b1;
        ready_mode = READY_RANDOM;
        config_test = test_name == "config";
      end
      "stalls": ready_mode = READY_RANDOM;
      "phases": batch_spacing = PHASE_SPACING;
      "apbreset": ;
      "corereset", "apbreset_alone": begin
        cov_gaps = 1'b1;
        ready_mode = READY_RANDOM;
      end
      default: begin
        error($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    -> scenario_start;
    if (test_name == "apbreset" || test_name == "corereset" || test_name == "apbreset_alone") begin
      wait (scenario_done);
    end else begin
      traffic();
      if (test_name == "stalls") wait (scenario_done);
    end
    if (test_name == "workload") report_rate("cycles_per_user");
    if (test_name == "small") report_rate("cycles_per_user_small");
    if (test_name == "phases") begin
      for (int record = 0; record < passes * records; record++) begin
        $display("first word of batch %0d taken at cycle %0d", record, batch_accept[record]);
      end
    end
    check_final_registers();
    if (test_name == "tagerr") check_flag_clear();
    $display("test %s: %0d cov words, %0d eig words, %0d group and %0d best words checked", test_name, cov_accepted, eig_taken,
             group_taken_total, best_taken);
    finish_run();
  end

endmodule
