module ore_tb;
  import ore_model::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = ore_pkg::LANES;
  localparam int DESCRIPTORS = ore_pkg::DESCRIPTORS;
  localparam int RAMP_TO_ON_CYCLES = 88;         // 64 settling cycles, then 16 + 8 in reset
  localparam int CLEAR_CYCLES = 256;
  localparam int HIT_TO_READ_CYCLES = 6;
  localparam int WATCHDOG_NS = 200_000;
  localparam int RESETS_WATCHDOG_NS = 400_000;   // the resets run sweeps resets over the crossings

  // CLOCKS AND RESETS
  real period_ns = 0.9375;
  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic rst_core_n = 1'b1;
  logic presetn = 1'b1;

  // Both resets fall just after time 0, so their synchronizers see an edge even from a random start
  initial begin
    #0.1;
    rst_core_n = 1'b0;
    presetn = 1'b0;
  end

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #1.3;
    forever #5.0 pclk = ~pclk;
  end

  // DUT PORTS
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [63:0]  req_key = '0;
  logic [15:0]  req_tag = '0;
  logic         upd_valid = 1'b0;
  logic         upd_ready;
  logic [63:0]  upd_key = '0;
  logic [1:0]   upd_way = '0;
  logic [31:0]  upd_page = '0;
  logic [13:0]  upd_offset = '0;
  logic [9:0]   upd_length = '0;
  logic         prd_valid;
  logic         prd_ready;
  logic [31:0]  prd_page;
  logic [3:0]   prd_id;
  logic         pd_tvalid;
  logic         pd_tready;
  logic [255:0] pd_tdata;
  logic [3:0]   pd_tid;
  logic         pd_tlast;
  logic         obj_tvalid;
  logic         obj_tready = 1'b0;
  logic [255:0] obj_tdata;
  logic [31:0]  obj_tkeep;
  logic [17:0]  obj_tuser;
  logic         obj_tlast;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         pwr_sw_en;
  logic         pwr_sw_good = 1'b0;
  logic [5:0]   scan_out;
  logic         test_mode = 1'b0;

  ore dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_key     (req_key),
    .req_tag     (req_tag),
    .upd_valid   (upd_valid),
    .upd_ready   (upd_ready),
    .upd_key     (upd_key),
    .upd_way     (upd_way),
    .upd_page    (upd_page),
    .upd_offset  (upd_offset),
    .upd_length  (upd_length),
    .prd_valid   (prd_valid),
    .prd_ready   (prd_ready),
    .prd_page    (prd_page),
    .prd_id      (prd_id),
    .pd_tvalid   (pd_tvalid),
    .pd_tready   (pd_tready),
    .pd_tdata    (pd_tdata),
    .pd_tid      (pd_tid),
    .pd_tlast    (pd_tlast),
    .obj_tvalid  (obj_tvalid),
    .obj_tready  (obj_tready),
    .obj_tdata   (obj_tdata),
    .obj_tkeep   (obj_tkeep),
    .obj_tuser   (obj_tuser),
    .obj_tlast   (obj_tlast),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .pwr_sw_en   (pwr_sw_en),
    .pwr_sw_good (pwr_sw_good),
    .scan_en     (1'b0),
    .test_mode   (test_mode),
    .scan_in     (6'b0),
    .scan_out    (scan_out)
  );

  // BUFFER FABRIC
  int          fabric_ready_percent = 100;
  int          fabric_gap_percent = 0;
  int          fabric_latency_min = 4;
  int          fabric_latency_max = 12;
  bit          fabric_in_order = 1'b0;
  bit          fabric_interleave = 1'b0;
  bit          fabric_first_beats_first = 1'b0;
  bit          fabric_rotate = 1'b0;
  bit          fabric_hold_data = 1'b0;
  bit          fabric_hold_reads = 1'b0;
  logic [31:0] fabric_held_page [LANES] = '{default: '0};
  int          fabric_held_from [LANES] = '{default: BEATS_PER_PAGE};
  int          fabric_stray_target = 0;
  int          fabric_early_target = 0;
  int          fabric_missing_target = 0;
  logic [31:0] watch_page = 32'hFFFF_FFFF;
  int          fabric_reads_issued;
  int          fabric_open_reads;
  int          fabric_beats_accepted;
  int          fabric_offered_cycles;
  int          fabric_strays_accepted;
  int          fabric_mismatches_accepted;
  int          watch_open;
  int          watch_beat;
  int          watch_issues;
  int          fabric_reads_started;

  ore_fabric u_fabric (
    .clk                 (clk_core),
    .rst_n               (rst_core_n),
    .prd_valid           (prd_valid),
    .prd_ready           (prd_ready),
    .prd_page            (prd_page),
    .prd_id              (prd_id),
    .pd_tvalid           (pd_tvalid),
    .pd_tready           (pd_tready),
    .pd_tdata            (pd_tdata),
    .pd_tid              (pd_tid),
    .pd_tlast            (pd_tlast),
    .ready_percent       (fabric_ready_percent),
    .gap_percent         (fabric_gap_percent),
    .latency_min         (fabric_latency_min),
    .latency_max         (fabric_latency_max),
    .in_order            (fabric_in_order),
    .interleave          (fabric_interleave),
    .first_beats_first   (fabric_first_beats_first),
    .rotate              (fabric_rotate),
    .hold_data           (fabric_hold_data),
    .hold_reads          (fabric_hold_reads),
    .held_page           (fabric_held_page),
    .held_from           (fabric_held_from),
    .stray_target        (fabric_stray_target),
    .early_target        (fabric_early_target),
    .missing_target      (fabric_missing_target),
    .watch_page          (watch_page),
    .reads_issued        (fabric_reads_issued),
    .open_reads          (fabric_open_reads),
    .beats_accepted      (fabric_beats_accepted),
    .offered_cycles      (fabric_offered_cycles),
    .strays_accepted     (fabric_strays_accepted),
    .mismatches_accepted (fabric_mismatches_accepted),
    .watch_open          (watch_open),
    .watch_beat          (watch_beat),
    .watch_issues        (watch_issues),
    .reads_started       (fabric_reads_started)
  );

  // REGULATOR
  int regulator_rise_cycles = 40;
  int regulator_fall_cycles = 40;
  int regulator_count = 0;

  always @(negedge clk_core) begin
    if (pwr_sw_en === 1'b1) begin
      if (pwr_sw_good)
        regulator_count = 0;
      else if (++regulator_count >= regulator_rise_cycles) begin
        pwr_sw_good <= 1'b1;
        regulator_count = 0;
      end
    end else begin
      if (!pwr_sw_good)
        regulator_count = 0;
      else if (++regulator_count >= regulator_fall_cycles) begin
        pwr_sw_good <= 1'b0;
        regulator_count = 0;
      end
    end
  end

  // ERRORS
  longint cycle = 0;
  string test_name = "workload";
  string test_names [$];                     // test_name split at its commas
  int unsigned seed = 1;
  bit trace = 0;
  int errors = 0;
  int max_errors = 12;

  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
      return;
    end
    $display("BENCH FAIL");
    $error("%0d errors in test %s", errors, test_name);
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR %t cycle %0d: %s", $realtime, cycle, message);
    if (errors >= max_errors)
      finish_run();
  endfunction

  // The run's name is read at time 0, so the limit is chosen just after it
  initial begin
    longint limit_ns;
    #1ns;
    limit_ns = 0;
    foreach (test_names[i])
      limit_ns += (test_names[i] == "resets") ? RESETS_WATCHDOG_NS : WATCHDOG_NS;
    #(limit_ns * 1ns - 1ns);
    fail("watchdog expired");
    finish_run();
  end

  // MODEL STATE
  typedef struct {
    bit [63:0] key;
    int        group;
  } request_t;

  typedef struct {
    bit [63:0] key;
    bit [1:0]  way;
    bit [31:0] page;
    bit [13:0] offset;
    bit [9:0]  length;
  } update_t;

  typedef struct {
    response_t first;
    response_t second;
    bit        has_second;
    int        group;
    bit [63:0] key;
    longint    accepted;
  } expect_t;

  typedef struct {
    bit [63:0] key;
    int        way;
    bit [31:0] page;
    bit [13:0] offset;
    bit [9:0]  length;
  } object_t;

  ore_index_model model;
  ore_index_model previous_model;
  bit             lookup_window = 0;             // lookups may still see the index before a clear
  request_t       request_queue [$];
  update_t        update_queue [$];
  expect_t        expected [int];
  int             group_errors [int];
  int             group_expected_errors [int];
  int             group_tags [int];              // tags on every object of the group
  object_t        catalog [$];

  int unsigned    count_lookups = 0;
  int unsigned    count_hits = 0;
  int unsigned    count_misses = 0;
  int unsigned    count_doubles = 0;
  int unsigned    count_errors = 0;
  int unsigned    count_page_reads = 0;
  int             base_strays = 0;
  int             base_mismatches = 0;

  // Keys are chosen against a plan of the index so that a new object never clashes
  bit             plan_used [SETS][WAYS];
  bit [7:0]       plan_tag [SETS][WAYS];
  bit [63:0]      plan_seed = '0;

  initial begin
    model = new();
    previous_model = new();
    plan_clear('0);
    foreach (read_open[id])
      read_open[id] = 1'b0;
  end

  // DRIVER SETTINGS
  logic         req_valid_next = 1'b0;
  logic [63:0]  req_key_next = '0;
  logic [15:0]  req_tag_next = '0;
  logic         upd_valid_next = 1'b0;
  logic [63:0]  upd_key_next = '0;
  logic [1:0]   upd_way_next = '0;
  logic [31:0]  upd_page_next = '0;
  logic [13:0]  upd_offset_next = '0;
  logic [9:0]   upd_length_next = '0;
  logic         obj_tready_next = 1'b0;
  int req_gap_percent = 0;
  int upd_gap_percent = 0;
  int obj_ready_percent = 100;

  // MONITOR STATE
  bit         judge = 0;                      // outputs are judged once reset has acted
  int         core_reset_edges = 0;
  longint     core_release_cycle = -100000;
  bit         release_request = 0;           // request offered at the first edge after rst_core_n
  bit         release_update = 0;            // update offered at that edge
  longint     last_update_cycle = -100;
  int         good_high_edges = 0;
  int         good_low_edges = 0;
  logic       last_pwr_sw_en = '0;
  bit         in_packet = 0;
  int         packet_tag = 0;
  int         packet_beat = 0;
  response_t  packet_response = '{default: 0};
  bit [1:0]   packet_status = '0;
  int         offered_group = 0;
  bit [15:0]  tag_ones = '0;                 // bits set in every new tag
  int unsigned responses = 0;
  int unsigned objects_sent = 0;
  longint     objects_cycle [int];
  bit         last_obj_stall = 0;
  bit [255:0] last_obj_tdata = '0;
  bit [31:0]  last_obj_tkeep = '0;
  bit [17:0]  last_obj_tuser = '0;
  bit         last_obj_tlast = 0;
  bit         last_prd_stall = 0;
  bit [31:0]  last_prd_page = '0;
  bit [3:0]   last_prd_id = '0;
  bit         measure_lookups = 0;
  int         lookup_offered_cycles = 0;
  int         lookup_accepted = 0;
  bit         measure_latency = 0;
  longint     latency_request_cycle = -1;
  int         latency_cycles = -1;
  bit         reloc_done_seen = 0;
  longint     window_cycle = -1;
  int         ready_low_run = 0;
  bit         long_low_run_seen = 0;
  int         read_beats [16];
  bit         read_open [16];
  bit [31:0]  read_page [16];
  int         reads_in_flight = 0;
  bit [31:0]  issued_pages [$];

  // TAGS
  // Random over all 16 bits, so every tag bit of the descriptors, lanes and miss queue sees both values
  bit [15:0]  tag_values [$];                // when set, new tags come only from these

  function automatic bit tag_available();
    if (tag_values.size() == 0)
      return 1'b1;
    foreach (tag_values[i])
      if (!expected.exists(int'(tag_values[i])))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit [15:0] next_tag();
    bit [15:0] tag;
    bit [15:0] free [$];
    if (tag_values.size() > 0) begin
      foreach (tag_values[i])
        if (!expected.exists(int'(tag_values[i])))
          free.push_back(tag_values[i]);
      return free[$urandom_range(free.size() - 1)];
    end
    do
      tag = 16'($urandom) | tag_ones;
    while (expected.exists(int'(tag)));
    return tag;
  endfunction

  // REQUEST ACCEPTED
  function automatic void accept_request(bit [63:0] key, bit [15:0] tag, int group);
    expect_t item;
    count_lookups++;
    if (expected.exists(int'(tag)))
      fail($sformatf("tag %0d accepted while outstanding", tag));
    item.key = key;
    item.group = group;
    item.accepted = cycle;
    item.first = model.lookup(key);
    item.has_second = 1'b0;
    if (lookup_window) begin
      item.second = item.first;
      item.first = previous_model.lookup(key);
      item.has_second = 1'b1;
    end else if (group > 0 && item.first.status == STATUS_OBJECT) begin
      item.second = item.first;
      item.second.status = STATUS_ERROR;
      item.has_second = 1'b1;
    end
    expected[int'(tag)] = item;
    if (trace)
      $display("%t cycle %0d: request tag %0d key %h expects status %0d page %h offset %0d length %0d",
               $realtime, cycle, tag, key, item.first.status, item.first.page, item.first.offset, item.first.length);
    if (measure_latency && latency_request_cycle < 0)
      latency_request_cycle = cycle;
  endfunction

  // RESPONSE BEAT
  function automatic void object_beat();
    bit [255:0] data;
    bit [31:0] keep;
    bit last;
    int tag;
    bit [1:0] status;
    expect_t item;
    tag = int'(obj_tuser[15:0]);
    status = obj_tuser[17:16];
    if (!in_packet) begin
      in_packet = 1'b1;
      packet_tag = tag;
      packet_status = status;
      packet_beat = 0;
      if (!expected.exists(tag)) begin
        fail($sformatf("response for tag %0d that is not outstanding (status %0d)", tag, status));
        packet_response = miss_response();
        packet_response.status = status;
        packet_tag = -1;
      end else begin
        item = expected[tag];
        if (item.first.status == status)
          packet_response = item.first;
        else if (item.has_second && item.second.status == status)
          packet_response = item.second;
        else begin
          fail($sformatf("tag %0d key %h answered with status %0d, expected %0d (page %h offset %0d length %0d)",
                         tag, item.key, status, item.first.status, item.first.page, item.first.offset,
                         item.first.length));
          packet_response = item.first;
          packet_response.status = status;
        end
      end
    end else if (tag != packet_tag && packet_tag >= 0 || status != packet_status) begin
      fail($sformatf("obj_tuser changed inside a response (tag %0d status %0d, was %0d %0d)",
                     tag, status, packet_tag, packet_status));
    end

    response_beat(packet_response, packet_beat, data, keep);
    last = packet_beat == response_beats(packet_response) - 1;
    if (packet_tag >= 0 && (obj_tdata !== data || obj_tkeep !== keep))
      fail($sformatf("tag %0d beat %0d wrong: keep %h expected %h, data %h expected %h (page %h offset %0d length %0d)",
                     tag, packet_beat, obj_tkeep, keep, obj_tdata, data, packet_response.page,
                     packet_response.offset, packet_response.length));
    if (packet_tag >= 0 && obj_tlast !== last)
      fail($sformatf("tag %0d tlast %0b on beat %0d of %0d", tag, obj_tlast, packet_beat,
                     response_beats(packet_response)));
    packet_beat++;

    if (obj_tlast) begin
      if (trace)
        $display("%t cycle %0d: response tag %0d status %0d, %0d beats", $realtime, cycle, tag, status, packet_beat);
      in_packet = 1'b0;
      if (packet_tag >= 0) begin
        item = expected[packet_tag];
        if (packet_response.hit)
          count_hits++;
        else
          count_misses++;
        if (packet_response.double_hit)
          count_doubles++;
        // OBJECT_ERRORS counts refused objects, and every tag of one is answered
        if (status == STATUS_ERROR) begin
          if (item.group > 0)
            group_errors[item.group] = group_errors.exists(item.group) ? group_errors[item.group] + 1 : 1;
          if (item.group == 0 || !group_tags.exists(item.group) ||
              group_errors[item.group] % group_tags[item.group] == 0)
            count_errors++;
        end
        if (status == STATUS_OBJECT) begin
          objects_sent++;
          objects_cycle[int'(objects_sent)] = cycle;
        end
        expected.delete(packet_tag);
        responses++;
      end
    end
  endfunction

  // RESET OF THE CORE
  function automatic void core_reset_model();
    expected.delete();
    in_packet = 1'b0;
    model.clear();
    model.reset_counters();
    lookup_window = 1'b0;
    count_lookups = 0;
    count_hits = 0;
    count_misses = 0;
    count_doubles = 0;
    count_errors = 0;
    count_page_reads = 0;
    base_strays = fabric_strays_accepted;
    base_mismatches = fabric_mismatches_accepted;
    group_errors.delete();
    group_expected_errors.delete();
    group_tags.delete();
    last_obj_stall = 1'b0;
    last_prd_stall = 1'b0;
    foreach (read_open[id])
      read_open[id] = 1'b0;
    reads_in_flight = 0;
  endfunction

  // EDGE MONITOR AND DRIVERS
  always @(posedge clk_core) begin
    bit req_fire;
    bit upd_fire;
    bit obj_fire;
    bit prd_fire;
    bit vdd_on;
    cycle++;

    req_fire = req_valid && req_ready === 1'b1;
    upd_fire = upd_valid && upd_ready === 1'b1;
    obj_fire = obj_tvalid === 1'b1 && obj_tready;
    prd_fire = prd_valid === 1'b1 && prd_ready;

    // RESET
    if (!rst_core_n) begin
      core_reset_edges++;
      if (core_reset_edges >= 4)
        judge = 1'b1;
      if (judge && (req_ready !== 1'b0 || upd_ready !== 1'b0 || pd_tready !== 1'b0))
        fail($sformatf("ready high while rst_core_n is asserted (req %b upd %b pd %b)",
                       req_ready, upd_ready, pd_tready));
      if (judge && core_reset_edges >= 3 && !test_mode && (obj_tvalid !== 1'b0 || prd_valid !== 1'b0))
        fail("valid high while rst_core_n is asserted");
      core_reset_model();
      req_fire = 1'b0;
      upd_fire = 1'b0;
      obj_fire = 1'b0;
      prd_fire = 1'b0;
    end else if (core_reset_edges > 0) begin
      core_reset_edges = 0;
      core_release_cycle = cycle;
      release_request = req_valid;
      release_update = upd_valid;
    end

    if (pwr_sw_good) begin
      good_high_edges++;
      good_low_edges = 0;
    end else begin
      good_low_edges++;
      good_high_edges = 0;
    end

    if (judge && rst_core_n) begin
      // UNKNOWN OUTPUTS
      if ($isunknown({req_ready, upd_ready, prd_valid, pd_tready, obj_tvalid, pwr_sw_en}))
        fail("control output unknown");
      if (prd_valid === 1'b1 && $isunknown({prd_page, prd_id}))
        fail("prd_page or prd_id unknown");
      if (obj_tvalid === 1'b1 && $isunknown({obj_tdata, obj_tkeep, obj_tuser, obj_tlast}))
        fail("object stream unknown while valid");

      // PORTS CLOSED
      if (req_fire && cycle - core_release_cycle <= CLEAR_CYCLES)
        fail("request accepted before the index clear after rst_core_n could end");
      if (upd_fire && cycle - core_release_cycle <= CLEAR_CYCLES)
        fail("update accepted before the index clear after rst_core_n could end");
      if (req_ready && (cycle - last_update_cycle == 1 || cycle - last_update_cycle == 2))
        fail("req_ready high in the two cycles after an accepted update");
      if (upd_ready && cycle - last_update_cycle == 1)
        fail("upd_ready high in the cycle after an accepted update");
      vdd_on = pwr_sw_en === 1'b1 && good_high_edges > RAMP_TO_ON_CYCLES;
      if (req_ready && !vdd_on)
        fail($sformatf("req_ready high while VDD_SW is not on (en %b, good for %0d cycles)",
                       pwr_sw_en, good_high_edges));
      if (obj_tvalid && !vdd_on && !test_mode)
        fail("obj_tvalid high while VDD_SW is not on");
      if (pwr_sw_en && !last_pwr_sw_en && (pwr_sw_good || good_low_edges < 2))
        fail("pwr_sw_en raised before pwr_sw_good fell");
      if (!pwr_sw_en && last_pwr_sw_en && core_reset_edges == 0 && (expected.size() != 0 || in_packet))
        fail($sformatf("pwr_sw_en dropped with %0d requests unanswered", expected.size()));

      // HANDSHAKE STABILITY
      if (last_obj_stall && (obj_tvalid !== 1'b1 || obj_tdata !== last_obj_tdata || obj_tkeep !== last_obj_tkeep ||
                             obj_tuser !== last_obj_tuser || obj_tlast !== last_obj_tlast))
        fail("object stream changed before its transfer");
      if (last_prd_stall && (prd_valid !== 1'b1 || prd_page !== last_prd_page || prd_id !== last_prd_id))
        fail("page read changed before its transfer");
    end
    last_pwr_sw_en = pwr_sw_en;
    last_obj_stall = judge && rst_core_n && obj_tvalid === 1'b1 && !obj_tready;
    last_obj_tdata = obj_tdata;
    last_obj_tkeep = obj_tkeep;
    last_obj_tuser = obj_tuser;
    last_obj_tlast = obj_tlast;
    last_prd_stall = judge && rst_core_n && prd_valid === 1'b1 && !prd_ready;
    last_prd_page = prd_page;
    last_prd_id = prd_id;

    // LONG LOW RUNS
    if (req_ready === 1'b1) begin
      if (ready_low_run >= CLEAR_CYCLES && window_cycle >= 0 && cycle - ready_low_run > window_cycle)
        long_low_run_seen = 1'b1;
      ready_low_run = 0;
    end else begin
      ready_low_run++;
    end

    // TRANSFERS
    if (req_fire) begin
      if (lookup_window && long_low_run_seen) begin
        lookup_window = 1'b0;
        window_cycle = -1;
      end
      accept_request(req_key, req_tag, offered_group);
    end
    if (upd_fire) begin
      if (trace)
        $display("%t cycle %0d: update key %h way %0d page %h offset %0d length %0d", $realtime, cycle, upd_key,
                 upd_way, upd_page, upd_offset, upd_length);
      model.update(upd_key, upd_way, upd_page, upd_offset, upd_length);
      last_update_cycle = cycle;
    end
    if (obj_fire)
      object_beat();
    if (pd_tvalid && pd_tready === 1'b1 && rst_core_n && read_open[pd_tid]) begin
      if (++read_beats[pd_tid] == BEATS_PER_PAGE) begin
        read_open[pd_tid] = 1'b0;
        reads_in_flight--;
      end
    end
    if (prd_fire) begin
      if (trace)
        $display("%t cycle %0d: page read %h id %0d", $realtime, cycle, prd_page, prd_id);
      if (reads_in_flight >= LANES)
        fail($sformatf("page read issued while %0d reads are issued and not ended", reads_in_flight));
      read_open[prd_id] = 1'b1;
      read_page[prd_id] = prd_page;
      read_beats[prd_id] = 0;
      reads_in_flight++;
      issued_pages.push_back(prd_page);
      count_page_reads++;
      if (reloc_done_seen && prd_page == watch_page)
        fail($sformatf("page %h read again after its relocation reported done", prd_page));
    end
    if (measure_latency && latency_request_cycle >= 0 && latency_cycles < 0 && prd_valid === 1'b1)
      latency_cycles = int'(cycle - latency_request_cycle) - 1;
    if (measure_lookups && req_valid) begin
      lookup_offered_cycles++;
      if (req_fire)
        lookup_accepted++;
    end

    // REQUEST DRIVER
    if (req_fire || !req_valid) begin
      if (request_queue.size() > 0 && tag_available() && $urandom_range(99) >= req_gap_percent) begin
        request_t request;
        request = request_queue.pop_front();
        req_valid_next = 1'b1;
        req_key_next = request.key;
        req_tag_next = next_tag();
        offered_group = request.group;
      end else begin
        req_valid_next = 1'b0;
      end
    end

    // UPDATE DRIVER
    if (upd_fire || !upd_valid) begin
      if (update_queue.size() > 0 && $urandom_range(99) >= upd_gap_percent) begin
        update_t update;
        update = update_queue.pop_front();
        upd_valid_next = 1'b1;
        upd_key_next = update.key;
        upd_way_next = update.way;
        upd_page_next = update.page;
        upd_offset_next = update.offset;
        upd_length_next = update.length;
      end else begin
        upd_valid_next = 1'b0;
      end
    end

    // OBJECT STREAM READY
    obj_tready_next = $urandom_range(99) < obj_ready_percent;
  end

  // Inputs change on the falling edge, clear of every rising edge that the design samples, also in
  // netlists where the clock reaches flops through buffers.
  always @(negedge clk_core) begin
    req_valid = req_valid_next;
    req_key = req_key_next;
    req_tag = req_tag_next;
    upd_valid = upd_valid_next;
    upd_key = upd_key_next;
    upd_way = upd_way_next;
    upd_page = upd_page_next;
    upd_offset = upd_offset_next;
    upd_length = upd_length_next;
    obj_tready = obj_tready_next;
  end

  // POWER-DOWN MONITOR
  // A response is counted three cycles after its last transfer and pwr_sw_en falls in the third
  // cycle of FALL, so no transfer may come in the six cycles before pwr_sw_en is seen low.
  localparam int FALL_GAP_CYCLES = 6;

  longint last_obj_transfer = -1000;
  longint last_core_reset = -1000;
  int     fall_gap = 1000;                   // smallest gap seen at a power-down
  int     falls = 0;
  bit     fall_en_last = 1'b0;
  bit     fall_zero_last = 1'b1;

  always @(posedge clk_core) begin
    bit zero;
    int gap;
    zero = {obj_tvalid, obj_tdata, obj_tkeep, obj_tuser, obj_tlast} === '0;
    if (!rst_core_n) begin
      last_core_reset = cycle;
    end else if (judge) begin
      if (obj_tvalid === 1'b1 && obj_tready)
        last_obj_transfer = cycle;
      if (fall_en_last && pwr_sw_en === 1'b0 && cycle - last_core_reset > 8) begin
        gap = int'(cycle - last_obj_transfer);
        falls++;
        if (gap < fall_gap)
          fall_gap = gap;
        if (gap < FALL_GAP_CYCLES)
          fail($sformatf("pwr_sw_en fell %0d cycles after an object transfer", gap));
        if (!zero || !fall_zero_last)
          fail("object stream outputs not zero in the two cycles up to the fall of pwr_sw_en");
      end
      if (pwr_sw_en === 1'b0 && !zero)
        fail("object stream outputs not zero while pwr_sw_en is low");
    end
    fall_en_last = pwr_sw_en === 1'b1;
    fall_zero_last = zero;
  end

  // OUTPUTS IN CORE RESET
  // The edge monitor judges valids only from the third edge of a reset. While watch_reset_outputs
  // is set, every edge with rst_core_n low is counted from the first and each output still high is
  // shown.
  bit watch_reset_outputs = 1'b0;
  int reset_edge = 0;                        // edges of the present core reset
  int reset_edges = 0;
  int reset_edges_high = 0;
  int reset_obj_tvalid_high = 0;
  int reset_prd_valid_high = 0;
  int reset_ready_high = 0;

  always @(posedge clk_core) begin
    if (rst_core_n) begin
      reset_edge = 0;
    end else if (watch_reset_outputs) begin
      reset_edge++;
      reset_edges++;
      if (obj_tvalid !== 1'b0)
        reset_obj_tvalid_high++;
      if (prd_valid !== 1'b0)
        reset_prd_valid_high++;
      if ({req_ready, upd_ready, pd_tready} !== 3'b000)
        reset_ready_high++;
      if ({obj_tvalid, prd_valid, req_ready, upd_ready, pd_tready} !== 5'b00000) begin
        reset_edges_high++;
        $display("%t cycle %0d: edge %0d of rst_core_n low: obj_tvalid %b prd_valid %b req_ready %b upd_ready %b pd_tready %b",
                 $realtime, cycle, reset_edge, obj_tvalid, prd_valid, req_ready, upd_ready, pd_tready);
      end
    end
  end

  // WAITS
  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic pclk_cycles(int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic wait_updates(int limit = 20000);
    int waited;
    waited = 0;
    while (update_queue.size() > 0 || upd_valid) begin
      @(posedge clk_core);
      if (++waited > limit) begin
        fail($sformatf("updates not accepted within %0d cycles", limit));
        return;
      end
    end
    cycles(4);
  endtask

  task automatic wait_requests(int limit = 20000);
    int waited;
    waited = 0;
    while (request_queue.size() > 0 || req_valid) begin
      @(posedge clk_core);
      if (++waited > limit) begin
        fail($sformatf("requests not accepted within %0d cycles", limit));
        return;
      end
    end
  endtask

  task automatic report_outstanding();
    int shown;
    shown = 0;
    foreach (expected[tag]) begin
      if (shown++ < 6)
        $display("  outstanding tag %0d key %h status %0d page %h offset %0d length %0d accepted at %0d",
                 tag, expected[tag].key, expected[tag].first.status, expected[tag].first.page,
                 expected[tag].first.offset, expected[tag].first.length, expected[tag].accepted);
    end
  endtask

  task automatic wait_quiet(int limit = 40000);
    int waited;
    waited = 0;
    wait_updates(limit);
    wait_requests(limit);
    while (expected.size() > 0 || in_packet || fabric_open_reads > 0 || pd_tvalid || prd_valid) begin
      @(posedge clk_core);
      if (++waited > limit) begin
        fail($sformatf("%0d requests unanswered and %0d reads open after %0d cycles",
                       expected.size(), fabric_open_reads, limit));
        report_outstanding();
        return;
      end
    end
    cycles(8);
  endtask

  // APB
  bit apb_busy = 0;
  int apb_release_edges = 0;                 // pclk edges with presetn high since it last fell
  int apb_last_held = 0;                     // edges of the last access phase with the register file in reset

  always @(posedge pclk or negedge presetn) begin
    if (!presetn)
      apb_release_edges = 0;
    else if (apb_release_edges < 2)
      apb_release_edges++;
  end

  always @(posedge pclk) begin
    if (judge && presetn && apb_pready === 1'b1 && !(apb_psel && apb_penable))
      fail($sformatf("apb_pready high outside an access phase (psel %b penable %b)", apb_psel, apb_penable));
  end

  // Every access takes one wait state. The reset synchronizer releases the register file two pclk
  // edges after presetn rises, and an access phase that begins before then waits for it as well.
  task automatic apb_access_phase(input bit [11:0] address, output bit [31:0] rdata, output bit slverr);
    int waits;
    int held;
    held = 2 - apb_release_edges;
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1)
        break;
      if (++waits > 40) begin
        fail($sformatf("APB access to %h never completed", address));
        break;
      end
    end
    rdata = apb_prdata;
    slverr = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_last_held = held;
    if (waits < 1 || waits > 1 + held)
      fail($sformatf("APB access to %h took %0d wait states, expected %0d", address, waits, 1 + held));
    if ($isunknown({rdata, slverr}))
      fail($sformatf("APB access to %h returned unknown data", address));
  endtask

  task automatic apb_setup(input bit write, input bit [11:0] address, input bit [31:0] wdata);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
  endtask

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit slverr, input bit at_once = 1'b0);
    while (apb_busy)
      @(posedge pclk);
    apb_busy = 1'b1;
    if (!at_once)
      @(negedge pclk);
    apb_setup(write, address, wdata);
    @(negedge pclk);
    apb_access_phase(address, rdata, slverr);
    apb_busy = 1'b0;
  endtask

  // The setup phase is held for setup_cycles. Every edge with pready high in it counts as a completion.
  task automatic apb_held_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                                 input int setup_cycles, output bit [31:0] rdata, output bit slverr,
                                 output int setup_completions, output int access_completions);
    while (apb_busy)
      @(posedge pclk);
    apb_busy = 1'b1;
    @(negedge pclk);
    apb_setup(write, address, wdata);
    setup_completions = 0;
    repeat (setup_cycles) begin
      @(posedge pclk);
      if (apb_pready === 1'b1)
        setup_completions++;
    end
    @(negedge pclk);
    apb_access_phase(address, rdata, slverr);
    access_completions = 1;
    apb_busy = 1'b0;
  endtask

  // presetn is asserted over the setup phase and released before the access phase, so the access
  // phase begins while the synchronized reset still holds the register file.
  task automatic apb_access_in_reset(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                                     output bit [31:0] rdata, output bit slverr);
    while (apb_busy)
      @(posedge pclk);
    apb_busy = 1'b1;
    @(posedge pclk);
    #1.7 presetn = 1'b0;
    @(negedge pclk);
    apb_setup(write, address, wdata);
    @(posedge pclk);
    #1.7 presetn = 1'b1;
    @(negedge pclk);
    apb_access_phase(address, rdata, slverr);
    if (apb_last_held != 2)
      fail($sformatf("APB access to %h began its access phase %0d edges after presetn", address,
                     2 - apb_last_held));
    apb_busy = 1'b0;
  endtask

  task automatic apb_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] rdata;
    bit slverr;
    apb_access(1'b1, address, data, rdata, slverr);
    if (slverr)
      fail($sformatf("APB write to %h answered with pslverr", address));
  endtask

  task automatic apb_read(input bit [11:0] address, output bit [31:0] data);
    bit slverr;
    apb_access(1'b0, address, '0, data, slverr);
    if (slverr)
      fail($sformatf("APB read of %h answered with pslverr", address));
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] value, bit [31:0] mask = '1);
    bit [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, value, mask));
  endtask

  task automatic read_status(output bit ready, output bit clearing, output int power_state);
    bit [31:0] data;
    apb_read(REG_STATUS, data);
    ready = data[0];
    clearing = data[1];
    power_state = int'(data[6:4]);
  endtask

  // Register values from the core may lag by 16 pclk cycles, so every poll waits past that first.
  task automatic wait_status_ready(int limit_pclk = 2000);
    bit ready;
    bit clearing;
    int power_state;
    int polls;
    pclk_cycles(20);
    polls = 0;
    forever begin
      read_status(ready, clearing, power_state);
      if (ready && !clearing && power_state == 3)
        break;
      if (++polls * 3 > limit_pclk) begin
        fail($sformatf("STATUS never reported ready (ready %b clear %b power %0d)", ready, clearing, power_state));
        break;
      end
    end
  endtask

  task automatic wait_power_state(int state, int limit_pclk = 3000);
    bit ready;
    bit clearing;
    int power_state;
    int polls;
    polls = 0;
    forever begin
      read_status(ready, clearing, power_state);
      if (power_state == state)
        break;
      if (++polls * 3 > limit_pclk) begin
        fail($sformatf("power state never reached %0d (reads %0d)", state, power_state));
        break;
      end
    end
  endtask

  task automatic check_counters(string label);
    bit [31:0] expected_value [COUNTERS];
    bit [31:0] data;
    pclk_cycles(24);
    expected_value[COUNT_LOOKUPS] = count_lookups;
    expected_value[COUNT_HITS] = count_hits;
    expected_value[COUNT_MISSES] = count_misses;
    expected_value[COUNT_DOUBLE_HITS] = count_doubles;
    expected_value[COUNT_JOINS] = count_hits - count_page_reads;
    expected_value[COUNT_PAGE_READS] = count_page_reads;
    expected_value[COUNT_UPDATES] = model.updates;
    expected_value[COUNT_UPDATE_CLASHES] = model.clashes;
    expected_value[COUNT_UPDATE_REJECTS] = model.rejects;
    expected_value[COUNT_BEATS_DROPPED] = fabric_strays_accepted - base_strays;
    expected_value[COUNT_TLAST_MISMATCHES] = fabric_mismatches_accepted - base_mismatches;
    expected_value[COUNT_OBJECT_ERRORS] = count_errors;
    for (int i = 0; i < COUNTERS; i++) begin
      apb_read(REG_COUNTERS + 12'(4 * i), data);
      if (data !== expected_value[i])
        fail($sformatf("%s: counter %s reads %0d, expected %0d", label, counter_name(i), data, expected_value[i]));
    end
    $display("%t %s: counters checked (%0d lookups, %0d hits, %0d page reads, %0d updates)",
             $realtime, label, count_lookups, count_hits, count_page_reads, model.updates);
  endtask

  // INDEX PLAN
  function automatic void plan_clear(bit [63:0] seed_value);
    plan_seed = seed_value;
    foreach (plan_used[s, w])
      plan_used[s][w] = 1'b0;
  endfunction

  function automatic bit [63:0] new_key(output int way);
    bit [63:0] key;
    bit [8:0] set;
    bit [7:0] key_tag;
    bit clash;
    repeat (4000) begin
      key = {$urandom, $urandom};
      set = hash_set(key, plan_seed);
      key_tag = hash_key_tag(key, plan_seed);
      clash = 1'b0;
      way = -1;
      for (int w = 0; w < WAYS; w++) begin
        if (plan_used[set][w] && plan_tag[set][w] == key_tag)
          clash = 1'b1;
        if (!plan_used[set][w] && way < 0)
          way = w;
      end
      if (!clash && way >= 0) begin
        plan_used[set][way] = 1'b1;
        plan_tag[set][way] = key_tag;
        return key;
      end
    end
    fail("index plan is full");
    way = 0;
    return key;
  endfunction

  // A key whose set holds no way with its key tag, so it misses for sure
  function automatic bit [63:0] absent_key();
    bit [63:0] key;
    bit [8:0] set;
    bit [7:0] key_tag;
    bit clash;
    repeat (1000) begin
      key = {$urandom, $urandom};
      set = hash_set(key, plan_seed);
      key_tag = hash_key_tag(key, plan_seed);
      clash = 1'b0;
      for (int w = 0; w < WAYS; w++)
        if (plan_used[set][w] && plan_tag[set][w] == key_tag)
          clash = 1'b1;
      if (!clash)
        return key;
    end
    return key;
  endfunction

  // Flipping bits j, j+8, j+9 and j+17 keeps both set and key tag
  function automatic bit [63:0] alias_key(bit [63:0] key, int j);
    bit [63:0] pattern;
    pattern = '0;
    pattern[j] = 1'b1;
    pattern[j + 8] = 1'b1;
    pattern[j + 9] = 1'b1;
    pattern[j + 17] = 1'b1;
    return key ^ pattern;
  endfunction

  function automatic void queue_update(bit [63:0] key, int way, bit [31:0] page, int offset, int length);
    update_t update;
    update.key = key;
    update.way = 2'(way);
    update.page = page;
    update.offset = 14'(offset);
    update.length = 10'(length);
    update_queue.push_back(update);
  endfunction

  function automatic int add_object(bit [31:0] page, int offset, int length);
    object_t item;
    int way;
    item.key = new_key(way);
    item.way = way;
    item.page = page;
    item.offset = 14'(offset);
    item.length = 10'(length);
    queue_update(item.key, way, page, offset, length);
    catalog.push_back(item);
    return catalog.size() - 1;
  endfunction

  function automatic void request(bit [63:0] key, int group = 0);
    request_t item;
    item.key = key;
    item.group = group;
    request_queue.push_back(item);
  endfunction

  function automatic void request_object(int index, int group = 0);
    request(catalog[index].key, group);
  endfunction

  function automatic bit [31:0] random_page();
    return {$urandom} | 32'h1;
  endfunction

  // Objects that do not overlap and of which at most four touch any beat
  typedef int index_list_t [$];

  function automatic index_list_t fill_page(bit [31:0] page, int count, int max_length, int first_byte,
                                            int last_byte);
    index_list_t objects;
    int touches [BEATS_PER_PAGE];
    int position;
    int span;
    int offset;
    int length;
    int placed;
    foreach (touches[b])
      touches[b] = 0;
    span = (last_byte - first_byte) / count;
    placed = 0;
    for (int i = 0; i < count; i++) begin
      position = first_byte + i * span;
      length = $urandom_range(max_length, 1);
      if (length > span)
        length = span;
      offset = position + $urandom_range(span - length);
      if (touches[offset / BEAT_BYTES] >= 4 || touches[(offset + length - 1) / BEAT_BYTES] >= 4)
        continue;
      for (int b = offset / BEAT_BYTES; b <= (offset + length - 1) / BEAT_BYTES; b++)
        touches[b]++;
      objects.push_back(add_object(page, offset, length));
      placed++;
    end
    return objects;
  endfunction

  task automatic shuffle(ref int items [$]);
    for (int i = items.size() - 1; i > 0; i--) begin
      int j;
      int value;
      j = $urandom_range(i);
      value = items[i];
      items[i] = items[j];
      items[j] = value;
    end
  endtask

  // START AND RESETS
  // With minimum set, both resets end after their minimum lengths, counted from the assertion
  // just after time 0, so the design leaves its start state on the shortest legal resets.
  task automatic start_up(bit [63:0] seed_value = '0, bit minimum = 1'b0);
    if (minimum) begin
      fork
        begin
          repeat (2) @(posedge pclk);
          #1.7 presetn = 1'b1;
        end
        begin
          repeat (4) @(posedge clk_core);
          #(period_ns * 0.3) rst_core_n = 1'b1;
        end
      join
    end else begin
      pclk_cycles(3);
      #2.1 presetn = 1'b1;
      cycles(6);
      #(period_ns * 0.3) rst_core_n = 1'b1;
    end
    wait_status_ready();
    if (seed_value != 0)
      commit_seed(seed_value);
  endtask

  task automatic commit_seed(bit [63:0] seed_value);
    apb_write(REG_SEED_LO, seed_value[31:0]);
    apb_write(REG_SEED_HI, seed_value[63:32]);
    apb_write(REG_INDEX_CTRL, 32'h1);
    model.seed = seed_value;
    model.clear();
    plan_clear(seed_value);
    expect_clear_status();
    wait_status_ready();
    expect_register(REG_SEED_ACTIVE_LO, seed_value[31:0]);
    expect_register(REG_SEED_ACTIVE_HI, seed_value[63:32]);
  endtask

  // Until the clear has been seen, as a run of at least 256 cycles with req_ready low, a lookup
  // may find the index either before the clear or empty.
  function automatic void open_clear_window(bit [63:0] seed_value);
    previous_model = model.copy();
    model.clear();
    model.seed = seed_value;
    lookup_window = 1'b1;
    long_low_run_seen = 1'b0;
    window_cycle = cycle;
  endfunction

  task automatic clear_index();
    apb_write(REG_INDEX_CTRL, 32'h2);
    model.clear();
    plan_clear(plan_seed);
    expect_clear_status();
    wait_status_ready();
  endtask

  // A clear lasts 24 pclk cycles and STATUS follows the core within 16, so some poll must see it.
  task automatic expect_clear_status();
    bit ready;
    bit clearing;
    int power_state;
    bit seen;
    seen = 1'b0;
    repeat (12) begin
      read_status(ready, clearing, power_state);
      if (clearing) begin
        seen = 1'b1;
        if (ready)
          fail("STATUS reports ready while the index clear runs");
      end
    end
    if (!seen)
      fail("STATUS never reported the index clear");
  endtask

  task automatic pulse_core_reset(int length = 4);
    @(posedge clk_core);
    #(period_ns * 0.3) rst_core_n = 1'b0;
    repeat (length) @(posedge clk_core);
    #(period_ns * 0.3) rst_core_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(int length = 2, bit access_first = 1'b1);
    bit [31:0] data;
    bit slverr;
    @(posedge pclk);
    #1.7 presetn = 1'b0;
    repeat (length) @(posedge pclk);
    #1.7 presetn = 1'b1;
    if (access_first) begin
      apb_access(1'b0, REG_ID, '0, data, slverr, 1'b1);
      if (data !== ID_VALUE || slverr)
        fail($sformatf("first APB access after presetn read ID %h (pslverr %b)", data, slverr));
    end
  endtask

  task automatic set_defaults();
    tag_values.delete();
    req_gap_percent = 0;
    upd_gap_percent = 0;
    obj_ready_percent = 100;
    fabric_ready_percent = 100;
    fabric_gap_percent = 0;
    fabric_latency_min = 4;
    fabric_latency_max = 12;
    fabric_in_order = 1'b0;
    fabric_interleave = 1'b0;
    fabric_first_beats_first = 1'b0;
    fabric_rotate = 1'b0;
    fabric_hold_data = 1'b0;
    fabric_hold_reads = 1'b0;
    foreach (fabric_held_from[i])
      fabric_held_from[i] = BEATS_PER_PAGE;
  endtask

  `include "ore_tb_tests.svh"

  // MAIN
  // A run may name several tests, separated by commas. They run one after another on the same
  // design, each followed by the end checks.
  initial begin
    int start;
    void'($value$plusargs("test=%s", test_name));
    start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        test_names.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 12);
    $display("test %s seed %0d clk_core %0.4f ns", test_name, seed, period_ns);
    foreach (test_names[t]) begin
      set_defaults();
      case (test_names[t])
        "workload": test_workload();
        "lookups": test_lookups();
        "objects": test_objects();
        "latency": test_latency();
        "duplicates": test_duplicates();
        "pressure": test_pressure();
        "index": test_index();
        "relocation": test_relocation();
        "power": test_power();
        "resets": test_resets();
        "errors": test_errors();
        "random": test_random();
        "interleave": test_interleave();
        "full_lane": test_full_lane();
        "spent_lane": test_spent_lane();
        "reset_valid": test_reset_valid();
        "queued_join": test_queued_join();
        "behind_space": test_behind_space();
        "held_rate": test_held_rate();
        "held_chains": test_held_chains();
        default: fail($sformatf("unknown test %s", test_names[t]));
      endcase
      wait_quiet();
      foreach (group_expected_errors[group]) begin
        int seen;
        seen = group_errors.exists(group) ? group_errors[group] : 0;
        if (seen != group_expected_errors[group])
          fail($sformatf("group %0d: %0d error responses, expected %0d", group, seen, group_expected_errors[group]));
      end
      check_counters(test_names.size() > 1 ? {"end of ", test_names[t]} : "end");
    end
    $display("%t: %0d responses, %0d objects, %0d page reads", $realtime, responses, objects_sent,
             count_page_reads);
    finish_run();
  end

endmodule
