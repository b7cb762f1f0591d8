  // POWER-DOWN MONITOR
  // A response is counted three cycles after its last transfer and pwr_sw_en falls in the third
  // cycle of FALL, so no transfer may come in the six cycles before pwr_sw_en is seen low.
  localparam int FALL_GAP_CYCLES = 6;

  bit     review_watch = 0;
  longint review_last_transfer = -1000;
  longint review_reset_cycle = -1000;
  int     review_fall_gap = 1000;            // smallest gap seen at a power-down
  int     review_falls = 0;
  bit     review_en_last = 1'b0;
  bit     review_zero_last = 1'b1;

  always @(posedge clk_core) begin
    bit zero;
    int gap;
    zero = {obj_tvalid, obj_tdata, obj_tkeep, obj_tuser, obj_tlast} === '0;
    if (!rst_core_n) begin
      review_reset_cycle = cycle;
    end else if (review_watch && judge) begin
      if (obj_tvalid === 1'b1 && obj_tready)
        review_last_transfer = cycle;
      if (review_en_last && pwr_sw_en === 1'b0 && cycle - review_reset_cycle > 8) begin
        gap = int'(cycle - review_last_transfer);
        review_falls++;
        if (gap < review_fall_gap)
          review_fall_gap = gap;
        if (gap < FALL_GAP_CYCLES)
          fail($sformatf("pwr_sw_en fell %0d cycles after an object transfer", gap));
        if (!zero || !review_zero_last)
          fail("object stream outputs not zero in the two cycles up to the fall of pwr_sw_en");
      end
      if (pwr_sw_en === 1'b0 && !zero)
        fail("object stream outputs not zero while pwr_sw_en is low");
    end
    review_en_last = pwr_sw_en === 1'b1;
    review_zero_last = zero;
  end

  // APB WAIT STATES
  int review_apb_waits = 0;
  int review_apb_last_waits = -1;            // wait states of the last completed access

  always @(posedge pclk) begin
    if (apb_psel && apb_penable) begin
      if (apb_pready === 1'b1) begin
        review_apb_last_waits = review_apb_waits;
        review_apb_waits = 0;
      end else begin
        review_apb_waits++;
      end
    end
  end

  // The setup phase is sampled while presetn is low, and presetn rises before the access phase.
  // pulse_apb_reset starts its access half a cycle after the release, so no edge sees its setup phase.
  task automatic access_in_reset(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                                 output bit [31:0] rdata, output bit slverr);
    int waits;
    while (apb_busy)
      @(posedge pclk);
    apb_busy = 1'b1;
    @(posedge pclk);
    #1.7 presetn = 1'b0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk);
    #1.7 presetn = 1'b1;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1 || waits > 40)
        break;
      waits++;
    end
    rdata = apb_prdata;
    slverr = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_busy = 1'b0;
    if (waits > 40)
      fail($sformatf("APB access to %h in presetn never completed", address));
  endtask

  task automatic expect_apb_waits(int waits, string label);
    if (review_apb_last_waits != waits)
      fail($sformatf("%s: %0d wait states, expected %0d", label, review_apb_last_waits, waits));
  endtask

  // SHARED STEPS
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

  task automatic count_reads(input int start, input int wanted, input string label);
    if (fabric_reads_issued - start != wanted)
      fail($sformatf("%s took %0d page reads, expected %0d", label, fabric_reads_issued - start, wanted));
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

  // TAG POOL
  task automatic test_review_tags();
    localparam int COPIES = 9;
    int page_objects [$];
    int spread [$];
    int single;
    int cluster [$];
    int traffic [$];
    int reads;

    start_up(random_seed());
    page_objects = {page_objects, fill_page(random_page(), 4, 200, 0, 16384)};
    single = add_object(random_page(), 700, 300);
    for (int p = 0; p < 4; p++)
      traffic = {traffic, fill_page(random_page(), 10, 250, 0, 16384)};
    cluster = refused_cluster();
    wait_updates();

    // NINE COPIES OF FOUR OBJECTS, INTERLEAVED
    // Each round adds one tag to every object, so the fifth and ninth rounds open reads.
    reads = fabric_reads_issued;
    fabric_hold_reads = 1'b1;
    for (int round = 0; round < COPIES; round++)
      foreach (page_objects[i])
        request_object(page_objects[i]);
    wait_requests();
    cycles(20);
    fabric_hold_reads = 1'b0;
    wait_quiet();
    count_reads(reads, reads_for_tags(COPIES), "nine interleaved copies of four objects");

    // SIXTEEN COPIES BACK TO BACK
    reads = fabric_reads_issued;
    fabric_hold_reads = 1'b1;
    repeat (16)
      request_object(single);
    wait_requests();
    cycles(20);
    fabric_hold_reads = 1'b0;
    wait_quiet();
    count_reads(reads, 4, "sixteen copies of one object");

    // FOURTH TAG APART FROM THE THIRD
    for (int gap = 0; gap <= 8; gap++) begin
      reads = fabric_reads_issued;
      fabric_hold_reads = 1'b1;
      repeat (3)
        request_object(single);
      wait_requests();
      cycles(gap);
      request_object(single);
      wait_requests();
      cycles(20);
      fabric_hold_reads = 1'b0;
      wait_quiet();
      count_reads(reads, 1, $sformatf("four copies with the fourth %0d cycles late", gap));
    end

    // SAME, WITH DATA FLOWING
    reads = fabric_reads_issued;
    repeat (COPIES)
      request_object(single);
    wait_quiet();
    if (fabric_reads_issued - reads < reads_for_tags(COPIES))
      fail($sformatf("nine copies on a streaming read took %0d page reads", fabric_reads_issued - reads));

    // FEW TAG VALUES
    // Sixteen tag values, so every value returns many times and meets rows released just before.
    tag_ones = 16'hFFF0;
    fabric_interleave = 1'b1;
    fabric_latency_min = 0;
    fabric_latency_max = 30;
    obj_ready_percent = 70;
    paced_requests(traffic, 200, 12, 4);
    wait_quiet();
    tag_ones = 16'h0F0F;
    obj_ready_percent = 100;
    paced_requests(traffic, 200, 14, 6);
    wait_quiet();
    tag_ones = '0;
    check_counters("few tag values");

    // SUSTAINED DUPLICATES
    // Rows are released and taken again while the pool is near full.
    req_gap_percent = 0;
    obj_ready_percent = 60;
    fabric_gap_percent = 20;
    fabric_ready_percent = 70;
    for (int i = 0; i < 160; i++) begin
      int index;
      index = traffic[$urandom_range(traffic.size() - 1)];
      repeat ($urandom_range(4, 1))
        request_object(index);
      if (i % 7 == 0)
        request(absent_key());
      while (request_queue.size() > 8)
        cycles(1);
    end
    wait_quiet(80000);
    set_defaults();
    check_counters("sustained duplicates");

    // REFUSED OBJECT WITH FOUR TAGS
    // Misses wait in their queue while the error responses go out, and the response credits
    // run out on a slow object stream.
    for (int round = 0; round < 2; round++) begin
      fabric_in_order = 1'b1;
      fabric_hold_data = 1'b1;
      obj_ready_percent = round == 0 ? 100 : 15;
      request_cluster(cluster, 4, 10 + round);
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
    set_defaults();
  endtask

  // CORE RESET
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

  task automatic test_review_reset();
    bit [63:0] committed;
    int objects [$];
    int cluster [$];

    committed = random_seed();
    start_up(committed);
    for (int p = 0; p < 6; p++)
      objects = {objects, fill_page(random_page(), 4, 200, 0, 16384)};
    wait_updates();

    // RESET WITH EVERY ROW HELD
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

    // RESET DURING DRAIN
    fabric_hold_data = 1'b1;
    foreach (objects[i])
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

  // POWER SEQUENCE
  task automatic test_review_power();
    int objects [$];
    int cluster [$];
    int rise [4] = '{2, 2, 40, 5};
    int fall [4] = '{1, 3, 40, 300};

    review_watch = 1'b1;
    start_up(random_seed());
    for (int p = 0; p < 4; p++)
      objects = {objects, fill_page(random_page(), 6, 200, 0, 16384)};
    cluster = refused_cluster();
    wait_updates();

    // POWER-DOWN WITH TAGS OUTSTANDING
    // The request for power-down is written while requests are still being accepted.
    fabric_latency_min = 40;
    fabric_latency_max = 120;
    obj_ready_percent = 40;
    for (int i = 0; i < 12; i++)
      repeat ($urandom_range(4, 1))
        request_object(objects[$urandom_range(objects.size() - 1)]);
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

    if (review_falls < 11)
      fail($sformatf("only %0d falls of pwr_sw_en were judged", review_falls));
    $display("power: %0d falls of pwr_sw_en, the nearest %0d cycles after an object transfer", review_falls,
             review_fall_gap);
    review_watch = 1'b0;
  endtask

  // APB ACROSS POWER-DOWN
  bit review_polling = 0;

  task automatic poll_status();
    bit [31:0] data;
    bit slverr;
    while (review_polling) begin
      apb_access(1'b0, REG_STATUS, '0, data, slverr);
      expect_apb_waits(0, "STATUS poll");
      if (slverr)
        fail("pslverr on a STATUS read");
      pclk_cycles(2);
    end
  endtask

  task automatic test_review_apb();
    int objects [$];
    bit [31:0] data;
    bit slverr;

    review_watch = 1'b1;
    start_up();
    for (int p = 0; p < 3; p++)
      objects = {objects, fill_page(random_page(), 6, 200, 0, 16384)};
    wait_updates();

    // WRITE THEN READ BACK TO BACK
    apb_write(REG_SEED_LO, 32'h5A5A_0F0F);
    apb_access(1'b0, REG_SEED_LO, '0, data, slverr, 1'b1);
    expect_apb_waits(0, "read right after a write");
    if (data !== 32'h5A5A_0F0F || slverr)
      fail($sformatf("read right after a write gave %h (pslverr %b)", data, slverr));
    apb_access(1'b1, REG_RELOC_PAGE, 32'h1234_0001, data, slverr, 1'b1);
    apb_access(1'b1, REG_RELOC_PAGE, 32'h1234_0002, data, slverr, 1'b1);
    expect_apb_waits(0, "write right after a write");
    expect_register(REG_RELOC_PAGE, 32'h1234_0002);
    apb_write(REG_SEED_LO, 32'h0);

    // STATUS POLLS THROUGH A POWER CYCLE
    fabric_latency_min = 40;
    fabric_latency_max = 100;
    obj_ready_percent = 50;
    mixed_requests(objects, 30);
    wait_requests();
    review_polling = 1'b1;
    fork
      poll_status();
    join_none
    pclk_cycles(5);
    power_down_and_up();
    review_polling = 1'b0;
    wait_quiet();

    // APB RESET IN DRAIN
    // presetn puts PWR_CTRL.on back to 1, so DRAIN runs on into a full power cycle.
    fabric_hold_data = 1'b1;
    mixed_requests(objects, 20);
    wait_requests();
    apb_write(REG_PWR_CTRL, 32'h0);
    pclk_cycles(20);
    access_in_reset(1'b0, REG_ID, '0, data, slverr);
    expect_apb_waits(1, "read with its setup phase in presetn");
    if (data !== ID_VALUE || slverr)
      fail($sformatf("read of ID with its setup phase in presetn gave %h (pslverr %b)", data, slverr));
    fabric_hold_data = 1'b0;
    wait_status_ready(6000);
    expect_register(REG_PWR_CTRL, 1, 32'h1);
    if (review_falls < 2)
      fail("no power cycle followed presetn in DRAIN");
    mixed_requests(objects, 20);
    wait_quiet();

    // PWR_CTRL WRITTEN IN A WAIT STATE
    mixed_requests(objects, 20);
    wait_requests();
    access_in_reset(1'b1, REG_PWR_CTRL, 32'h0, data, slverr);
    expect_apb_waits(1, "PWR_CTRL write with its setup phase in presetn");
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
    review_watch = 1'b0;
  endtask

  // REVIEW RUNS
  task automatic test_review(string name);
    case (name)
      "review_tags": test_review_tags();
      "review_reset": test_review_reset();
      "review_power": test_review_power();
      "review_apb": test_review_apb();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask
