  // SHARED STEPS
  function automatic bit [63:0] random_seed();
    return {$urandom, $urandom} | 64'h1;
  endfunction

  task automatic request_page(int objects [$], int misses);
    int order [$];
    order = objects;
    shuffle(order);
    foreach (order[i])
      request_object(order[i]);
    repeat (misses)
      request(absent_key());
  endtask

  task automatic wait_until_reads_started(int count, int limit = 40000);
    int waited;
    waited = 0;
    while (fabric_reads_started < count) begin
      @(posedge clk_core);
      if (++waited > limit) begin
        fail($sformatf("page read %0d never started", count));
        return;
      end
    end
  endtask

  task automatic wait_watch_beat(int beat, int limit = 20000);
    int waited;
    waited = 0;
    while (watch_beat < beat) begin
      @(posedge clk_core);
      if (++waited > limit) begin
        fail($sformatf("read of page %h never reached beat %0d", watch_page, beat));
        return;
      end
    end
  endtask

  // Counters reach the register file within 16 pclk cycles, so the read waits past that first
  task automatic read_counter(input int index, output bit [31:0] value);
    pclk_cycles(24);
    apb_read(REG_COUNTERS + 12'(4 * index), value);
  endtask

  function automatic int reads_for_tags(int tags);
    return (tags + 3) / 4;
  endfunction

  task automatic count_reads(input int start, input int wanted, input string label);
    if (fabric_reads_issued - start != wanted)
      fail($sformatf("%s took %0d page reads, expected %0d", label, fabric_reads_issued - start, wanted));
  endtask

  // With tag_ones set, few tag values exist, so the outstanding requests are kept below their number.
  task automatic paced_requests(int objects [$], int count, int limit, int copies_max);
    for (int i = 0; i < count; i++) begin
      int copies;
      int index;
      index = objects[$urandom_range(objects.size() - 1)];
      copies = $urandom_range(copies_max, 1);
      while (expected.size() + request_queue.size() + int'(req_valid) + copies > limit)
        cycles(1);
      if ($urandom_range(4) == 0)
        request(absent_key());
      else
        repeat (copies)
          request_object(index);
    end
  endtask

  // Four objects that start in one beat and run on past it, so one of them finds every lane busy
  function automatic index_list_t refused_cluster();
    index_list_t objects;
    bit [31:0] page;
    page = random_page();
    for (int i = 0; i <= LANES; i++)
      objects.push_back(add_object(page, 96 + 4 * i, 200));
    return objects;
  endfunction

  task automatic request_cluster(int objects [$], int tags, int group);
    foreach (objects[i])
      repeat (tags)
        request_object(objects[i], group);
    group_expected_errors[group] = tags;
    group_tags[group] = tags;
  endtask

  task automatic power_down_and_up();
    apb_write(REG_PWR_CTRL, 32'h0);
    wait_power_state(0);
    if (expected.size() != 0)
      fail($sformatf("%0d requests unanswered with VDD_SW off", expected.size()));
    apb_write(REG_PWR_CTRL, 32'h1);
    wait_status_ready(6000);
  endtask

  // WORKLOAD
  task automatic test_workload();
    localparam int PAGES = 20;
    int objects [PAGES][$];
    bit [31:0] pages [PAGES];
    int offered_start;
    int beats_start;
    int offered;
    int beats;

    start_up(random_seed());
    for (int p = 0; p < PAGES; p++) begin
      pages[p] = random_page();
      if (p == 0) begin
        // Two aligned beats complete in beat 11 while it needs all four lanes
        objects[p].push_back(add_object(pages[p], 328, 40));
        objects[p].push_back(add_object(pages[p], 368, 4));
        objects[p].push_back(add_object(pages[p], 372, 4));
        objects[p].push_back(add_object(pages[p], 376, 20));
        objects[p] = {objects[p], fill_page(pages[p], 10, 160, 1024, 16384)};
      end else begin
        objects[p] = {objects[p], fill_page(pages[p], 12, 160, 0, 16384)};
      end
    end
    wait_updates();

    fabric_in_order = 1'b1;
    fabric_latency_min = 4;
    fabric_latency_max = 8;
    request_page(objects[0], 1);
    request_page(objects[1], 1);
    for (int p = 2; p < PAGES; p++) begin
      wait_until_reads_started(p);
      if (p == 2) begin
        offered_start = fabric_offered_cycles;
        beats_start = fabric_beats_accepted;
      end
      request_page(objects[p], 1);
    end
    wait_until_reads_started(PAGES);
    offered = fabric_offered_cycles - offered_start;
    beats = fabric_beats_accepted - beats_start;
    $display("FIGURE beats_per_kcycle %0d", offered > 0 ? (1000 * beats) / offered : 0);
    $display("workload: %0d beats in %0d offered cycles", beats, offered);
    wait_quiet();
  endtask

  // LOOKUP BURST
  task automatic test_lookups();
    localparam int PAGES = 6;
    localparam int PER_PAGE = 4;
    int objects [$];
    int burst [$];
    int misses;

    start_up(random_seed());
    for (int p = 0; p < PAGES; p++) begin
      bit [31:0] page;
      page = random_page();
      for (int i = 0; i < PER_PAGE; i++)
        objects.push_back(add_object(page, 1024 + 3000 * i + $urandom_range(2000), $urandom_range(200, 1)));
    end
    wait_updates();

    // Every object gets exactly four tags, so the hits take one descriptor per object
    foreach (objects[i])
      repeat (4)
        burst.push_back(objects[i]);
    misses = burst.size();
    repeat (misses)
      burst.push_back(-1);
    shuffle(burst);

    fabric_hold_data = 1'b1;
    cycles(10);
    foreach (burst[i]) begin
      if (burst[i] < 0)
        request(absent_key());
      else
        request_object(burst[i]);
    end
    measure_lookups = 1'b1;
    wait_requests();
    measure_lookups = 1'b0;
    $display("FIGURE lookups_per_kcycle %0d",
             lookup_offered_cycles > 0 ? (1000 * lookup_accepted) / lookup_offered_cycles : 0);
    $display("lookups: %0d accepted in %0d offered cycles", lookup_accepted, lookup_offered_cycles);
    cycles(20);
    if (fabric_reads_issued != (PAGES < LANES ? PAGES : LANES))
      fail($sformatf("%0d page reads issued for %0d pages with no data returned", fabric_reads_issued, PAGES));
    fabric_hold_data = 1'b0;
    wait_quiet();
  endtask

  // OBJECT RATE
  // Every one-beat object carries four tags, so the lanes hold more complete objects than the
  // request port could supply, and later objects of the page keep the lanes writing meanwhile.
  task automatic test_objects();
    localparam int SHORT_OBJECTS = 20;
    localparam int TAGS = 4;
    int short_objects [$];
    int long_objects [$];
    bit [31:0] page;
    int low;
    int high;

    start_up(random_seed());
    page = random_page();
    for (int i = 0; i < SHORT_OBJECTS; i++)
      short_objects.push_back(add_object(page, BEAT_BYTES * (4 + i / 4) + 8 * (i % 4), $urandom_range(8, 1)));
    for (int i = 0; i < 4; i++)
      long_objects.push_back(add_object(page, BEAT_BYTES * (100 + 80 * i) + 5, $urandom_range(1000, 600)));
    wait_updates();

    fabric_hold_data = 1'b1;
    foreach (short_objects[i])
      repeat (TAGS)
        request_object(short_objects[i]);
    foreach (long_objects[i])
      request_object(long_objects[i]);
    wait_requests();
    cycles(10);
    fabric_hold_data = 1'b0;
    low = 8;
    high = SHORT_OBJECTS * TAGS - 8;
    while (objects_sent < high)
      cycles(1);
    $display("FIGURE objects_per_kcycle %0d", int'((1000 * (high - low)) / (objects_cycle[high] - objects_cycle[low])));
    $display("objects: %0d objects in %0d cycles", high - low, objects_cycle[high] - objects_cycle[low]);
    wait_quiet();

    // CROWDED BEATS
    // Groups alternate between two short objects and four, each followed by an object that ends in
    // the next beat, so that beat waits in the match stage while the crowded one is split.
    fabric_in_order = 1'b1;
    for (int round = 0; round < 3; round++) begin
      int crowded [$];
      int base;
      page = random_page();
      for (int group = 0; group < 6; group++) begin
        base = BEAT_BYTES * (8 + 5 * group);
        if (group % 2 == 0) begin
          crowded.push_back(add_object(page, base, 4));
          crowded.push_back(add_object(page, base + 4, 4));
        end else begin
          for (int i = 0; i < 4; i++)
            crowded.push_back(add_object(page, base + 3 * i, 3));
        end
        crowded.push_back(add_object(page, base + 12, 40));
        crowded.push_back(add_object(page, base + 56, 4));
      end
      wait_updates();

      shuffle(crowded);
      fabric_hold_data = 1'b1;
      foreach (crowded[i])
        repeat ($urandom_range(2, 1))
          request_object(crowded[i]);
      wait_requests();
      cycles(20);
      fabric_hold_data = 1'b0;
      wait_quiet();
    end
    fabric_in_order = 1'b0;
  endtask

  // LATENCY AND BASIC CHECKS
  task automatic test_latency();
    bit [31:0] data;
    bit slverr;
    bit [11:0] unlisted [6] = '{12'h02C, 12'h030, 12'h03C, 12'h070, 12'h100, 12'hFFC};
    int geometry [15][2] = '{'{0, 1}, '{0, 31}, '{0, 32}, '{0, 33}, '{0, 64}, '{5, 1023}, '{31, 2},
                          '{16383, 1}, '{15361, 1023}, '{16352, 32}, '{8000, 100}, '{100, 1023},
                          '{33, 31}, '{63, 1}, '{4095, 700}};
    int objects [$];
    int worst;
    int early_clears;
    int clears;
    int falls_before;

    start_up();

    // RESET VALUES
    // One of the two latency runs starts every register at a random value, so these reads also
    // find a register that rst_core_n or presetn does not clear.
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_STATUS, 32'h31, 32'h73);
    expect_register(REG_SEED_LO, 0);
    expect_register(REG_SEED_HI, 0);
    expect_register(REG_RELOC_PAGE, 0);
    expect_register(REG_RELOC_STATUS, 0, 32'h1);
    expect_register(REG_PWR_CTRL, 1, 32'h1);
    expect_register(REG_SEED_ACTIVE_LO, 0);
    expect_register(REG_SEED_ACTIVE_HI, 0);
    check_counters("after reset");

    // UNLISTED ADDRESSES
    foreach (unlisted[i]) begin
      apb_access(1'b0, unlisted[i], '0, data, slverr);
      if (!slverr || data !== 0)
        fail($sformatf("read of unlisted %h gave %h, pslverr %b", unlisted[i], data, slverr));
      apb_access(1'b1, unlisted[i], 32'hFFFF_FFFF, data, slverr);
      if (!slverr)
        fail($sformatf("write of unlisted %h gave no pslverr", unlisted[i]));
    end

    // STAGED VALUES
    apb_write(REG_SEED_LO, 32'h1234_5678);
    apb_write(REG_SEED_HI, 32'h9ABC_DEF0);
    apb_write(REG_RELOC_PAGE, 32'hA5A5_F00F);
    expect_register(REG_SEED_LO, 32'h1234_5678);
    expect_register(REG_SEED_HI, 32'h9ABC_DEF0);
    expect_register(REG_RELOC_PAGE, 32'hA5A5_F00F);
    pclk_cycles(20);
    expect_register(REG_SEED_ACTIVE_LO, 0);
    expect_register(REG_SEED_ACTIVE_HI, 0);
    commit_seed(random_seed());

    // HIT TO READ ON AN IDLE ENGINE
    worst = 0;
    for (int i = 0; i < 4; i++) begin
      int index;
      index = add_object(random_page(), $urandom_range(15000), $urandom_range(300, 1));
      wait_updates();
      cycles(20);
      latency_request_cycle = -1;
      latency_cycles = -1;
      measure_latency = 1'b1;
      request_object(index);
      wait_quiet();
      measure_latency = 1'b0;
      if (latency_cycles != HIT_TO_READ_CYCLES)
        fail($sformatf("prd_valid rose %0d cycles after a hit on an idle engine, expected %0d", latency_cycles,
                       HIT_TO_READ_CYCLES));
      if (latency_cycles > worst)
        worst = latency_cycles;
    end
    $display("FIGURE hit_to_read_cycles %0d", worst);

    // OBJECT GEOMETRY
    obj_ready_percent = 70;
    foreach (geometry[i])
      objects.push_back(add_object(random_page(), geometry[i][0], geometry[i][1]));
    wait_updates();
    foreach (objects[i]) begin
      request_object(objects[i]);
      request(absent_key());
    end
    wait_quiet();
    check_counters("geometry");

    // HELD SETUP PHASE
    // Each access keeps psel high with penable low for several pclk cycles before its access
    // phase. Nothing may change before the access phase, and each access completes once in it.
    obj_ready_percent = 100;
    held_access(1'b1, REG_SEED_LO, 32'hC3A5_5A3C, 6, data);
    expect_register(REG_SEED_LO, 32'hC3A5_5A3C);
    held_access(1'b0, REG_COUNTERS + 12'(4 * COUNT_LOOKUPS), '0, 5, data);
    if (data !== count_lookups)
      fail($sformatf("LOOKUPS read %0d with a held setup, expected %0d", data, count_lookups));

    // A clear reaches the core within a few pclk cycles of its capture, so upd_ready falls during
    // a setup phase of eight cycles if the write is taken there.
    model.clear();
    plan_clear(plan_seed);
    fork
      held_access(1'b1, REG_INDEX_CTRL, 32'h2, 8, data);
      count_clears(early_clears, clears);
    join
    if (early_clears != 0)
      fail("index clear started before the access phase of its write");
    if (clears != 1)
      fail($sformatf("one clear write started %0d index clears", clears));
    wait_status_ready();

    // ACCESSES BACK TO BACK
    apb_write(REG_SEED_LO, 32'h5A5A_0F0F);
    apb_access(1'b0, REG_SEED_LO, '0, data, slverr, 1'b1);
    if (data !== 32'h5A5A_0F0F || slverr)
      fail($sformatf("read right after a write gave %h (pslverr %b)", data, slverr));
    apb_access(1'b1, REG_RELOC_PAGE, 32'h1234_0001, data, slverr, 1'b1);
    apb_access(1'b1, REG_RELOC_PAGE, 32'h1234_0002, data, slverr, 1'b1);
    expect_register(REG_RELOC_PAGE, 32'h1234_0002);

    // The seed goes back to 0 first, so that presetn below starts no clear
    commit_seed('0);
    objects.delete();
    for (int p = 0; p < 3; p++)
      objects = {objects, fill_page(random_page(), 6, 200, 0, 16384)};
    wait_updates();

    // STATUS POLLS THROUGH A POWER CYCLE
    fabric_latency_min = 40;
    fabric_latency_max = 100;
    obj_ready_percent = 50;
    mixed_requests(objects, 30);
    wait_requests();
    status_polling = 1'b1;
    fork
      poll_status();
    join_none
    pclk_cycles(5);
    power_down_and_up();
    status_polling = 1'b0;
    wait_quiet();

    // APB RESET IN DRAIN
    // presetn puts PWR_CTRL.on back to 1, so DRAIN runs on into a full power cycle.
    falls_before = falls;
    fabric_hold_data = 1'b1;
    mixed_requests(objects, 20);
    wait_requests();
    apb_write(REG_PWR_CTRL, 32'h0);
    pclk_cycles(20);
    apb_access_in_reset(1'b0, REG_ID, '0, data, slverr);
    if (data !== ID_VALUE || slverr)
      fail($sformatf("read of ID with its setup phase in presetn gave %h (pslverr %b)", data, slverr));
    fabric_hold_data = 1'b0;
    wait_status_ready(6000);
    expect_register(REG_PWR_CTRL, 1, 32'h1);
    if (falls == falls_before)
      fail("no power cycle followed presetn in DRAIN");
    mixed_requests(objects, 20);
    wait_quiet();

    // PWR_CTRL WRITTEN AROUND PRESETN
    mixed_requests(objects, 20);
    wait_requests();
    apb_access_in_reset(1'b1, REG_PWR_CTRL, 32'h0, data, slverr);
    if (slverr)
      fail("PWR_CTRL write with its setup phase in presetn answered with pslverr");
    wait_power_state(0);
    expect_register(REG_PWR_CTRL, 0, 32'h1);
    if (expected.size() != 0)
      fail($sformatf("%0d requests unanswered with VDD_SW off", expected.size()));
    apb_write(REG_PWR_CTRL, 32'h1);
    wait_status_ready(6000);
    mixed_requests(objects, 20);
    wait_quiet();
    set_defaults();
  endtask

  bit status_polling = 0;

  task automatic poll_status();
    bit [31:0] data;
    bit slverr;
    while (status_polling) begin
      apb_access(1'b0, REG_STATUS, '0, data, slverr);
      if (slverr)
        fail("pslverr on a STATUS read");
      pclk_cycles(2);
    end
  endtask

  task automatic held_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                             input int setup_cycles, output bit [31:0] rdata);
    bit slverr;
    int setup_completions;
    int access_completions;
    apb_held_access(write, address, wdata, setup_cycles, rdata, slverr, setup_completions, access_completions);
    if (setup_completions != 0)
      fail($sformatf("APB access to %h answered with pready %0d times in its setup phase", address,
                     setup_completions));
    if (access_completions != 1 || slverr)
      fail($sformatf("APB access to %h completed %0d times in its access phase (pslverr %b)", address,
                     access_completions, slverr));
  endtask

  // Counts runs of upd_ready low that are long enough for a clear, and those that begin while
  // the APB bus is in a setup phase
  task automatic count_clears(output int early, output int total);
    int low_run;
    bit early_run;
    early = 0;
    total = 0;
    low_run = 0;
    early_run = 1'b0;
    repeat (2 * CLEAR_CYCLES + 600) begin
      @(posedge clk_core);
      if (upd_ready === 1'b0) begin
        if (low_run == 0)
          early_run = apb_psel && !apb_penable;
        low_run++;
      end else begin
        if (low_run >= CLEAR_CYCLES) begin
          total++;
          if (early_run)
            early++;
        end
        low_run = 0;
      end
    end
    if (low_run >= CLEAR_CYCLES)
      total++;
  endtask

  // DUPLICATES AND ALLOCATION RACES
  task automatic test_duplicates();
    localparam int FEW_TAG_GROUPS = 60;
    localparam int SUSTAINED_GROUPS = 100;
    int copy_counts [2] = '{9, 16};
    int round_counts [2] = '{6, 9};
    int long_object;
    int copied;
    int short_object;
    int same_page [$];
    int new_pages [$];
    int draining [$];
    int filling [$];
    int spread [$];
    int full_object;
    int fourth;
    int fillers [$];
    int crowd [$];
    int loaded [$];
    int reads;
    int sent;
    bit [31:0] errors_before;
    bit [31:0] errors_after;
    bit [31:0] joins_before;
    bit [31:0] joins_after;
    bit [31:0] page_reads_before;
    bit [31:0] page_reads_after;
    bit [31:0] page;

    start_up(random_seed());
    long_object = add_object(random_page(), 100, 200);
    page = random_page();
    copied = add_object(page, 100, 200);
    short_object = add_object(page, 96, 4);
    same_page = {same_page, fill_page(random_page(), 8, 100, 0, 16384)};
    for (int i = 0; i < 10; i++)
      new_pages.push_back(add_object(random_page(), $urandom_range(8000), $urandom_range(500, 1)));
    page = random_page();
    for (int b = 0; b < 40; b++)
      draining.push_back(add_object(page, BEAT_BYTES * (b + 2) + 8, 16));
    filling = {filling, fill_page(random_page(), 40, 60, 8192, 16384)};
    repeat (LANES + 2)
      spread.push_back(add_object(random_page(), 16, 40));
    full_object = add_object(random_page(), 100, 200);
    page = random_page();
    fourth = add_object(page, 100, 200);
    fillers = fill_page(page, DESCRIPTORS - 2, 100, 1024, 16384);
    wait_updates();

    // LANES PLUS TWO COPIES
    fabric_hold_data = 1'b1;
    reads = fabric_reads_issued;
    repeat (LANES + 2)
      request_object(long_object);
    wait_requests();
    cycles(20);
    reads = fabric_reads_issued - reads;
    $display("duplicates: %0d requests for one object took %0d page reads", LANES + 2, reads);
    if (reads < reads_for_tags(LANES + 2) || reads > reads_for_tags(LANES + 2) + 1)
      fail($sformatf("%0d requests for one object took %0d page reads", LANES + 2, reads));
    fabric_hold_data = 1'b0;
    wait_quiet();

    // FOUR COPIES AND A SHORT OBJECT
    fabric_hold_data = 1'b1;
    reads = fabric_reads_issued;
    repeat (4)
      request_object(copied);
    request_object(short_object);
    wait_requests();
    cycles(20);
    if (fabric_reads_issued - reads != 1)
      fail($sformatf("four copies and a short object took %0d page reads", fabric_reads_issued - reads));
    fabric_hold_data = 1'b0;
    wait_quiet();

    // BACK-TO-BACK HITS TO ONE PAGE
    fabric_hold_data = 1'b1;
    reads = fabric_reads_issued;
    foreach (same_page[i])
      request_object(same_page[i]);
    wait_requests();
    cycles(20);
    if (fabric_reads_issued - reads != 1)
      fail($sformatf("back-to-back hits to one page took %0d page reads", fabric_reads_issued - reads));
    fabric_hold_data = 1'b0;
    wait_quiet();

    // BACK-TO-BACK NEW PAGES
    // Only LANES reads are issued at a time, so the others wait for data and go out in order.
    fabric_hold_data = 1'b1;
    issued_pages.delete();
    foreach (new_pages[i])
      request_object(new_pages[i]);
    wait_requests();
    cycles(20);
    if (issued_pages.size() != LANES)
      fail($sformatf("%0d page reads issued for %0d new pages with no data returned", issued_pages.size(),
                     new_pages.size()));
    fabric_interleave = 1'b1;
    fabric_hold_data = 1'b0;
    wait_quiet();
    fabric_interleave = 1'b0;
    if (issued_pages.size() != new_pages.size())
      fail($sformatf("%0d new pages took %0d page reads", new_pages.size(), issued_pages.size()));
    foreach (issued_pages[i])
      if (i < new_pages.size() && issued_pages[i] != catalog[new_pages[i]].page)
        fail($sformatf("page read %0d is for page %h, opened for %h", i, issued_pages[i],
                       catalog[new_pages[i]].page));

    // DESCRIPTOR FREED AND TAKEN
    // The pool is filled first, so each new object can only take a slot that a beat has just freed.
    fabric_in_order = 1'b1;
    fabric_hold_data = 1'b1;
    foreach (draining[i])
      request_object(draining[i]);
    foreach (filling[i])
      request_object(filling[i]);
    cycles(200);
    fabric_hold_data = 1'b0;
    wait_quiet();
    fabric_in_order = 1'b0;

    // SAME, WITH BACKPRESSURE
    obj_ready_percent = 50;
    fabric_gap_percent = 30;
    fabric_hold_data = 1'b1;
    foreach (draining[i])
      request_object(draining[i]);
    foreach (filling[i])
      request_object(filling[i]);
    cycles(200);
    fabric_hold_data = 1'b0;
    wait_quiet();
    set_defaults();

    // INTERLEAVED READS
    // Every object runs into beat 1 and beat 0 of each issued read comes first, so all lanes hold an
    // unfinished object until the first read ends.
    read_counter(COUNT_OBJECT_ERRORS, errors_before);
    sent = objects_sent;
    reads = fabric_reads_issued;
    fabric_hold_data = 1'b1;
    foreach (spread[i])
      request_object(spread[i]);
    wait_requests();
    cycles(20);
    if (fabric_reads_issued - reads != LANES)
      fail($sformatf("%0d page reads issued for %0d new pages with no data returned", fabric_reads_issued - reads,
                     LANES + 2));
    fabric_interleave = 1'b1;
    fabric_first_beats_first = 1'b1;
    fabric_hold_data = 1'b0;
    for (int waited = 0; fabric_reads_issued - reads < LANES + 2 && waited < 20000; waited++) begin
      @(negedge clk_core);
      if (fabric_open_reads > LANES || prd_valid === 1'b1 && fabric_open_reads >= LANES)
        fail($sformatf("page read offered with %0d reads open", fabric_open_reads));
    end
    wait_quiet();
    read_counter(COUNT_OBJECT_ERRORS, errors_after);
    if (objects_sent - sent != LANES + 2)
      fail($sformatf("%0d objects sent for %0d interleaved reads", objects_sent - sent, LANES + 2));
    if (errors_after != errors_before)
      fail($sformatf("OBJECT_ERRORS went from %0d to %0d on interleaved reads", errors_before, errors_after));
    set_defaults();

    // COPIES OF ONE OBJECT
    // Nine copies leave one tag alone in the third read, and sixteen fill four reads.
    foreach (copy_counts[k]) begin
      int copies;
      copies = copy_counts[k];
      read_counter(COUNT_JOINS, joins_before);
      read_counter(COUNT_PAGE_READS, page_reads_before);
      reads = fabric_reads_issued;
      fabric_hold_reads = 1'b1;
      repeat (copies)
        request_object(full_object);
      wait_requests();
      cycles(20);
      fabric_hold_reads = 1'b0;
      wait_quiet();
      read_counter(COUNT_JOINS, joins_after);
      read_counter(COUNT_PAGE_READS, page_reads_after);
      if (fabric_reads_issued - reads != reads_for_tags(copies) ||
          page_reads_after - page_reads_before != reads_for_tags(copies) ||
          joins_after - joins_before != copies - reads_for_tags(copies))
        fail($sformatf("%0d copies took %0d page reads (PAGE_READS up %0d, JOINS up %0d), expected %0d and %0d joins",
                       copies, fabric_reads_issued - reads, page_reads_after - page_reads_before,
                       joins_after - joins_before, reads_for_tags(copies), copies - reads_for_tags(copies)));
    end

    // FOURTH COPY APART FROM THE THIRD
    // Other objects of the page take the lowest descriptors first, so the object moves through
    // the pool, and the fourth tag comes 0 to 8 cycles after the third. The last descriptor is
    // left out, because req_ready stays low while no descriptor is free and no read can end.
    for (int position = 0; position < DESCRIPTORS - 1; position++) begin
      int gap;
      gap = position % 9;
      reads = fabric_reads_issued;
      fabric_hold_reads = 1'b1;
      for (int i = 0; i < position; i++)
        request_object(fillers[i]);
      repeat (3)
        request_object(fourth);
      wait_requests();
      cycles(gap);
      request_object(fourth);
      wait_requests();
      cycles(20);
      fabric_hold_reads = 1'b0;
      wait_quiet();
      count_reads(reads, 1, $sformatf("four copies in descriptor %0d with the fourth %0d cycles late", position, gap));
    end

    // NINE COPIES ON A STREAMING READ
    reads = fabric_reads_issued;
    repeat (9)
      request_object(full_object);
    wait_quiet();
    if (fabric_reads_issued - reads < reads_for_tags(9))
      fail($sformatf("nine copies on a streaming read took %0d page reads", fabric_reads_issued - reads));

    // REQUESTERS FOR EACH OF FOUR OBJECTS
    // Requests go round the objects, so tags are added to each descriptor between those of the
    // others. With six rounds each object takes four tags in the first read and its last two in a
    // second read, and with nine the fifth and ninth rounds open reads.
    page = random_page();
    for (int i = 0; i < 4; i++)
      crowd.push_back(add_object(page, 2000 + 1500 * i, $urandom_range(300, 40)));
    wait_updates();
    foreach (round_counts[k]) begin
      int rounds;
      rounds = round_counts[k];
      read_counter(COUNT_JOINS, joins_before);
      read_counter(COUNT_PAGE_READS, page_reads_before);
      reads = fabric_reads_issued;
      sent = responses;
      fabric_hold_reads = 1'b1;
      repeat (rounds)
        foreach (crowd[i])
          request_object(crowd[i]);
      wait_requests();
      cycles(20);
      fabric_hold_reads = 1'b0;
      wait_quiet();
      read_counter(COUNT_JOINS, joins_after);
      read_counter(COUNT_PAGE_READS, page_reads_after);
      if (fabric_reads_issued - reads != reads_for_tags(rounds) ||
          page_reads_after - page_reads_before != reads_for_tags(rounds) ||
          joins_after - joins_before != 4 * rounds - reads_for_tags(rounds))
        fail($sformatf("%0d requests for four objects took %0d page reads (PAGE_READS up %0d, JOINS up %0d), expected %0d and %0d joins",
                       4 * rounds, fabric_reads_issued - reads, page_reads_after - page_reads_before,
                       joins_after - joins_before, reads_for_tags(rounds), 4 * rounds - reads_for_tags(rounds)));
      if (responses - sent != 4 * rounds)
        fail($sformatf("%0d responses for %0d requests", responses - sent, 4 * rounds));
    end

    // ONE TAG VALUE AGAIN AND AGAIN
    // Each request waits for the answer to the one before, which carried the same tag, and
    // consecutive requests expect different answers, so a late or repeated answer is seen.
    for (int value = 0; value < 2; value++) begin
      tag_values = '{value == 0 ? 16'h0000 : 16'hFFFF};
      sent = responses;
      foreach (crowd[i]) begin
        request_object(crowd[i]);
        request(absent_key());
        request_object(crowd[(i + 2) % crowd.size()]);
      end
      wait_quiet();
      if (responses - sent != 3 * crowd.size())
        fail($sformatf("%0d responses for %0d requests on tag %h", responses - sent, 3 * crowd.size(),
                       tag_values[0]));
    end

    // TAGS FREED AND TAKEN UNDER LOAD
    // Twenty tag values serve several hundred requests, so every value is freed and taken again
    // many times while joins, misses and backpressure go on.
    tag_values.delete();
    while (tag_values.size() < 20) begin
      bit [15:0] value;
      bit known;
      value = 16'($urandom);
      known = 1'b0;
      foreach (tag_values[i])
        if (tag_values[i] == value)
          known = 1'b1;
      if (!known)
        tag_values.push_back(value);
    end
    loaded.delete();
    for (int p = 0; p < 3; p++)
      loaded = {loaded, fill_page(random_page(), 8, 200, 0, 16384)};
    wait_updates();
    sent = responses;
    obj_ready_percent = 70;
    fabric_interleave = 1'b1;
    fabric_gap_percent = 20;
    for (int i = 0; i < 300; i++) begin
      if ($urandom_range(4) == 0)
        request(absent_key());
      else
        request_object(loaded[$urandom_range(loaded.size() - 1)]);
    end
    wait_quiet(80000);
    if (responses - sent != 300)
      fail($sformatf("%0d responses for 300 requests on 20 tag values", responses - sent));
    set_defaults();

    // FEW TAG VALUES
    // Sixteen tag values, then 256, with several copies of an object at a time, so every value
    // returns many times and meets rows released just before.
    tag_ones = 16'hFFF0;
    fabric_interleave = 1'b1;
    fabric_latency_min = 0;
    fabric_latency_max = 30;
    obj_ready_percent = 70;
    paced_requests(loaded, FEW_TAG_GROUPS, 12, 4);
    wait_quiet();
    tag_ones = 16'h0F0F;
    obj_ready_percent = 100;
    paced_requests(loaded, FEW_TAG_GROUPS, 14, 6);
    wait_quiet();
    tag_ones = '0;
    set_defaults();
    check_counters("few tag values");

    // SUSTAINED DUPLICATES
    // Rows are released and taken again while the pool is near full.
    obj_ready_percent = 60;
    fabric_gap_percent = 20;
    fabric_ready_percent = 70;
    for (int i = 0; i < SUSTAINED_GROUPS; i++) begin
      int index;
      index = loaded[$urandom_range(loaded.size() - 1)];
      repeat ($urandom_range(4, 1))
        request_object(index);
      if (i % 7 == 0)
        request(absent_key());
      while (request_queue.size() > 8)
        cycles(1);
    end
    wait_quiet(80000);
    set_defaults();
    check_counters("duplicates");
  endtask

  // POOL PRESSURE
  task automatic test_pressure();
    localparam int PAGES = 12;
    localparam int PER_PAGE = 24;
    int objects [PAGES][$];
    int cursor [PAGES];
    int hot [$];
    int accepted_goal;
    int peak_objects;
    int peak_pages;
    int objects_waiting;
    int pages_waiting;

    start_up(random_seed());
    for (int p = 0; p < PAGES; p++) begin
      objects[p] = {objects[p], fill_page(random_page(), PER_PAGE, 120, 0, 16384)};
      cursor[p] = $urandom_range(PER_PAGE - 1);
    end
    wait_updates();

    fabric_interleave = 1'b1;
    fabric_gap_percent = 10;
    fabric_latency_min = 10;
    fabric_latency_max = 80;
    fabric_ready_percent = 80;
    obj_ready_percent = 90;
    accepted_goal = count_lookups + 300;
    peak_objects = 0;
    peak_pages = 0;

    // Requests walk forward through each page, as a reader of packed objects would
    while (count_lookups < accepted_goal) begin
      while (request_queue.size() < 4) begin
        if ($urandom_range(99) < 15) begin
          request(absent_key());
        end else begin
          int p;
          p = $urandom_range(PAGES - 1);
          request_object(objects[p][cursor[p]]);
          cursor[p] = (cursor[p] + 1) % objects[p].size();
        end
      end
      @(posedge clk_core);
      outstanding_objects(objects_waiting, pages_waiting);
      if (objects_waiting > peak_objects)
        peak_objects = objects_waiting;
      if (pages_waiting > peak_pages)
        peak_pages = pages_waiting;
    end
    $display("pressure: up to %0d objects on %0d pages waiting, %0d page reads", peak_objects, peak_pages,
             fabric_reads_issued);
    wait_quiet(80000);
  endtask

  // Distinct objects and pages of outstanding hits, estimates of the descriptors and entries in use
  function automatic void outstanding_objects(output int object_count, output int page_count);
    bit objects_seen [bit [63:0]];
    bit pages_seen [bit [31:0]];
    foreach (expected[tag]) begin
      if (expected[tag].first.status == STATUS_OBJECT) begin
        objects_seen[{expected[tag].first.page, 8'd0, expected[tag].first.offset, expected[tag].first.length}] = 1'b1;
        pages_seen[expected[tag].first.page] = 1'b1;
      end
    end
    object_count = objects_seen.size();
    page_count = pages_seen.size();
  endfunction

  // INDEX
  task automatic test_index();
    bit [63:0] first_seed;
    bit [63:0] second_seed;
    int early [$];
    int present [$];
    int index;
    int target;
    int other_way;
    bit [63:0] key;
    bit [63:0] twin;
    bit [8:0] set;
    bit [31:0] pages [3];

    // REQUEST AT THE FIRST READY
    // The update and the requests wait at the ports through reset, so the first of each meet the same edge.
    index = add_object(random_page(), 200, 100);
    request_object(index);
    request(absent_key());
    request_object(index);
    request_object(index);
    start_up();
    wait_quiet();

    // SEED CHANGE WITH ENTRIES PRESENT
    first_seed = random_seed();
    second_seed = random_seed();
    commit_seed(first_seed);
    for (int i = 0; i < 3; i++)
      pages[i] = random_page();
    for (int i = 0; i < 3; i++)
      present = {present, fill_page(pages[i], 7, 300, 0, 16384)};
    wait_updates();
    foreach (present[i])
      request_object(present[i]);
    wait_quiet();
    commit_seed(second_seed);
    // The same hash under the new seed would find the old entries if the clear were missing
    foreach (present[i]) begin
      request_object(present[i]);
      request(catalog[present[i]].key ^ first_seed ^ second_seed);
    end
    wait_quiet();

    // INDEX CLEAR
    present.delete();
    for (int i = 0; i < 3; i++)
      present = {present, fill_page(pages[i], 4, 300, 0, 16384)};
    wait_updates();
    foreach (present[i])
      request_object(present[i]);
    wait_quiet();
    clear_index();
    foreach (present[i])
      request_object(present[i]);
    wait_quiet();
    expect_register(REG_SEED_ACTIVE_LO, second_seed[31:0]);
    expect_register(REG_SEED_ACTIVE_HI, second_seed[63:32]);

    // INDEX CLEAR UNDER TRAFFIC
    foreach (present[i])
      queue_update(catalog[present[i]].key, catalog[present[i]].way, catalog[present[i]].page,
                   catalog[present[i]].offset, catalog[present[i]].length);
    wait_updates();
    fabric_hold_data = 1'b1;
    for (int i = 0; i < 400; i++) begin
      if (i % 10 == 0)
        request_object(present[$urandom_range(present.size() - 1)]);
      else
        request(absent_key());
    end
    cycles(30);
    open_clear_window(second_seed);
    apb_write(REG_INDEX_CTRL, 32'h2);
    plan_clear(second_seed);
    wait_requests();
    if (lookup_window)
      fail("lookups went on through an index clear");
    lookup_window = 1'b0;
    fabric_hold_data = 1'b0;
    wait_quiet();

    // DOUBLE HIT
    index = add_object(random_page(), 512, 64);
    key = catalog[index].key;
    twin = alias_key(key, 3);
    set = hash_set(key, plan_seed);
    other_way = -1;
    for (int w = 0; w < WAYS; w++)
      if (!plan_used[set][w] && other_way < 0)
        other_way = w;
    plan_used[set][other_way] = 1'b1;
    queue_update(twin, other_way, random_page(), 1024, 32);
    wait_updates();
    request(key);
    request(twin);
    wait_quiet();
    if (count_doubles != 2)
      fail($sformatf("%0d double hits counted by the model, expected 2", count_doubles));

    // FALSE HIT
    index = add_object(random_page(), 4000, 200);
    wait_updates();
    request(alias_key(catalog[index].key, 5));
    request(alias_key(catalog[index].key, 40));
    wait_quiet();

    // REJECTED AND BOUNDARY UPDATES
    target = index;
    queue_update(catalog[target].key, catalog[target].way, catalog[target].page, 16383, 2);
    queue_update(catalog[target].key, catalog[target].way, catalog[target].page, 15500, 1023);
    index = add_object(random_page(), 16000, 384);
    wait_updates();
    request_object(target);
    request_object(index);
    wait_quiet();
    if (model.rejects != 2)
      fail($sformatf("model counted %0d rejects, expected 2", model.rejects));

    // EMPTYING A WAY
    queue_update(catalog[index].key, catalog[index].way, catalog[index].page, 0, 0);
    wait_updates();
    request_object(index);
    wait_quiet();

    // LOOKUP AND UPDATE ON ONE SET
    index = add_object(random_page(), 300, 90);
    wait_updates();
    for (int distance = -3; distance <= 4; distance++) begin
      bit [31:0] page;
      page = random_page();
      cycles(10);
      if (distance < 0) begin
        request_object(index);
        cycles(-distance);
        queue_update(catalog[index].key, catalog[index].way, page, 64 * (distance + 8), 40 + distance);
      end else begin
        queue_update(catalog[index].key, catalog[index].way, page, 64 * (distance + 8), 40 + distance);
        cycles(distance);
        request_object(index);
      end
      request_object(index);
      wait_quiet();
    end

    // TWO UPDATES TO ONE WORD
    for (int pair = 0; pair < 4; pair++) begin
      bit [63:0] even_key;
      bit [8:0] even_set;
      int common_way;
      common_way = -1;
      repeat (4000) begin
        if (common_way < 0) begin
          even_key = {$urandom, $urandom};
          even_set = hash_set(even_key, plan_seed);
          for (int w = 0; w < WAYS; w++)
            if (common_way < 0 && !plan_used[even_set][w] && !plan_used[even_set ^ 9'd1][w])
              common_way = w;
        end
      end
      plan_used[even_set][common_way] = 1'b1;
      plan_used[even_set ^ 9'd1][common_way] = 1'b1;
      plan_tag[even_set][common_way] = hash_key_tag(even_key, plan_seed);
      plan_tag[even_set ^ 9'd1][common_way] = hash_key_tag(even_key ^ 64'h1, plan_seed);
      // Bit 0 moves only set[0] and key_tag[0], so the two keys share a word
      queue_update(even_key, common_way, random_page(), 128 * pair, 77);
      queue_update(even_key ^ 64'h1, common_way, random_page(), 2000 + 128 * pair, 99);
      wait_updates();
      request(even_key);
      request(even_key ^ 64'h1);
      wait_quiet();
    end

    // SET FILLED PAST FOUR WAYS
    // Keys that differ from a base key in bit 9k + r share one set, each with its own key tag. Six
    // of them go into one set, the last two over the ways of the first two, and all six are looked
    // up, so both the update hash and the lookup hash fold the seed into that set.
    begin
      bit [63:0] crowd [6];
      int bit_offset;
      bit [8:0] crowd_set;
      bit found;
      int clashes_before;
      clashes_before = model.clashes;
      found = 1'b0;
      repeat (4000) begin
        if (!found) begin
          key = {$urandom, $urandom};
          bit_offset = $urandom_range(8);
          crowd_set = hash_set(key ^ (64'h1 << bit_offset), plan_seed);
          found = 1'b1;
          for (int w = 0; w < WAYS; w++)
            if (plan_used[crowd_set][w])
              found = 1'b0;
        end
      end
      if (!found)
        fail("no empty set for the crowded set");
      for (int k = 0; k < 6; k++)
        crowd[k] = key ^ (64'h1 << (9 * k + bit_offset));
      for (int w = 0; w < WAYS; w++) begin
        plan_used[crowd_set][w] = 1'b1;
        plan_tag[crowd_set][w] = hash_key_tag(crowd[w < 2 ? w + 4 : w], plan_seed);
      end
      for (int k = 0; k < 4; k++)
        queue_update(crowd[k], k, random_page(), 512 * k + 64, 100 + k);
      wait_updates();
      for (int k = 0; k < 4; k++)
        request(crowd[k]);
      wait_quiet();
      for (int k = 4; k < 6; k++)
        queue_update(crowd[k], k - 4, random_page(), 4000 + 512 * k, 200 + k);
      wait_updates();
      for (int k = 0; k < 6; k++)
        request(crowd[k]);
      wait_quiet();
      if (model.clashes != clashes_before)
        fail($sformatf("model counted %0d clashes in the crowded set", model.clashes - clashes_before));
    end
    check_counters("index");
  endtask

  // RELOCATION
  task automatic test_relocation();
    int moved [$];
    int idle [$];
    int queued [$];
    bit [31:0] page;
    bit [31:0] status;
    int polls;
    int issues;

    start_up(random_seed());
    moved = {moved, fill_page(random_page(), 16, 64, 0, 16384)};
    idle = {idle, fill_page(random_page(), 4, 64, 0, 16384)};
    queued = {queued, fill_page(random_page(), 6, 64, 0, 16384)};
    wait_updates();

    // IDLE PAGE
    watch_page = catalog[idle[0]].page;
    apb_write(REG_RELOC_PAGE, watch_page);
    apb_write(REG_RELOC_CTRL, 32'h1);
    expect_register(REG_RELOC_STATUS, 0, 32'h1);
    polls = 0;
    do begin
      apb_read(REG_RELOC_STATUS, status);
      polls++;
    end while (!status[0] && polls < 50);
    if (!status[0])
      fail("relocation of an idle page never reported done");

    // PAGE MOVED WHILE STREAMING
    page = catalog[moved[0]].page;
    watch_page = page;
    fabric_gap_percent = 60;
    foreach (moved[i])
      request_object(moved[i]);
    wait_watch_beat(8);
    foreach (moved[i]) begin
      queue_update(catalog[moved[i]].key, catalog[moved[i]].way, page + 1, catalog[moved[i]].offset,
                   catalog[moved[i]].length);
      request_object(moved[i]);
    end
    wait_updates();
    apb_write(REG_RELOC_PAGE, page);
    apb_write(REG_RELOC_CTRL, 32'h1);
    apb_read(REG_RELOC_STATUS, status);
    if (status[0])
      fail("RELOC_STATUS.done read 1 in the first access after start");
    polls = 0;
    forever begin
      apb_read(REG_RELOC_STATUS, status);
      if (status[0]) begin
        if (watch_open > 0)
          fail($sformatf("relocation done while a read of page %h is at beat %0d", page, watch_beat));
        reloc_done_seen = 1'b1;
        $display("relocation: done read after %0d polls that read 0", polls);
        break;
      end
      if (++polls > 400) begin
        fail("relocation of a streamed page never reported done");
        break;
      end
    end
    foreach (moved[i])
      request_object(moved[i]);
    wait_quiet();
    reloc_done_seen = 1'b0;
    fabric_gap_percent = 0;

    // PAGE WAITING FOR ISSUE
    page = catalog[queued[0]].page;
    watch_page = page;
    issues = watch_issues;
    fabric_hold_reads = 1'b1;
    foreach (queued[i])
      request_object(queued[i]);
    wait_requests();
    cycles(30);
    apb_write(REG_RELOC_PAGE, page);
    apb_write(REG_RELOC_CTRL, 32'h1);
    repeat (8) begin
      apb_read(REG_RELOC_STATUS, status);
      if (status[0])
        fail("relocation done while the read of its page waits to be issued");
    end
    fabric_hold_reads = 1'b0;
    polls = 0;
    forever begin
      apb_read(REG_RELOC_STATUS, status);
      if (status[0]) begin
        if (watch_open > 0 || watch_issues == issues)
          fail($sformatf("relocation done with %0d reads of page %h open", watch_open, page));
        $display("relocation: queued page done after %0d more polls", polls);
        break;
      end
      if (++polls > 400) begin
        fail("relocation of a queued page never reported done");
        break;
      end
    end
    wait_quiet();
    watch_page = 32'hFFFF_FFFF;
    check_counters("relocation");
  endtask

  // POWER
  task automatic test_power();
    bit [63:0] committed;
    int objects [$];
    int cluster [$];
    int late [$];
    int lookups_before;
    int falls_before;
    int rise [4] = '{2, 2, 40, 5};
    int fall [4] = '{1, 3, 40, 300};
    bit ready;
    bit clearing;
    int power_state;
    bit fall_seen;

    committed = random_seed();
    start_up(committed);
    for (int p = 0; p < 6; p++)
      objects = {objects, fill_page(random_page(), 6, 200, 0, 16384)};
    cluster = refused_cluster();
    wait_updates();

    // POWER DOWN WITH OBJECTS IN FLIGHT
    fabric_latency_min = 60;
    fabric_latency_max = 120;
    obj_ready_percent = 70;
    for (int i = 0; i < 30; i++) begin
      if (i % 5 == 4)
        request(absent_key());
      else
        request_object(objects[$urandom_range(objects.size() - 1)]);
    end
    wait_requests();
    if (expected.size() == 0)
      fail("no request outstanding at the power-down request");
    apb_write(REG_PWR_CTRL, 32'h0);
    wait_power_state(0);
    if (expected.size() != 0)
      fail($sformatf("%0d requests unanswered after power-down", expected.size()));
    expect_register(REG_STATUS, 32'h00, 32'h71);

    // INDEX LIVE WHILE OFF
    for (int i = 0; i < 8; i++)
      late.push_back(add_object(random_page(), $urandom_range(16000), $urandom_range(300, 1)));
    wait_updates(4000);
    lookups_before = count_lookups;
    request_object(late[0]);
    request_object(late[1]);
    cycles(300);
    if (count_lookups != lookups_before)
      fail("request accepted while VDD_SW is off");

    // POWER UP
    apb_write(REG_PWR_CTRL, 32'h1);
    wait_status_ready();
    foreach (late[i])
      request_object(late[i]);
    for (int i = 0; i < 20; i++)
      request_object(objects[$urandom_range(objects.size() - 1)]);
    wait_quiet();

    // OFF AND ON WITH SLOW FALL
    // Power-up is asked for while the rail is still falling, so a stale pwr_sw_good would be seen.
    regulator_fall_cycles = 2000;
    apb_write(REG_PWR_CTRL, 32'h0);
    fall_seen = 1'b0;
    repeat (60) begin
      read_status(ready, clearing, power_state);
      if (power_state == 5) begin
        fall_seen = 1'b1;
        break;
      end
    end
    if (!fall_seen)
      fail("STATUS never reported FALL while the regulator was falling");
    apb_write(REG_PWR_CTRL, 32'h1);
    if (!pwr_sw_good)
      fail("regulator fell before power-up was asked for");
    wait_status_ready(6000);
    regulator_fall_cycles = 40;
    for (int i = 0; i < 20; i++)
      request_object(objects[$urandom_range(objects.size() - 1)]);
    wait_quiet();

    // POWER DOWN WITH A MISS LAST
    fabric_latency_min = 4;
    fabric_latency_max = 12;
    request_object(objects[0]);
    repeat (6)
      request(absent_key());
    wait_requests();
    apb_write(REG_PWR_CTRL, 32'h0);
    wait_power_state(0);
    apb_write(REG_PWR_CTRL, 32'h1);
    wait_status_ready();
    for (int i = 0; i < 20; i++)
      request_object(objects[$urandom_range(objects.size() - 1)]);
    wait_quiet();

    // POWER DOWN WITH TAGS OUTSTANDING
    // Objects carry up to four tags each and requests stay offered through the whole power cycle,
    // so the first waiting request meets the first cycle of req_ready after the partition reset.
    // The same sixteen tag values are used before and after.
    for (int i = 0; i < 16; i++)
      tag_values.push_back(16'h0F00 + 16'(17 * i));
    fabric_latency_min = 40;
    fabric_latency_max = 100;
    obj_ready_percent = 50;
    lookups_before = count_lookups;
    for (int i = 0; i < 6; i++)
      repeat (1 + i % 4)
        request_object(objects[i]);
    repeat (4)
      request(absent_key());
    for (int waited = 0; count_lookups - lookups_before < 12 && waited < 4000; waited++)
      cycles(1);
    if (expected.size() == 0)
      fail("no tag outstanding at the power-down request");
    apb_write(REG_PWR_CTRL, 32'h0);
    for (int i = 0; i < 12; i++)
      request_object(objects[$urandom_range(objects.size() - 1)]);
    wait_power_state(0);
    if (expected.size() != 0)
      fail($sformatf("%0d requests unanswered once VDD_SW is off", expected.size()));
    if (!req_valid)
      fail("no request waiting at the port through the power-down");
    apb_write(REG_PWR_CTRL, 32'h1);
    first_ready_taken(20000);
    wait_quiet();
    tag_values.delete();
    set_defaults();

    // POWER-DOWN WRITTEN DURING ACCEPTANCE
    // The request for power-down is written while copies of objects are still being accepted.
    falls_before = falls;
    fabric_latency_min = 40;
    fabric_latency_max = 120;
    obj_ready_percent = 40;
    for (int i = 0; i < 12; i++) begin
      int index;
      index = objects[$urandom_range(objects.size() - 1)];
      repeat ($urandom_range(4, 1))
        request_object(index);
    end
    cycles(10);
    power_down_and_up();
    wait_quiet();

    // BACK-TO-BACK POWER CYCLES
    // Some rounds ask for power-up before the rail is off, with the regulator fast or slow. A rise
    // of one cycle would beat the bench's own sampling of pwr_sw_good, so two is the fastest.
    foreach (rise[round]) begin
      regulator_rise_cycles = rise[round];
      regulator_fall_cycles = fall[round];
      for (int i = 0; i < 10; i++)
        request_object(objects[$urandom_range(objects.size() - 1)]);
      cycles(15);
      apb_write(REG_PWR_CTRL, 32'h0);
      if (round % 2 == 0)
        wait_power_state(0);
      apb_write(REG_PWR_CTRL, 32'h1);
      wait_status_ready(8000);
    end
    regulator_rise_cycles = 40;
    regulator_fall_cycles = 40;
    wait_quiet();

    // POWER-DOWN ASKED FOR DURING POWER-UP
    // The request falls at several points after the rail is good, in RAMP, RESET or early ON.
    for (int point = 0; point < 5; point++) begin
      apb_write(REG_PWR_CTRL, 32'h0);
      wait_power_state(0);
      apb_write(REG_PWR_CTRL, 32'h1);
      while (good_high_edges < 20 * point + 10)
        cycles(1);
      apb_write(REG_PWR_CTRL, 32'h0);
      wait_power_state(0);
      apb_write(REG_PWR_CTRL, 32'h1);
      wait_status_ready(6000);
    end
    for (int i = 0; i < 10; i++)
      request_object(objects[$urandom_range(objects.size() - 1)]);
    wait_quiet();

    // POWER-DOWN DURING ERROR RESPONSES
    fabric_in_order = 1'b1;
    fabric_latency_min = 4;
    fabric_latency_max = 12;
    fabric_hold_data = 1'b1;
    obj_ready_percent = 10;
    request_cluster(cluster, 4, 30);
    repeat (4)
      request(absent_key());
    wait_requests();
    cycles(20);
    fabric_hold_data = 1'b0;
    power_down_and_up();
    set_defaults();
    wait_quiet();
    if (falls - falls_before < 11)
      fail($sformatf("only %0d falls of pwr_sw_en were judged", falls - falls_before));
    $display("power: %0d falls of pwr_sw_en, the nearest %0d cycles after an object transfer", falls, fall_gap);
    check_counters("power");

    // CORE RESET IN DRAIN
    // Two copies of each object of four pages hold 24 descriptors while the data is held.
    fabric_hold_data = 1'b1;
    for (int i = 0; i < 24; i++)
      repeat (2)
        request_object(objects[i]);
    wait_requests();
    apb_write(REG_PWR_CTRL, 32'h0);
    pclk_cycles(20);
    if (expected.size() == 0)
      fail("no request outstanding in DRAIN");
    pulse_core_reset();
    fabric_hold_data = 1'b0;
    wait_power_state(0);
    apb_write(REG_PWR_CTRL, 32'h1);
    refill_after_reset(committed, objects);
    mixed_requests(objects, 60);
    wait_quiet();
    check_counters("after a reset in DRAIN");
  endtask

  // Waits for req_ready and checks that a waiting request is taken in that first cycle
  task automatic first_ready_taken(int limit);
    int waited;
    waited = 0;
    forever begin
      @(posedge clk_core);
      #(period_ns * 0.25);
      if (req_ready === 1'b1)
        break;
      if (++waited > limit) begin
        fail("req_ready never rose after power-up");
        return;
      end
    end
    if (req_valid !== 1'b1)
      fail("no request waiting in the first cycle of req_ready");
  endtask

  // RESETS
  function automatic void mixed_requests(int objects [$], int count);
    for (int i = 0; i < count; i++) begin
      if ($urandom_range(3) == 0)
        request(absent_key());
      else
        request_object(objects[$urandom_range(objects.size() - 1)]);
    end
  endfunction

  // The catalog is lost with the index, so it is planned and filled again under the committed seed
  task automatic refill_after_reset(bit [63:0] committed, ref int objects [$]);
    catalog.delete();
    objects.delete();
    plan_clear(committed);
    fabric_hold_data = 1'b0;
    fabric_hold_reads = 1'b0;
    wait_status_ready();
    for (int p = 0; p < 3; p++)
      objects = {objects, fill_page(random_page(), 8, 200, 0, 16384)};
    wait_updates();
  endtask

  // Both resets at their minimum lengths. presetn falls 1.7 ns after a pclk edge, and rst_core_n
  // within a clk_core cycle of core_offset cycles after that (before it when negative).
  task automatic both_resets(int core_offset);
    @(posedge pclk);
    fork
      begin
        @(posedge pclk);
        #1.7 presetn = 1'b0;
        repeat (2) @(posedge pclk);
        #1.7 presetn = 1'b1;
      end
      begin
        #(10.0 + 1.7 + (core_offset - 1) * period_ns);
        pulse_core_reset();
      end
    join
  endtask

  task automatic test_resets();
    bit [63:0] committed;
    bit [63:0] staged;
    bit [31:0] data;
    bit slverr;
    int objects [$];
    int fresh [$];
    int cluster [$];
    int core_offset;
    localparam int SNAPSHOT_CYCLES = 52;         // rst_core_n released to the first snapshot load
    localparam int STATUS_SWEEP_FIRST = SNAPSHOT_CYCLES - 4;
    localparam int STATUS_SWEEP_LAST = SNAPSHOT_CYCLES + 64;
    localparam int APB_SWEEP_LAST = 14;

    committed = random_seed();
    start_up(committed, 1'b1);
    for (int p = 0; p < 3; p++)
      objects = {objects, fill_page(random_page(), 8, 200, 0, 16384)};
    wait_updates();
    fabric_latency_min = 10;
    fabric_latency_max = 40;
    obj_ready_percent = 70;
    req_gap_percent = 20;

    // CORE RESET IN MID-TRAFFIC
    // A staged seed that was never committed must not come back with the resent configuration.
    staged = random_seed();
    apb_write(REG_SEED_LO, staged[31:0]);
    apb_write(REG_SEED_HI, staged[63:32]);
    mixed_requests(objects, 100);
    index_refresh(objects, 6);
    cycles($urandom_range(60, 30));
    if (request_queue.size() == 0)
      fail("no request left to meet the end of the core reset");
    pulse_core_reset();
    catalog.delete();
    objects.delete();
    plan_clear(committed);
    wait_status_ready();
    expect_register(REG_SEED_ACTIVE_LO, committed[31:0]);
    expect_register(REG_SEED_ACTIVE_HI, committed[63:32]);
    wait_quiet();
    check_counters("core reset");
    for (int p = 0; p < 3; p++)
      objects = {objects, fill_page(random_page(), 8, 200, 0, 16384)};
    wait_updates();
    mixed_requests(objects, 30);
    wait_quiet();

    // APB RESET IN MID-TRAFFIC
    req_gap_percent = 0;
    foreach (objects[i]) begin
      request_object(objects[i]);
      request(catalog[objects[i]].key ^ committed);
    end
    mixed_requests(objects, 300);
    cycles(20);
    open_clear_window('0);
    pulse_apb_reset();
    plan_clear('0);
    wait_status_ready();
    expect_register(REG_SEED_ACTIVE_LO, 0);
    expect_register(REG_SEED_ACTIVE_HI, 0);
    expect_register(REG_SEED_LO, 0);
    expect_register(REG_SEED_HI, 0);
    expect_register(REG_RELOC_PAGE, 0);
    expect_register(REG_PWR_CTRL, 1, 32'h1);
    wait_requests();
    if (lookup_window)
      fail("no index clear seen after presetn replaced a committed seed");
    lookup_window = 1'b0;
    foreach (objects[i]) begin
      request_object(objects[i]);
      request(catalog[objects[i]].key ^ committed);
    end
    wait_quiet();
    check_counters("apb reset");

    // BOTH RESETS TOGETHER
    committed = random_seed();
    commit_seed(committed);
    catalog.delete();
    objects.delete();
    for (int p = 0; p < 3; p++)
      objects = {objects, fill_page(random_page(), 8, 200, 0, 16384)};
    wait_updates();
    req_gap_percent = 20;
    mixed_requests(objects, 100);
    cycles($urandom_range(60, 30));
    fork
      pulse_core_reset();
      pulse_apb_reset();
    join
    model.seed = '0;
    plan_clear('0);
    catalog.delete();
    objects.delete();
    wait_status_ready();
    expect_register(REG_SEED_ACTIVE_LO, 0);
    expect_register(REG_SEED_ACTIVE_HI, 0);
    wait_quiet();
    check_counters("both resets");

    // BOTH RESETS IN EITHER ORDER
    // Each round meets traffic at a random point with a committed seed and responses in flight.
    // rst_core_n starts from three cycles before presetn to just before presetn ends. The two
    // always overlap, and each order of assertion and release that their lengths allow is met.
    for (int round = 0; round < 5; round++) begin
      committed = random_seed();
      commit_seed(committed);
      catalog.delete();
      objects.delete();
      objects = fill_page(random_page(), 8, 200, 0, 16384);
      wait_updates();
      mixed_requests(objects, 60);
      cycles($urandom_range(80, 20));
      if (round == 0)
        core_offset = -3;
      else if (round == 1)
        core_offset = 20;
      else if (round == 2)
        core_offset = 8;
      else
        core_offset = $urandom_range(23) - 3;
      if (expected.size() == 0)
        fail("no request outstanding when both resets start");
      both_resets(core_offset);
      model.seed = '0;
      plan_clear('0);
      catalog.delete();
      objects.delete();
      wait_status_ready();
      expect_register(REG_SEED_ACTIVE_LO, 0);
      expect_register(REG_SEED_ACTIVE_HI, 0);
      expect_register(REG_SEED_LO, 0);
      expect_register(REG_SEED_HI, 0);
      expect_register(REG_RELOC_PAGE, 0);
      expect_register(REG_PWR_CTRL, 1, 32'h1);
      objects = fill_page(random_page(), 8, 200, 0, 16384);
      wait_updates();
      mixed_requests(objects, 30);
      wait_quiet();
      check_counters($sformatf("both resets, rst_core_n %0d cycles after presetn", core_offset));
    end
    req_gap_percent = 0;

    // FIRST CYCLE AFTER A CORE RESET
    // Updates and lookups are queued while rst_core_n is low, so both ports are offered at the
    // first edge after it. Neither may be taken before the clear and the power-up end, and the
    // first lookup, the first traffic into the partition after its reset, must be taken in the
    // first cycle of req_ready.
    committed = random_seed();
    commit_seed(committed);
    catalog.delete();
    objects.delete();
    objects = fill_page(random_page(), 8, 200, 0, 16384);
    wait_updates();
    mixed_requests(objects, 40);
    cycles($urandom_range(40, 10));
    fork
      pulse_core_reset();
      begin
        @(negedge rst_core_n);
        catalog.delete();
        objects.delete();
        plan_clear(committed);
        objects = fill_page(random_page(), 8, 200, 0, 16384);
        foreach (objects[i])
          request_object(objects[i]);
      end
    join
    first_ready_taken(4000);
    if (!release_request || !release_update)
      fail($sformatf("ports idle at the first edge after rst_core_n (request %b, update %b)",
                     release_request, release_update));
    $display("%t resets: lookup and update waiting at the first edge after rst_core_n, first lookup taken %0d cycles after it",
             $realtime, cycle - core_release_cycle);
    wait_quiet();
    check_counters("first cycle after a core reset");

    // CORE RESET WITH TAGS OUTSTANDING
    // obj_tready is held low, so the reset of minimum length meets tags in the descriptors, the
    // lane queues and the miss queue, and the lanes are reset through the power sequencer while
    // they hold objects. The same tag values are taken again after it.
    committed = random_seed();
    commit_seed(committed);
    catalog.delete();
    objects.delete();
    for (int p = 0; p < 2; p++)
      objects = {objects, fill_page(random_page(), 8, 120, 0, 4096)};
    wait_updates();
    for (int i = 0; i < 12; i++)
      tag_values.push_back(16'h8000 | 16'(i << 8) | 16'(i));
    req_gap_percent = 0;
    fabric_latency_min = 4;
    fabric_latency_max = 12;
    obj_ready_percent = 0;
    for (int i = 0; i < 3; i++)
      repeat (4)
        request_object(objects[i]);
    mixed_requests(objects, 20);
    for (int waited = 0; obj_tvalid !== 1'b1 && waited < 4000; waited++)
      cycles(1);
    cycles(40);
    if (expected.size() < 8)
      fail($sformatf("only %0d tags outstanding at the core reset", expected.size()));
    pulse_core_reset();
    obj_ready_percent = 70;
    catalog.delete();
    objects.delete();
    plan_clear(committed);
    wait_status_ready();
    wait_quiet();
    for (int p = 0; p < 2; p++)
      objects = {objects, fill_page(random_page(), 8, 200, 0, 16384)};
    wait_updates();
    for (int i = 0; i < 3; i++)
      repeat (4)
        request_object(objects[i]);
    mixed_requests(objects, 40);
    wait_quiet();
    tag_values.delete();
    check_counters("core reset with tags outstanding");

    // RESET WITH EVERY ROW HELD
    set_defaults();
    catalog.delete();
    objects.delete();
    for (int p = 0; p < 6; p++)
      objects = {objects, fill_page(random_page(), 4, 200, 0, 16384)};
    wait_updates();
    fabric_hold_data = 1'b1;
    foreach (objects[i])
      repeat (4)
        request_object(objects[i]);
    repeat (8)
      request(absent_key());
    wait_requests();
    cycles(30);
    if (expected.size() < 96)
      fail($sformatf("only %0d requests outstanding before the reset", expected.size()));
    pulse_core_reset();
    refill_after_reset(committed, objects);

    // TAG VALUES AGAIN
    // The same few tags as the stale rows hold, so a row kept over the reset answers a new request.
    tag_ones = 16'hFFF0;
    obj_ready_percent = 70;
    paced_requests(objects, 120, 12, 4);
    wait_quiet();
    tag_ones = '0;
    check_counters("after a reset with every row held");

    // RESET DURING ERROR RESPONSES
    cluster = refused_cluster();
    wait_updates();
    fabric_in_order = 1'b1;
    fabric_hold_data = 1'b1;
    obj_ready_percent = 10;
    request_cluster(cluster, 4, 20);
    wait_requests();
    cycles(20);
    fabric_hold_data = 1'b0;
    for (int waited = 0; !group_errors.exists(20) && waited < 20000; waited++)
      cycles(1);
    if (!group_errors.exists(20))
      fail("no error response before the reset");
    pulse_core_reset();
    set_defaults();
    refill_after_reset(committed, objects);
    mixed_requests(objects, 60);
    wait_quiet();
    check_counters("after a reset during error responses");

    // CORE RESET ACROSS A SEED TRANSFER
    // The transfer runs from the pclk edge after the write of INDEX_CTRL until the register file
    // has seen the acknowledge fall, at most seven pclk cycles later. The reset is placed after
    // each clk_core edge of each of those pclk cycles, and more coarsely over the write itself.
    req_gap_percent = 0;
    for (int step = -9; step < 7 * 11; step++) begin
      committed = random_seed();
      apb_write(REG_SEED_LO, committed[31:0]);
      apb_write(REG_SEED_HI, committed[63:32]);
      if (step < 0) begin
        fork
          apb_write(REG_INDEX_CTRL, 32'h1);
          begin
            cycles(6 * (step + 9));
            pulse_core_reset();
          end
        join
      end else begin
        apb_write(REG_INDEX_CTRL, 32'h1);
        pclk_cycles(1 + step / 11);
        cycles(step % 11);
        pulse_core_reset();
      end
      model.seed = committed;
      plan_clear(committed);
      catalog.delete();
      wait_status_ready();
      expect_register(REG_SEED_ACTIVE_LO, committed[31:0]);
      expect_register(REG_SEED_ACTIVE_HI, committed[63:32]);
      fresh.delete();
      fresh.push_back(add_object(random_page(), $urandom_range(16000), $urandom_range(300, 1)));
      wait_updates();
      request_object(fresh[0]);
      request(absent_key());
      wait_quiet();
    end
    check_counters("core reset sweep over a seed transfer");

    // APB RESET ACROSS A SEED TRANSFER
    for (int offset = 0; offset <= 10; offset++) begin
      committed = random_seed();
      apb_write(REG_SEED_LO, committed[31:0]);
      apb_write(REG_SEED_HI, committed[63:32]);
      apb_write(REG_INDEX_CTRL, 32'h1);
      pclk_cycles(offset);
      pulse_apb_reset(2, 1'b0);
      model.clear();
      model.seed = '0;
      plan_clear('0);
      catalog.delete();
      cycles(CLEAR_CYCLES);
      wait_status_ready();
      expect_register(REG_SEED_ACTIVE_LO, 0);
      expect_register(REG_SEED_ACTIVE_HI, 0);
    end

    // CORE RESET ACROSS A STATUS TRANSFER
    // A first core reset sets the phase, since the core loads its first snapshot a fixed number of
    // cycles after it, and a handshake lasts at most 64 cycles. The second is swept over every
    // clk_core cycle from before that load until the core has seen the acknowledge fall, and the
    // register file must then resend the committed seed and report ready again.
    committed = random_seed();
    commit_seed(committed);
    for (int offset = STATUS_SWEEP_FIRST; offset <= STATUS_SWEEP_LAST; offset++) begin
      pulse_core_reset();
      cycles(offset);
      pulse_core_reset();
      wait_status_ready();
      expect_register(REG_SEED_ACTIVE_LO, committed[31:0]);
      expect_register(REG_SEED_ACTIVE_HI, committed[63:32]);
    end
    $display("%t resets: second rst_core_n swept from %0d to %0d cycles after the first", $realtime,
             STATUS_SWEEP_FIRST, STATUS_SWEEP_LAST);

    // APB RESET ACROSS A STATUS TRANSFER
    // The same phase, with presetn swept over every pclk cycle from the first snapshot load until
    // the seed resend that it calls for has ended. The first access after presetn starts at once,
    // a read of ID or a write of SEED_LO, and the registers must then read their reset values and
    // the core the zero seed.
    for (int offset = 0; offset <= APB_SWEEP_LAST; offset++) begin
      committed = random_seed();
      apb_write(REG_SEED_LO, committed[31:0]);
      apb_write(REG_SEED_HI, committed[63:32]);
      apb_write(REG_INDEX_CTRL, 32'h1);
      pclk_cycles(12);
      pulse_core_reset();
      cycles(SNAPSHOT_CYCLES);
      pclk_cycles(offset);
      staged = '0;
      if (offset % 2 == 0) begin
        pulse_apb_reset();
      end else begin
        pulse_apb_reset(2, 1'b0);
        staged[31:0] = $urandom;
        apb_access(1'b1, REG_SEED_LO, staged[31:0], data, slverr, 1'b1);
        if (slverr)
          fail("first APB write after presetn answered with pslverr");
      end
      wait_status_ready();
      expect_register(REG_SEED_ACTIVE_LO, 0);
      expect_register(REG_SEED_ACTIVE_HI, 0);
      expect_register(REG_SEED_LO, staged[31:0]);
      expect_register(REG_SEED_HI, 0);
      expect_register(REG_PWR_CTRL, 1, 32'h1);
    end
    model.seed = '0;
    plan_clear('0);
    catalog.delete();

    // TEST MODE IN RESET
    // test_mode overrides the power controls after their flops, so the rail is asked for in reset.
    @(posedge clk_core);
    #(period_ns * 0.3) rst_core_n = 1'b0;
    cycles(4);
    test_mode = 1'b1;
    cycles(2);
    repeat (16) begin
      if (pwr_sw_en !== 1'b1)
        fail("pwr_sw_en low in test mode");
      @(posedge clk_core);
    end
    test_mode = 1'b0;
    cycles(4);
    if (pwr_sw_en !== 1'b0)
      fail("pwr_sw_en high in reset once test mode ends");
    #(period_ns * 0.3) rst_core_n = 1'b1;
    wait_status_ready();

    committed = random_seed();
    commit_seed(committed);
    objects.delete();
    objects = {objects, fill_page(random_page(), 8, 200, 0, 16384)};
    wait_updates();
    mixed_requests(objects, 20);
    wait_quiet();

    // APB RESET WITH THE SEED UNCHANGED
    // The resent seed equals the core's, so the index must survive whatever clear toggle the core
    // saw last. Two rounds leave that toggle at each value.
    commit_seed('0);
    for (int round = 0; round < 2; round++) begin
      clear_index();
      catalog.delete();
      objects.delete();
      objects = {objects, fill_page(random_page(), 8, 200, 0, 16384)};
      wait_updates();
      pulse_apb_reset();
      wait_status_ready();
      foreach (objects[i])
        request_object(objects[i]);
      wait_quiet();
    end
    check_counters("apb reset, seed unchanged");
  endtask

  // A place in the page that no other object of the catalog overlaps
  function automatic int free_offset(bit [31:0] page, int length, int moving);
    int offset;
    bit overlap;
    repeat (200) begin
      offset = $urandom_range(PAGE_BYTES - length);
      overlap = 1'b0;
      foreach (catalog[i])
        if (i != moving && catalog[i].page == page && offset < int'(catalog[i].offset) + int'(catalog[i].length) &&
            int'(catalog[i].offset) < offset + length)
          overlap = 1'b1;
      if (!overlap)
        return offset;
    end
    fail("no free place in the page");
    return 0;
  endfunction

  // Rewrites some present objects to new places while requests run
  function automatic void index_refresh(int objects [$], int count);
    for (int i = 0; i < count; i++) begin
      int index;
      index = objects[$urandom_range(objects.size() - 1)];
      catalog[index].length = 10'($urandom_range(300, 1));
      catalog[index].offset = 14'(free_offset(catalog[index].page, catalog[index].length, index));
      queue_update(catalog[index].key, catalog[index].way, catalog[index].page, catalog[index].offset,
                   catalog[index].length);
    end
  endfunction

  // ERROR CASES
  task automatic test_errors();
    int objects [4][$];
    int overlapping [$];
    int clusters [$];
    int fitting [$];
    int traffic [$];
    bit [31:0] page;

    start_up(random_seed());
    for (int p = 0; p < 4; p++)
      objects[p] = {objects[p], fill_page(random_page(), 8, 200, 0, 16384)};
    page = random_page();
    for (int i = 0; i <= LANES; i++)
      overlapping.push_back(add_object(page, 96 + 4 * i, 200));
    page = random_page();
    for (int cluster = 0; cluster < 2; cluster++)
      for (int i = 0; i <= LANES; i++)
        clusters.push_back(add_object(page, 1000 + 2000 * cluster + 4 * i, 150 + 10 * i));
    page = random_page();
    fitting.push_back(add_object(page, 96, 200));
    fitting.push_back(add_object(page, 160, 40));
    fitting.push_back(add_object(page, 96, 50));
    wait_updates();

    // EARLY AND MISSING TLAST
    fabric_early_target = 2;
    fabric_missing_target = 2;
    for (int p = 0; p < 4; p++)
      request_page(objects[p], 1);
    wait_quiet();
    for (int p = 0; p < 4; p++)
      request_page(objects[p], 0);
    wait_quiet();
    check_counters("pd_tlast");

    // BEATS FOR NO READ
    fabric_stray_target = 3;
    cycles(40);
    request_page(objects[0], 0);
    wait_watch_beat_of(catalog[objects[0][0]].page, 20);
    fabric_stray_target = 6;
    wait_quiet();
    if (fabric_strays_accepted != 6)
      fail($sformatf("only %0d stray beats were taken", fabric_strays_accepted));
    check_counters("stray beats");

    // OVERLAPPING OBJECTS
    fabric_hold_data = 1'b1;
    foreach (overlapping[i])
      request_object(overlapping[i], 1);
    group_expected_errors[1] = 1;
    wait_requests();
    cycles(20);
    fabric_hold_data = 1'b0;
    wait_quiet();

    // ERRORS WITH SEVERAL TAGS
    // Every object of a cluster carries the same number of tags, so each refused object answers
    // exactly that many tags with error status, whichever object it is.
    fabric_in_order = 1'b1;
    for (int round = 0; round < 4; round++) begin
      int tags;
      tags = 3 + round % 2;
      tag_ones = (round < 2) ? 16'h4000 : 16'h0000;
      fabric_hold_data = 1'b1;
      foreach (clusters[i])
        repeat (tags)
          request_object(clusters[i], 2 + round);
      group_expected_errors[2 + round] = 2 * tags;
      group_tags[2 + round] = tags;
      wait_requests();
      cycles(20);
      fabric_hold_data = 1'b0;
      wait_quiet();
    end
    tag_ones = '0;

    // REFUSED OBJECT WITH FOUR TAGS
    // Misses wait in their queue while the error responses go out, and the response credits
    // run out on a slow object stream. Traffic follows on the rows just released.
    for (int p = 0; p < 4; p++)
      foreach (objects[p][i])
        traffic.push_back(objects[p][i]);
    for (int round = 0; round < 2; round++) begin
      fabric_hold_data = 1'b1;
      obj_ready_percent = round == 0 ? 100 : 15;
      request_cluster(overlapping, 4, 6 + round);
      repeat (6)
        request(absent_key());
      wait_requests();
      cycles(20);
      fabric_hold_data = 1'b0;
      wait_quiet();
      repeat (8)
        request_object(traffic[$urandom_range(traffic.size() - 1)]);
      wait_quiet();
    end
    obj_ready_percent = 100;
    fabric_in_order = 1'b0;

    // OVERLAP THAT FITS
    fabric_hold_data = 1'b1;
    foreach (fitting[i])
      request_object(fitting[i]);
    wait_requests();
    cycles(20);
    fabric_hold_data = 1'b0;
    wait_quiet();
    check_counters("overlap");

    // TRAFFIC AFTERWARDS
    fabric_interleave = 1'b1;
    fabric_gap_percent = 20;
    obj_ready_percent = 70;
    req_gap_percent = 30;
    mixed_requests(traffic, 200);
    wait_quiet();
  endtask

  task automatic wait_watch_beat_of(bit [31:0] page, int beat);
    watch_page = page;
    wait_watch_beat(beat);
    watch_page = 32'hFFFF_FFFF;
  endtask

  // RANDOM TRAFFIC
  bit polling = 0;
  int unsigned lookups_at_pclk [32];          // count_lookups at the last 32 pclk edges
  int pclk_edges = 0;

  always @(posedge pclk) begin
    lookups_at_pclk[pclk_edges % 32] = count_lookups;
    pclk_edges++;
  end

  // A LOOKUPS read must lie between the count 16 pclk cycles before the access and the count at
  // its end, and never fall below an earlier read, whichever snapshot it meets.
  task automatic poll_registers();
    bit [31:0] data;
    bit [31:0] last_lookups;
    bit slverr;
    int index;
    int start;
    last_lookups = 0;
    while (polling) begin
      index = $urandom_range(COUNTERS - 1);
      if ($urandom_range(1))
        index = COUNT_LOOKUPS;
      start = pclk_edges;
      apb_access(1'b0, REG_COUNTERS + 12'(4 * index), '0, data, slverr);
      if (slverr)
        fail("pslverr on a counter read");
      if (index == COUNT_LOOKUPS && start > 32) begin
        if (data < lookups_at_pclk[(start - 16) % 32] || data > count_lookups || data < last_lookups)
          fail($sformatf("LOOKUPS read %0d, counted %0d 16 pclk cycles before and %0d now, read %0d before",
                         data, lookups_at_pclk[(start - 16) % 32], count_lookups, last_lookups));
        last_lookups = data;
      end
      pclk_cycles($urandom_range(10));
    end
  endtask

  task automatic test_random();
    localparam int PAGES = 10;
    localparam int SWEEP_POINTS = 11;
    int objects [$];
    bit [31:0] pages [PAGES];
    int late [$];
    int forty [$];
    int index;
    int reads;
    int second_reads;
    bit [31:0] joins_before;
    bit [31:0] joins_after;
    bit [31:0] page_reads_before;
    bit [31:0] page_reads_after;
    bit [31:0] page;

    start_up(random_seed());
    foreach (pages[p]) begin
      pages[p] = random_page();
      objects = {objects, fill_page(pages[p], 16, 300, 0, 16384)};
    end
    wait_updates();

    // RANDOM MIX
    req_gap_percent = 30;
    upd_gap_percent = 40;
    obj_ready_percent = 60;
    fabric_ready_percent = 60;
    fabric_gap_percent = 25;
    fabric_interleave = 1'b1;
    fabric_latency_min = 0;
    fabric_latency_max = 60;
    polling = 1'b1;
    fork
      poll_registers();
    join_none
    for (int step = 0; step < 700; step++) begin
      int choice;
      choice = $urandom_range(99);
      if (choice < 70) begin
        request_object(objects[$urandom_range(objects.size() - 1)]);
      end else if (choice < 80) begin
        request(absent_key());
      end else if (choice < 92) begin
        index = objects[$urandom_range(objects.size() - 1)];
        catalog[index].page = pages[$urandom_range(PAGES - 1)];
        catalog[index].length = 10'($urandom_range(300, 1));
        catalog[index].offset = 14'(free_offset(catalog[index].page, catalog[index].length, index));
        queue_update(catalog[index].key, catalog[index].way, catalog[index].page, catalog[index].offset,
                     catalog[index].length);
      end else if (choice < 94) begin
        index = objects[$urandom_range(objects.size() - 1)];
        queue_update(catalog[index].key, catalog[index].way, catalog[index].page, 16000 + $urandom_range(383),
                     1023);
      end else if (choice < 96) begin
        index = objects[$urandom_range(objects.size() - 1)];
        queue_update(catalog[index].key, catalog[index].way, catalog[index].page, catalog[index].offset, 0);
      end else begin
        cycles($urandom_range(20));
      end
      while (request_queue.size() > 6 || update_queue.size() > 2)
        cycles(1);
    end
    wait_quiet(80000);
    polling = 1'b0;
    set_defaults();
    cycles(200);

    // LATE JOIN
    page = random_page();
    late.delete();
    late.push_back(add_object(page, 2 * BEAT_BYTES, 40));
    late.push_back(add_object(page, 400 * BEAT_BYTES + 7, 100));
    for (int distance = 1; distance <= 24; distance++)
      late.push_back(add_object(page, (20 * distance + 12) * BEAT_BYTES + 3, 60));
    wait_updates();
    watch_page = page;
    reads = watch_issues;
    request_object(late[0]);
    wait_watch_beat(5);
    request_object(late[1]);
    wait_requests();
    cycles(12);
    if (watch_issues != reads + 1)
      fail("a request far ahead of the stream did not join the open read");

    // JOIN AT THE MARGIN
    for (int distance = 1; distance <= 24; distance++) begin
      int start_beat;
      start_beat = 20 * distance + 12;
      wait_watch_beat(start_beat - distance);
      reads = watch_issues;
      request_object(late[distance + 1]);
      wait_requests();
      cycles(12);
      if (distance >= 14 && watch_issues != reads)
        fail($sformatf("request %0d beats ahead of the stream opened a new read", distance));
    end
    wait_quiet();
    $display("margin: %0d more reads of the page for 24 requests near the stream", watch_issues - 1);
    watch_page = 32'hFFFF_FFFF;

    // FORTY REQUESTS TO ONE PAGE
    forty = {forty, fill_page(random_page(), 40, 100, 0, 16384)};
    wait_updates();
    fabric_hold_data = 1'b1;
    foreach (forty[i])
      request_object(forty[i]);
    cycles(300);
    fabric_hold_data = 1'b0;
    wait_quiet();

    // WAY MOVED ON AN OPEN PAGE
    page = random_page();
    index = add_object(page, 1000, 100);
    wait_updates();
    for (int variant = 0; variant < 3; variant++) begin
      int offsets [3] = '{5000, 1000, 3000};
      int lengths [3] = '{300, 50, 100};
      fabric_hold_data = 1'b1;
      request_object(index);
      wait_requests();
      cycles(10);
      queue_update(catalog[index].key, catalog[index].way, page, offsets[variant], lengths[variant]);
      wait_updates();
      request_object(index);
      wait_requests();
      cycles(10);
      fabric_hold_data = 1'b0;
      wait_quiet();
      queue_update(catalog[index].key, catalog[index].way, page, 1000, 100);
      wait_updates();
    end

    // UPDATE BETWEEN JOINS
    index = add_object(random_page(), 64, 64);
    wait_updates();
    reads = fabric_reads_issued;
    fabric_hold_reads = 1'b1;
    request_object(index);
    wait_requests();
    cycles(10);
    catalog[index].offset = 96;
    catalog[index].length = 32;
    queue_update(catalog[index].key, catalog[index].way, catalog[index].page, 96, 32);
    wait_updates();
    request_object(index);
    wait_requests();
    cycles(10);
    fabric_hold_reads = 1'b0;
    wait_quiet();
    if (fabric_reads_issued - reads != 1)
      fail($sformatf("a request before and one after an update took %0d page reads", fabric_reads_issued - reads));

    // JOIN AT THE FIRST BEAT
    // The second request is accepted from 8 cycles before to 2 after beat 0. It may join only while
    // the first beat of the object keeps the margin over the accepted beats, otherwise it opens a read.
    index = add_object(random_page(), 64, 40);
    wait_updates();
    read_counter(COUNT_JOINS, joins_before);
    read_counter(COUNT_PAGE_READS, page_reads_before);
    second_reads = 0;
    for (int distance = -8; distance < SWEEP_POINTS - 8; distance++) begin
      int lookups;
      int started;
      int request_step;
      int beat_step;
      reads = fabric_reads_issued;
      fabric_hold_data = 1'b1;
      request_object(index);
      wait_requests();
      while (fabric_reads_issued == reads)
        cycles(1);
      cycles(20);

      // Both transfers follow their action at a falling edge by exactly two cycles
      lookups = count_lookups;
      started = fabric_reads_started;
      request_step = -1;
      beat_step = -1;
      for (int step = 0; step < 40 && (request_step < 0 || beat_step < 0); step++) begin
        @(negedge clk_core);
        if (request_step < 0 && count_lookups != lookups)
          request_step = step;
        if (beat_step < 0 && fabric_reads_started != started)
          beat_step = step;
        if (step == 8 + distance)
          request_object(index);
        if (step == 8)
          fabric_hold_data = 1'b0;
      end
      if (request_step - beat_step != distance)
        fail($sformatf("second request accepted %0d cycles after beat 0, aimed at %0d", request_step - beat_step,
                       distance));
      wait_quiet();
      second_reads += fabric_reads_issued - reads - 1;
      if (distance >= 0 && fabric_reads_issued - reads != 2)
        fail($sformatf("request accepted %0d cycles after beat 0 joined the read", distance));
      $display("first beat join: request %0d cycles from beat 0, %0d page reads", distance,
               fabric_reads_issued - reads);
    end
    read_counter(COUNT_JOINS, joins_after);
    read_counter(COUNT_PAGE_READS, page_reads_after);
    if (page_reads_after - page_reads_before != SWEEP_POINTS + second_reads)
      fail($sformatf("PAGE_READS rose by %0d over the sweep, %0d reads were issued",
                     page_reads_after - page_reads_before, SWEEP_POINTS + second_reads));
    if (joins_after - joins_before + second_reads != SWEEP_POINTS)
      fail($sformatf("JOINS rose by %0d and %0d second reads were issued for %0d second requests",
                     joins_after - joins_before, second_reads, SWEEP_POINTS));
  endtask

  // INTERLEAVED READS AT FULL RATE
  // The reads are issued with their beats held, then the fabric sends one beat of each read in
  // turn, in the order issued, with pd_tvalid high throughout. Every beat must be taken in the
  // cycle it is offered, since none has more objects that start or end than there are lanes.
  // With host_stalled set, obj_tready stays low until every read has streamed, so no lane credit
  // comes back while the beats pass.
  task automatic stream_in_turn(string label, int objects [$], int reads_wanted, bit host_stalled = 1'b0);
    int reads;
    int beats;
    int offered;
    int refused;
    int idle;
    longint release_cycle;
    longint refused_at [$];
    string cycles_text;

    reads = fabric_reads_issued;
    fabric_hold_data = 1'b1;
    foreach (objects[i])
      request_object(objects[i]);
    wait_requests();
    cycles(20);
    count_reads(reads, reads_wanted, label);

    if (host_stalled)
      obj_ready_percent = 0;
    fabric_rotate = 1'b1;
    fabric_hold_data = 1'b0;
    release_cycle = cycle;
    beats = fabric_beats_accepted;
    offered = 0;
    refused = 0;
    idle = 0;
    // Sampled after the fabric has driven the beat for the next edge
    for (int waited = 0; fabric_open_reads > 0 && waited < 4 * BEATS_PER_PAGE * LANES; waited++) begin
      @(negedge clk_core);
      #(period_ns * 0.1);
      if (pd_tvalid) begin
        offered++;
        if (pd_tready !== 1'b1) begin
          refused++;
          refused_at.push_back(cycle - release_cycle);
        end
      end else if (offered > 0 && fabric_open_reads > 0) begin
        idle++;
      end
    end
    obj_ready_percent = 100;
    if (fabric_open_reads > 0)
      fail($sformatf("%s: %0d reads still open", label, fabric_open_reads));
    if (idle > 0)
      fail($sformatf("%s: the fabric left pd_tvalid low in %0d cycles", label, idle));

    cycles_text = "";
    foreach (refused_at[i])
      if (i < 12)
        cycles_text = {cycles_text, $sformatf(" %0d", refused_at[i])};
    $display("%t %s: %0d beats in %0d offered cycles, pd_tready low in %0d", $realtime, label,
             fabric_beats_accepted - beats, offered, refused);
    if (refused > 0)
      fail($sformatf("%s: pd_tready low in %0d cycles with a beat offered, at cycles%s after the release",
                     label, refused, cycles_text));
    wait_quiet();
    fabric_rotate = 1'b0;
  endtask

  task automatic test_interleave();
    bit [31:0] first;
    bit [31:0] second;
    bit [31:0] third;
    int objects [$];
    bit [31:0] errors_before;
    bit [31:0] errors_after;

    start_up(random_seed());
    read_counter(COUNT_OBJECT_ERRORS, errors_before);

    // HAND-OVERS WITH THREE READS
    // Nine objects of 100 bytes back to back in the first page, so beats 5, 8, 11, 14, 17, 20, 24
    // and 27 each end one object and start the next, while the other two pages each hold one
    // object over beats 2 to 33.
    first = random_page();
    second = random_page();
    third = random_page();
    objects.delete();
    for (int i = 0; i < 9; i++)
      objects.push_back(add_object(first, 69 + 100 * i, 100));
    objects.push_back(add_object(second, 64, 1023));
    objects.push_back(add_object(third, 64, 1023));
    wait_updates();
    stream_in_turn("hand-overs with three reads", objects, LANES);

    // ONE-BEAT OBJECTS WITH TWO LANES HELD
    // Two objects in beat 5 and three in beat 9 of the first page
    first = random_page();
    second = random_page();
    third = random_page();
    objects.delete();
    objects.push_back(add_object(first, 164, 8));
    objects.push_back(add_object(first, 176, 8));
    objects.push_back(add_object(first, 292, 6));
    objects.push_back(add_object(first, 300, 6));
    objects.push_back(add_object(first, 310, 6));
    objects.push_back(add_object(second, 64, 1023));
    objects.push_back(add_object(third, 64, 1023));
    wait_updates();
    stream_in_turn("one-beat objects with two lanes held", objects, LANES);

    // THREE OBJECTS IN A BEAT WITH ONE LANE HELD
    // Three one-beat objects in beat 5, and in beat 10 one object ends, one lies within it and one
    // starts, while the second page holds one object over beats 2 to 33.
    first = random_page();
    second = random_page();
    objects.delete();
    objects.push_back(add_object(first, 164, 4));
    objects.push_back(add_object(first, 172, 4));
    objects.push_back(add_object(first, 180, 4));
    objects.push_back(add_object(first, 300, 40));
    objects.push_back(add_object(first, 344, 4));
    objects.push_back(add_object(first, 348, 40));
    objects.push_back(add_object(second, 64, 1023));
    wait_updates();
    stream_in_turn("three objects in a beat with one lane held", objects, 2);

    // CROWDED BEATS WITH TWO LANES HELD
    // Three objects of 5 bytes in every third beat from beat 4 to 28 of the first page, so each of
    // those beats puts a whole object on a held lane, behind the object that holds it. Nine of
    // them take more object slots than a lane has, yet their beats are far from filling it.
    first = random_page();
    second = random_page();
    third = random_page();
    objects.delete();
    for (int beat = 4; beat <= 28; beat += 3)
      for (int i = 0; i < 3; i++)
        objects.push_back(add_object(first, BEAT_BYTES * beat + 10 * i, 5));
    objects.push_back(add_object(second, 64, 1023));
    objects.push_back(add_object(third, 64, 1023));
    wait_updates();
    stream_in_turn("crowded beats with two lanes held", objects, LANES);

    // CROWDED BEATS WITH ONE LANE HELD
    first = random_page();
    second = random_page();
    objects.delete();
    for (int beat = 4; beat <= 28; beat += 3)
      for (int i = 0; i < 3; i++)
        objects.push_back(add_object(first, BEAT_BYTES * beat + 10 * i, 5));
    objects.push_back(add_object(second, 64, 1023));
    wait_updates();
    stream_in_turn("crowded beats with one lane held", objects, 2);

    read_counter(COUNT_OBJECT_ERRORS, errors_after);
    if (errors_after != errors_before)
      fail($sformatf("OBJECT_ERRORS went from %0d to %0d", errors_before, errors_after));
  endtask

  // FULL LANE
  // With obj_tready low, five objects handed over on one lane spend its beat credits to exactly
  // zero. The objects behind them must go to the two other lanes, and since those have room, no beat
  // may be held back.
  task automatic test_full_lane();
    bit [31:0] page;
    int objects [$];
    bit [31:0] errors_before;
    bit [31:0] errors_after;

    start_up(random_seed());
    read_counter(COUNT_OBJECT_ERRORS, errors_before);
    page = random_page();

    // Chain of 32, 32, 32, 27 and 8 beat credits, each object starting in the end beat of the last.
    // Three beats of the first object leave the lane for the arbiter's FIFO and output register,
    // which returns their credits, so the chain spends the lane's 131 exactly.
    objects.push_back(add_object(page, 69, 1023));          // beats 2 to 34
    objects.push_back(add_object(page, 1096, 1000));        // 34 to 65
    objects.push_back(add_object(page, 2100, 1000));        // 65 to 96
    objects.push_back(add_object(page, 3101, 854));         // 96 to 123
    objects.push_back(add_object(page, 3956, 250));         // 123 to 131

    // Starts behind the chain's end in beat 131, where the empty lane must not be offered a hand-over
    objects.push_back(add_object(page, 4207, 270));         // 131 to 139

    // Whole objects once only the two other lanes have room, at most two a beat
    objects.push_back(add_object(page, 4484, 8));           // beat 140
    objects.push_back(add_object(page, 4644, 10));          // 145
    objects.push_back(add_object(page, 4660, 10));
    objects.push_back(add_object(page, 4804, 6));           // 150
    objects.push_back(add_object(page, 4820, 6));
    objects.push_back(add_object(page, 4964, 8));           // 155
    objects.push_back(add_object(page, 4980, 100));         // 155 to 158
    objects.push_back(add_object(page, 5124, 10));          // 160
    objects.push_back(add_object(page, 5140, 10));
    wait_updates();
    stream_in_turn("full lane", objects, 1, 1'b1);

    read_counter(COUNT_OBJECT_ERRORS, errors_after);
    if (errors_after != errors_before)
      fail($sformatf("OBJECT_ERRORS went from %0d to %0d", errors_before, errors_after));
  endtask

  // SPENT LANE
  // With obj_tready low, objects go to the lanes in turn, so every third one takes the same lane.
  // Four objects of 32 aligned beats spend that lane's 128 credits to exactly zero, while the
  // objects of two beats on the other lanes fill the arbiter's FIFO and output register and take
  // every credit that comes back. The whole objects behind them must skip the spent lane, so no
  // beat may be held back. The round is run once for each lane.
  task automatic test_spent_lane();
    bit [31:0] page;
    int objects [$];
    int offset;
    bit [31:0] errors_before;
    bit [31:0] errors_after;

    for (int spent = 0; spent < LANES; spent++) begin
      start_up(random_seed());
      read_counter(COUNT_OBJECT_ERRORS, errors_before);
      page = random_page();
      objects.delete();
      offset = 0;

      // Whole objects ahead of the rounds turn the lanes so that the large objects take lane 'spent'
      for (int lead = 0; lead < (spent + 1) % LANES; lead++) begin
        objects.push_back(add_object(page, offset, 8));
        offset += 32;
      end

      // Each round starts in the beat after the last one ended
      for (int round = 0; round < 4; round++) begin
        for (int other = 1; other < LANES; other++) begin
          objects.push_back(add_object(page, offset, 64));
          offset += 64;
        end
        objects.push_back(add_object(page, offset, 1023));
        offset += 1024;
      end

      for (int tail = 0; tail < 2 * LANES; tail++) begin
        objects.push_back(add_object(page, offset, 8));
        offset += 32;
      end
      wait_updates();
      stream_in_turn($sformatf("spent lane %0d", spent), objects, 1, 1'b1);

      read_counter(COUNT_OBJECT_ERRORS, errors_after);
      if (errors_after != errors_before)
        fail($sformatf("OBJECT_ERRORS went from %0d to %0d", errors_before, errors_after));
    end
  endtask

  // SPACE BEHIND A HELD OBJECT
  // Three reads each hold an object over beats 2 to 33 and stop after beat 3, so each object takes
  // its space on a lane of its own. In each session one read streams while the others stay held.
  // Its own held object completes, and then each of its object beats brings three one-beat objects,
  // one for its lane, now open, and one behind each of the two held objects. The read then starts a
  // second object over beats 240 to 271, which only its own lane can take, and stops in beat 268.
  // The reads stream in the order 0, 1, 2, 0, so on every lane whole objects lie behind a held
  // object, and their beats come back after it has been read while the lane takes whole objects of
  // its own read. Each session's whole objects start once the read's held object has been sent,
  // since the object stream takes 32 cycles for it and would otherwise fill every object slot.
  // A lane has room for 96 beats behind a held object of 32. Up to 88 behind every held object, each
  // beat must be taken when offered. The last session takes one lane past 96, where a beat may wait,
  // which is only counted. Every read is then released, and once all is answered a power-down must
  // pass DRAIN, which waits for every lane credit.
  // The descriptors cannot hold every object at once, so objects are requested in batches, and the
  // fabric holds the streaming read short of each batch until its requests have been decided.
  function automatic bit answer_pending(bit [63:0] key);
    foreach (expected[tag])
      if (expected[tag].key == key)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic test_behind_space();
    localparam int SESSIONS = 4;
    localparam int SPACING = 4;
    localparam int BATCH = 5;                      // object beats
    localparam int CALM = 88;                      // objects behind a held object
    localparam int SECOND_START = 240;
    localparam int SECOND_HELD = 268;
    localparam int STREAMER [SESSIONS] = '{0, 1, 2, 0};
    localparam int FIRST_BEAT [SESSIONS] = '{36, 36, 36, 276};
    localparam int OBJECT_BEATS [SESSIONS] = '{44, 44, 44, 59};
    bit [31:0] pages [LANES];
    int first_long [LANES];
    int second_long [LANES];
    int behind [LANES];
    int session_objects [SESSIONS][$];
    int beats_before;
    int calm_offered;
    int calm_refused;
    int crowded_offered;
    int crowded_refused;
    bit crowded;
    bit streaming;
    bit [31:0] errors_before;
    bit [31:0] errors_after;

    start_up(random_seed());
    read_counter(COUNT_OBJECT_ERRORS, errors_before);
    foreach (pages[r]) begin
      pages[r] = random_page();
      first_long[r] = add_object(pages[r], 64, 1023);
      second_long[r] = add_object(pages[r], BEAT_BYTES * SECOND_START, 1023);
      behind[r] = 0;
    end
    for (int s = 0; s < SESSIONS; s++)
      for (int k = 0; k < OBJECT_BEATS[s]; k++)
        for (int i = 0; i < 3; i++)
          session_objects[s].push_back(add_object(pages[STREAMER[s]],
                                                  BEAT_BYTES * (FIRST_BEAT[s] + SPACING * k) + 11 * i,
                                                  4 + (k + 2 * i) % 7));
    wait_updates();

    // FIRST OBJECTS TAKE THEIR SPACE
    fabric_rotate = 1'b1;
    foreach (pages[r]) begin
      fabric_held_page[r] = pages[r];
      fabric_held_from[r] = 4;
    end
    beats_before = fabric_beats_accepted;
    foreach (pages[r])
      request_object(first_long[r]);
    foreach (pages[r])
      request_object(second_long[r]);
    wait_requests();
    for (int waited = 0; fabric_beats_accepted - beats_before < 4 * LANES; waited++) begin
      if (waited > 2000) begin
        fail($sformatf("behind space: %0d beats taken before the sessions, expected %0d",
                       fabric_beats_accepted - beats_before, 4 * LANES));
        break;
      end
      cycles(1);
    end

    calm_offered = 0;
    calm_refused = 0;
    crowded_offered = 0;
    crowded_refused = 0;
    crowded = 1'b0;
    streaming = 1'b1;
    fork
      // SESSIONS
      begin
        for (int s = 0; s < SESSIONS; s++) begin
          int reader;
          int most;
          int calm_last;                           // last object beat with at most CALM behind
          bit [63:0] own;
          reader = STREAMER[s];
          watch_page = pages[reader];
          behind[reader] = 0;
          most = 0;
          foreach (behind[r])
            if (r != reader && behind[r] > most)
              most = behind[r];
          calm_last = CALM - most - 1;

          // The streaming read's held object leaves first, 32 beats in a row, so that the whole
          // objects behind it do not wait for the object stream
          own = catalog[s < LANES ? first_long[reader] : second_long[reader]].key;
          fabric_held_from[reader] = FIRST_BEAT[s] - 2;
          for (int waited = 0; answer_pending(own); waited++) begin
            if (waited > 2000) begin
              fail($sformatf("behind space: held object of read %0d not answered in session %0d", reader, s));
              break;
            end
            cycles(1);
          end

          for (int first = 0; first < OBJECT_BEATS[s]; first += BATCH) begin
            int last;
            last = first + BATCH < OBJECT_BEATS[s] ? first + BATCH : OBJECT_BEATS[s];
            for (int i = 3 * first; i < 3 * last; i++)
              request_object(session_objects[s][i]);
            wait_requests();
            cycles(8);
            if (!crowded && last - 1 > calm_last) begin
              if (calm_last >= first)
                fabric_held_from[reader] = FIRST_BEAT[s] + SPACING * calm_last + 1;
              wait_watch_beat(fabric_held_from[reader]);
              crowded = 1'b1;
            end
            fabric_held_from[reader] = FIRST_BEAT[s] + SPACING * (last - 1) + 1;
          end

          foreach (behind[r])
            if (r != reader)
              behind[r] += OBJECT_BEATS[s];
          if (s < SESSIONS - 1)
            fabric_held_from[reader] = SECOND_HELD;
          wait_watch_beat(fabric_held_from[reader]);
          crowded = 1'b0;
        end
        streaming = 1'b0;
      end

      // BEATS REFUSED
      // Sampled after the fabric has driven the beat for the next edge
      while (streaming) begin
        @(negedge clk_core);
        #(period_ns * 0.1);
        if (pd_tvalid && !crowded) begin
          calm_offered++;
          if (pd_tready !== 1'b1)
            calm_refused++;
        end else if (pd_tvalid) begin
          crowded_offered++;
          if (pd_tready !== 1'b1)
            crowded_refused++;
        end
      end
    join

    $display("%t behind space: pd_tready low in %0d of %0d offered cycles with up to %0d objects behind a held one, in %0d of %0d with more",
             $realtime, calm_refused, calm_offered, CALM, crowded_refused, crowded_offered);
    if (calm_refused > 0)
      fail($sformatf("behind space: pd_tready low in %0d cycles with a beat offered and at most %0d objects behind a held one",
                     calm_refused, CALM));

    foreach (fabric_held_from[r])
      fabric_held_from[r] = BEATS_PER_PAGE;
    wait_quiet();
    fabric_rotate = 1'b0;
    watch_page = 32'hFFFF_FFFF;

    read_counter(COUNT_OBJECT_ERRORS, errors_after);
    if (errors_after != errors_before)
      fail($sformatf("OBJECT_ERRORS went from %0d to %0d", errors_before, errors_after));
    power_down_and_up();
  endtask

  // VALID OUTPUTS IN RESET
  // A miss waits on the object stream with obj_tready low and a page read on prd with prd_ready
  // low. rst_core_n then falls at a different point of the cycle in each round and stays low for
  // six edges with both ready inputs unchanged. Every valid and ready output must be low at each
  // of those edges.
  task automatic test_reset_valid();
    localparam int ROUNDS = 8;
    localparam int RESET_EDGES = 6;
    bit [63:0] committed;
    int object;
    int edges;
    int high;
    int obj_high;
    int prd_high;
    int ready_high;
    real fall;

    committed = random_seed();
    start_up(committed);
    edges = reset_edges;
    high = reset_edges_high;
    obj_high = reset_obj_tvalid_high;
    prd_high = reset_prd_valid_high;
    ready_high = reset_ready_high;
    for (int round = 0; round < ROUNDS; round++) begin
      catalog.delete();
      plan_clear(committed);
      object = add_object(random_page(), $urandom_range(16000), $urandom_range(300, 1));
      wait_updates();

      // WAITING TRANSFERS
      obj_ready_percent = 0;
      fabric_hold_reads = 1'b1;
      request(absent_key());
      request_object(object);
      wait_requests();
      for (int waited = 0; (obj_tvalid !== 1'b1 || prd_valid !== 1'b1) && waited < 200; waited++)
        cycles(1);
      if (obj_tvalid !== 1'b1 || prd_valid !== 1'b1)
        fail($sformatf("round %0d: obj_tvalid %b and prd_valid %b before the reset, both expected high", round,
                       obj_tvalid, prd_valid));

      // RESET
      fall = (round + 0.5) / ROUNDS;
      watch_reset_outputs = 1'b1;
      @(posedge clk_core);
      #(period_ns * fall) rst_core_n = 1'b0;
      repeat (RESET_EDGES) @(posedge clk_core);
      #(period_ns * 0.3) rst_core_n = 1'b1;
      watch_reset_outputs = 1'b0;

      obj_ready_percent = 100;
      fabric_hold_reads = 1'b0;
      catalog.delete();
      plan_clear(committed);
      wait_status_ready();
    end

    edges = reset_edges - edges;
    high = reset_edges_high - high;
    obj_high = reset_obj_tvalid_high - obj_high;
    prd_high = reset_prd_valid_high - prd_high;
    ready_high = reset_ready_high - ready_high;
    $display("%t reset_valid: %0d resets, %0d edges with rst_core_n low, outputs high at %0d (obj_tvalid %0d, prd_valid %0d, a ready %0d)",
             $realtime, ROUNDS, edges, high, obj_high, prd_high, ready_high);
    if (edges != ROUNDS * RESET_EDGES)
      fail($sformatf("%0d edges seen with rst_core_n low in %0d resets of %0d edges", edges, ROUNDS, RESET_EDGES));
    if (high > 0)
      fail($sformatf("valid or ready high at %0d of %0d edges with rst_core_n low (obj_tvalid %0d, prd_valid %0d, a ready %0d)",
                     high, edges, obj_high, prd_high, ready_high));

    // SERVICE AFTER THE RESETS
    object = add_object(random_page(), $urandom_range(16000), $urandom_range(300, 1));
    wait_updates();
    request(absent_key());
    request_object(object);
  endtask

  // JOINS OF A QUEUED READ
  // Three reads of other pages are issued and hold every read slot, so the read of the page that
  // the first request opens waits in the queue. Requests for objects in its beats 0 and 1 then
  // arrive while it has taken no beat, and must join it.
  task automatic test_queued_join();
    int others [LANES];
    int late;
    int first;
    int second;
    int reads;
    int issues;
    int lookups;
    longint first_accept;
    longint last_accept;
    bit [31:0] page;
    bit [31:0] joins_before;
    bit [31:0] joins_after;
    bit [31:0] page_reads_before;
    bit [31:0] page_reads_after;

    start_up(random_seed());
    foreach (others[i])
      others[i] = add_object(random_page(), BEAT_BYTES * $urandom_range(40, 2) + $urandom_range(31),
                             $urandom_range(300, 1));
    page = random_page();
    late = add_object(page, 163, 20);
    first = add_object(page, 5, 12);
    second = add_object(page, 37, 12);
    wait_updates();
    read_counter(COUNT_JOINS, joins_before);
    read_counter(COUNT_PAGE_READS, page_reads_before);
    watch_page = page;
    issues = watch_issues;
    reads = fabric_reads_issued;

    // READ SLOTS FILLED
    fabric_hold_data = 1'b1;
    foreach (others[i])
      request_object(others[i]);
    wait_requests();
    cycles(20);
    count_reads(reads, LANES, "three pages with their beats held");

    // QUEUED READ AND ITS JOINS
    request_object(late);
    wait_requests();
    cycles(10);
    if (fabric_reads_issued - reads != LANES || prd_valid === 1'b1)
      fail($sformatf("read of page %h not queued (%0d reads issued, prd_valid %b)", page,
                     fabric_reads_issued - reads, prd_valid));
    lookups = count_lookups;
    first_accept = -1;
    last_accept = -1;
    request_object(first);
    request_object(second);
    request_object(first);
    for (int waited = 0; count_lookups < lookups + 3 && waited < 100; waited++) begin
      @(negedge clk_core);
      if (first_accept < 0 && count_lookups > lookups)
        first_accept = cycle;
      last_accept = cycle;
    end
    if (last_accept - first_accept != 2)
      fail($sformatf("three requests accepted over %0d cycles, expected on consecutive cycles",
                     last_accept - first_accept + 1));
    cycles(20);
    fabric_hold_data = 1'b0;
    wait_quiet();

    read_counter(COUNT_JOINS, joins_after);
    read_counter(COUNT_PAGE_READS, page_reads_after);
    $display("%t queued_join: page %h read %0d times, PAGE_READS up %0d, JOINS up %0d", $realtime, page,
             watch_issues - issues, page_reads_after - page_reads_before, joins_after - joins_before);
    if (watch_issues - issues != 1 || page_reads_after - page_reads_before != LANES + 1 ||
        joins_after - joins_before != 3)
      fail($sformatf("page %h read %0d times (PAGE_READS up %0d, JOINS up %0d), expected once (up %0d, JOINS up 3)",
                     page, watch_issues - issues, page_reads_after - page_reads_before,
                     joins_after - joins_before, LANES + 1));
    watch_page = 32'hFFFF_FFFF;

    // JOIN AROUND THE ISSUE
    // The read is opened with no other read in flight and beat 0 follows its issue at once. A
    // request for the object in beat 0 is accepted 1 to 10 cycles after the one that opened the
    // read, with misses between them, so its decision meets the read queued, in the cycle of its
    // issue and after. Whether it joins or opens a read, every response must come with its data.
    fabric_latency_min = 0;
    fabric_latency_max = 0;
    for (int distance = 1; distance <= 10; distance++) begin
      reads = fabric_reads_issued;
      lookups = count_lookups;
      first_accept = -1;
      last_accept = -1;
      request_object(late);
      repeat (distance - 1)
        request(absent_key());
      request_object(first);
      for (int waited = 0; count_lookups < lookups + distance + 1 && waited < 100; waited++) begin
        @(negedge clk_core);
        if (first_accept < 0 && count_lookups > lookups)
          first_accept = cycle;
        last_accept = cycle;
      end
      if (last_accept - first_accept != distance)
        fail($sformatf("request for beat 0 accepted %0d cycles after the one that opened the read, aimed at %0d",
                       last_accept - first_accept, distance));
      wait_quiet();
      $display("queued_join: request for beat 0 accepted %0d cycles after the read was opened, %0d page reads",
               last_accept - first_accept, fabric_reads_issued - reads);
    end
  endtask

  // HELD READS AT FULL RATE
  // Each held read has an object over beats 2 to 33 and stops after beat 3, so its lane holds an
  // object of a read that is still arriving. The crowded read then brings three one-beat objects
  // in every fourth beat from 4 to 508, and with the object stream taking every object each of its
  // beats must be taken when offered. The descriptors cannot hold all 381 objects, so they are
  // requested in batches of six crowded beats, and the crowded read is held after each batch until
  // the next batch has joined it. The held reads go on only once beat 508 has been taken.
  task automatic held_rate_round(string label, int held_reads);
    localparam int FIRST = 4;
    localparam int SPACING = 4;
    localparam int LAST = 508;
    localparam int BATCH = 6;                      // crowded beats
    localparam int CROWDED_BEATS = (LAST - FIRST) / SPACING + 1;
    bit [31:0] crowded_page;
    int held_objects [$];
    int crowded_objects [$];
    int crowded_id;
    int reads;
    int sent;
    int beats_before;
    int offered;
    int refused;
    int idle;
    int refused_at [$];
    longint release_cycle;
    bit streaming;
    string beats_text;

    crowded_page = random_page();
    for (int r = 0; r < held_reads; r++)
      held_objects.push_back(add_object(random_page(), 64, 1023));
    for (int beat = FIRST; beat <= LAST; beat += SPACING)
      for (int i = 0; i < 3; i++)
        crowded_objects.push_back(add_object(crowded_page, BEAT_BYTES * beat + 10 * i, 5));
    wait_updates();

    // HELD OBJECTS TAKE THEIR LANES
    fabric_rotate = 1'b1;
    foreach (held_objects[r]) begin
      fabric_held_page[r] = catalog[held_objects[r]].page;
      fabric_held_from[r] = 4;
    end
    fabric_held_page[held_reads] = crowded_page;
    fabric_held_from[held_reads] = 0;
    reads = fabric_reads_issued;
    sent = objects_sent;
    beats_before = fabric_beats_accepted;
    foreach (held_objects[r])
      request_object(held_objects[r]);
    for (int i = 0; i < 3 * BATCH; i++)
      request_object(crowded_objects[i]);
    wait_requests();
    for (int waited = 0; fabric_beats_accepted - beats_before < 4 * held_reads ||
                         fabric_reads_issued - reads < held_reads + 1; waited++) begin
      if (waited > 2000) begin
        fail($sformatf("%s: %0d reads issued and %0d beats taken before the crowded read, expected %0d and %0d",
                       label, fabric_reads_issued - reads, fabric_beats_accepted - beats_before,
                       held_reads + 1, 4 * held_reads));
        break;
      end
      cycles(1);
    end
    cycles(8);
    crowded_id = -1;
    foreach (read_open[id])
      if (read_open[id] && read_page[id] == crowded_page)
        crowded_id = id;
    if (crowded_id < 0)
      fail($sformatf("%s: no read of the crowded page %h open", label, crowded_page));

    offered = 0;
    refused = 0;
    idle = 0;
    release_cycle = cycle;
    streaming = 1'b1;
    fork
      // BATCHES
      begin
        for (int first = 0; first < CROWDED_BEATS; first += BATCH) begin
          int last;
          last = first + BATCH < CROWDED_BEATS ? first + BATCH : CROWDED_BEATS;
          if (first > 0) begin
            for (int i = 3 * first; i < 3 * last; i++)
              request_object(crowded_objects[i]);
            wait_requests();
            cycles(8);
          end
          release_cycle = cycle;
          fabric_held_from[held_reads] = FIRST + SPACING * (last - 1) + 1;
          wait_watch_beat_of(crowded_page, fabric_held_from[held_reads]);
        end
        streaming = 1'b0;
      end

      // CROWDED BEATS OFFERED
      // Sampled after the fabric has driven the beat for the next edge. The fabric needs two
      // edges after a release to offer the first beat.
      while (streaming) begin
        @(negedge clk_core);
        #(period_ns * 0.1);
        if (crowded_id < 0)
          continue;
        if (pd_tvalid && pd_tid == crowded_id) begin
          offered++;
          if (pd_tready !== 1'b1) begin
            refused++;
            refused_at.push_back(read_beats[crowded_id]);
          end
        end else if (!pd_tvalid && cycle > release_cycle + 1 &&
                     read_beats[crowded_id] < fabric_held_from[held_reads]) begin
          idle++;
        end
      end
    join

    foreach (fabric_held_from[r])
      fabric_held_from[r] = BEATS_PER_PAGE;
    wait_quiet();
    fabric_rotate = 1'b0;

    beats_text = "";
    foreach (refused_at[i])
      if (i < 12)
        beats_text = {beats_text, $sformatf(" %0d", refused_at[i])};
    $display("%t %s: %0d beats of the crowded read taken in %0d offered cycles, pd_tready low in %0d%s",
             $realtime, label, offered - refused, offered, refused,
             refused > 0 ? $sformatf(" from beat %0d", refused_at[0]) : "");
    if (refused > 0)
      fail($sformatf("%s: pd_tready low in %0d cycles with a beat of the crowded read offered, at its beats%s",
                     label, refused, beats_text));
    if (offered - refused != LAST + 1)
      fail($sformatf("%s: %0d beats of the crowded read taken up to beat %0d, expected %0d", label,
                     offered - refused, LAST, LAST + 1));
    if (idle > 0)
      fail($sformatf("%s: the fabric left pd_tvalid low in %0d cycles of a batch", label, idle));
    count_reads(reads, held_reads + 1, label);
    if (objects_sent - sent != held_reads + 3 * CROWDED_BEATS)
      fail($sformatf("%s: %0d objects sent, expected %0d", label, objects_sent - sent,
                     held_reads + 3 * CROWDED_BEATS));
  endtask

  task automatic test_held_rate();
    bit [31:0] errors_before;
    bit [31:0] errors_after;

    start_up(random_seed());
    read_counter(COUNT_OBJECT_ERRORS, errors_before);
    held_rate_round("held rate with two reads held", 2);
    held_rate_round("held rate with one read held", 1);

    read_counter(COUNT_OBJECT_ERRORS, errors_after);
    if (errors_after != errors_before)
      fail($sformatf("OBJECT_ERRORS went from %0d to %0d", errors_before, errors_after));
  endtask

  // HELD CHAINS
  // Two reads each carry a chain of long objects from beat 2, each object starting in the beat
  // where the last one ends, so every hand-over keeps the chain on its lane. A third read brings
  // three one-beat objects in every second beat from beat 4, one for each lane, so each beat puts
  // a whole object behind every object held by another read. The reads are held and resumed in
  // steps, and the crowded beats let through between the steps set where a lane's allocator
  // stands when the next object of a chain takes its space:
  // - the taking chain resumes after a few crowded beats, so its second object is placed ahead
  //   of the hole of its first and takes that hole over once the first has been read
  // - the passing chain resumes once its lane's allocator lies less than 32 beats short of its
  //   hole, so its second object is placed past the hole
  // - the passing chain then closes its second object a few beats short of the allocator's next
  //   pass over the hole, and in the second round hands over to a third object
  // - the taking chain runs to its end, so its third object is placed ahead of a hole
  // Each chain has a last object far behind, which takes its space with no whole object behind
  // it, and every chain object is requested once or twice. The object stream runs at 40 to 100%
  // in each step. The counts rest on one whole object a lane in each crowded beat, which a slow
  // object stream can upset, so a seed may miss one of the cases.
  localparam int CHAIN_CROWD_FIRST = 4;
  localparam int CHAIN_CROWD_BEATS = 160;
  localparam int CHAIN_BATCH = 8;                  // crowded beats

  function automatic int aligned_beats(int index);
    return (int'(catalog[index].length) + BEAT_BYTES - 1) / BEAT_BYTES;
  endfunction

  function automatic int first_beat(int index);
    return int'(catalog[index].offset) / BEAT_BYTES;
  endfunction

  function automatic int last_beat(int index);
    return (int'(catalog[index].offset) + int'(catalog[index].length) - 1) / BEAT_BYTES;
  endfunction

  // A link never ends on a beat boundary, so the next object starts in its end beat
  function automatic index_list_t add_chain(bit [31:0] page, int lengths [$]);
    index_list_t chain;
    int offset;
    int length;
    offset = 2 * BEAT_BYTES + $urandom_range(20);
    foreach (lengths[i]) begin
      length = lengths[i];
      if ((offset + length) % BEAT_BYTES == 0)
        length--;
      chain.push_back(add_object(page, offset, length));
      offset += length;
    end
    return chain;
  endfunction

  // Requests the crowded objects up to crowded beat 'upto', a batch ahead of their read, and lets
  // the read run to that beat
  task automatic crowd_to(bit [31:0] page, int slot, int objects [$], ref int asked, ref int done,
                          input int upto);
    if (upto > CHAIN_CROWD_BEATS)
      upto = CHAIN_CROWD_BEATS;
    while (done < upto) begin
      int last;
      last = done + CHAIN_BATCH < upto ? done + CHAIN_BATCH : upto;
      if (last > asked) begin
        for (int i = 3 * asked; i < 3 * last; i++)
          request_object(objects[i]);
        asked = last;
        wait_requests();
        cycles(8);
      end
      fabric_held_from[slot] = CHAIN_CROWD_FIRST + 2 * (last - 1) + 1;
      wait_watch_beat_of(page, fabric_held_from[slot]);
      done = last;
    end
  endtask

  task automatic resume_chain(bit [31:0] page, int slot, int beat);
    obj_ready_percent = $urandom_range(100, 40);
    fabric_held_from[slot] = beat;
    wait_watch_beat_of(page, beat);
    obj_ready_percent = $urandom_range(100, 40);
  endtask

  task automatic test_held_chains();
    localparam int ROUNDS = 2;
    localparam int CROWD_SLOT = 2;
    bit [31:0] crowd_page;
    int crowd_objects [$];
    bit [31:0] errors_before;
    bit [31:0] errors_after;

    start_up(random_seed());
    read_counter(COUNT_OBJECT_ERRORS, errors_before);
    crowd_page = random_page();
    for (int k = 0; k < CHAIN_CROWD_BEATS; k++)
      for (int i = 0; i < 3; i++)
        crowd_objects.push_back(add_object(crowd_page, BEAT_BYTES * (CHAIN_CROWD_FIRST + 2 * k) + 10 * i,
                                           $urandom_range(9, 3)));

    // Every round reads the crowded page once more, with new chains
    for (int round = 0; round < ROUNDS; round++) begin
      string label;
      bit [31:0] pages [2];
      int chains [2][$];
      int tails [2];
      int copies;
      int lengths [$];
      int passing;
      int taking;
      int asked;
      int done;
      int crowd;
      int placed_at;
      int reads;
      int sent;
      int errors_seen;
      int wanted;

      // CHAINS
      // The first two objects of the passing chain are long, so that the crowded beats bring its
      // lane's allocator within 32 beats of the hole.
      label = $sformatf("held chains round %0d", round);
      passing = $urandom_range(1);
      taking = 1 - passing;
      pages[passing] = random_page();
      pages[taking] = random_page();
      lengths.delete();
      repeat (2)
        lengths.push_back($urandom_range(1023, 760));
      if (round > 0)
        lengths.push_back($urandom_range(1023, 320));
      chains[passing] = add_chain(pages[passing], lengths);
      lengths = '{$urandom_range(1023, 320), $urandom_range(1023, 760), $urandom_range(700, 320)};
      chains[taking] = add_chain(pages[taking], lengths);

      // A last object far behind each chain takes its space with no whole object behind it
      foreach (pages[c])
        tails[c] = add_object(pages[c], BEAT_BYTES * 400 + $urandom_range(20), $urandom_range(1023, 320));
      wait_updates();

      // FIRST OBJECTS TAKE THEIR SPACE
      fabric_rotate = 1'b1;
      foreach (pages[c]) begin
        fabric_held_page[c] = pages[c];
        fabric_held_from[c] = first_beat(chains[c][0]) + $urandom_range(8, 2);
      end
      fabric_held_page[CROWD_SLOT] = crowd_page;
      fabric_held_from[CROWD_SLOT] = 0;
      reads = fabric_reads_issued;
      sent = objects_sent;
      errors_seen = count_errors;
      copies = 0;
      foreach (chains[c]) begin
        chains[c].push_back(tails[c]);
        foreach (chains[c][i])
          repeat ($urandom_range(2, 1)) begin
            request_object(chains[c][i]);
            copies++;
          end
      end
      asked = 0;
      done = 0;
      for (int i = 0; i < 3 * CHAIN_BATCH; i++)
        request_object(crowd_objects[i]);
      asked = CHAIN_BATCH;
      wait_requests();
      for (int waited = 0; fabric_reads_issued - reads < 3; waited++) begin
        if (waited > 2000) begin
          fail($sformatf("%s: %0d page reads issued, expected 3", label, fabric_reads_issued - reads));
          break;
        end
        cycles(1);
      end
      foreach (pages[c])
        wait_watch_beat_of(pages[c], fabric_held_from[c]);
      cycles(8);

      // TAKE-OVER
      obj_ready_percent = $urandom_range(100, 40);
      crowd_to(crowd_page, CROWD_SLOT, crowd_objects, asked, done, $urandom_range(30, 8));
      resume_chain(pages[taking], taking, first_beat(chains[taking][1]) + $urandom_range(6, 2));

      // PLACEMENT PAST THE HOLE
      obj_ready_percent = $urandom_range(100, 40);
      crowd_to(crowd_page, CROWD_SLOT, crowd_objects, asked, done,
               ore_pkg::LANE_BEATS - aligned_beats(chains[passing][0]) - $urandom_range(24, 4));
      placed_at = done;
      resume_chain(pages[passing], passing, first_beat(chains[passing][1]) + $urandom_range(6, 2));

      // CLOSE SHORT OF THE NEXT PASS
      // After the placement the allocator lies as many beats short of the new hole as there were
      // crowded beats before it, less the placed object. The second round leaves room for a third
      // object ahead of the hole, and the other chain runs to its end meanwhile, so its third
      // object is placed ahead of a hole, takes whole objects behind it and mostly closes before
      // the hole is released. In the first round the other chain waits for that, because a
      // slow object stream lets whole objects leave their lane's turn and miss the hole.
      crowd = placed_at - aligned_beats(chains[passing][1]) - $urandom_range(6, 2);
      if (round > 0) begin
        crowd -= $urandom_range(40, 32);
        obj_ready_percent = $urandom_range(60, 40);
        fabric_held_from[taking] = last_beat(chains[taking][2]) + 1;
      end else begin
        obj_ready_percent = $urandom_range(100, 40);
      end
      crowd_to(crowd_page, CROWD_SLOT, crowd_objects, asked, done, done + (crowd > 0 ? crowd : 0));
      if (round == 0)
        resume_chain(pages[taking], taking, last_beat(chains[taking][2]) + 1);
      wait_watch_beat_of(pages[taking], fabric_held_from[taking]);
      if (round > 0)
        resume_chain(pages[passing], passing, first_beat(chains[passing][2]) + $urandom_range(6, 2));
      else
        resume_chain(pages[passing], passing, last_beat(chains[passing][1]) + 1);

      // LAST CROWDED BEATS
      obj_ready_percent = $urandom_range(100, 40);
      crowd_to(crowd_page, CROWD_SLOT, crowd_objects, asked, done,
               done + (round > 0 ? $urandom_range(48, 32) : $urandom_range(16, 8)));
      obj_ready_percent = $urandom_range(100, 40);
      foreach (fabric_held_from[r])
        fabric_held_from[r] = BEATS_PER_PAGE;
      wait_quiet();
      fabric_rotate = 1'b0;
      obj_ready_percent = 100;

      wanted = copies + 3 * asked;
      $display("%t %s: chains of %0d and %0d objects, %0d crowded beats, %0d objects sent", $realtime, label,
               chains[passing].size() - 1, chains[taking].size() - 1, asked, objects_sent - sent);
      count_reads(reads, 3, label);
      if (objects_sent - sent != wanted)
        fail($sformatf("%s: %0d objects sent, expected %0d", label, objects_sent - sent, wanted));
      if (count_errors != errors_seen)
        fail($sformatf("%s: %0d objects answered with error status", label, count_errors - errors_seen));
    end

    read_counter(COUNT_OBJECT_ERRORS, errors_after);
    if (errors_after != errors_before)
      fail($sformatf("OBJECT_ERRORS went from %0d to %0d", errors_before, errors_after));
  endtask
