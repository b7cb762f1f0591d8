// Netlist bench that powers the lane partition down, loses its state and brings it back under traffic.
module power_sim_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int BEATS_PER_PAGE = 512;
  localparam int REGULATOR_CYCLES = 40;
  localparam int OFF_CYCLES = 200;
  localparam int MAX_ERRORS = 40;
  localparam int TAGS = 64;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_PWR_CTRL = 12'h020;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic rst_core_n = 1'b1;
  logic presetn = 1'b1;

  always #0.46875 clk_core = ~clk_core;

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
  logic         pd_tvalid = 1'b0;
  logic         pd_tready;
  logic [255:0] pd_tdata = '0;
  logic [3:0]   pd_tid = '0;
  logic         pd_tlast = 1'b0;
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
    .test_mode   (1'b0),
    .scan_in     (6'b0),
    .scan_out    (scan_out)
  );

  // ERRORS
  int errors = 0;
  longint cycle = 0;

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE errors %0d", errors);
    if (errors == 0)
      $display("RESULT PASS");
    else
      $display("RESULT FAIL");
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS)
      finish_run();
  endtask

  always @(posedge clk_core)
    cycle++;

  // GENERATED PROBES
  `include "power_probes.svh"

  // REGULATOR
  int regulator_count = 0;

  always @(negedge clk_core) begin
    if (pwr_sw_en === 1'b1 && !pwr_sw_good) begin
      if (++regulator_count >= REGULATOR_CYCLES) begin
        pwr_sw_good <= 1'b1;
        regulator_count = 0;
      end
    end else if (pwr_sw_en !== 1'b1 && pwr_sw_good) begin
      if (++regulator_count >= REGULATOR_CYCLES) begin
        pwr_sw_good <= 1'b0;
        regulator_count = 0;
      end
    end else begin
      regulator_count = 0;
    end
  end

  // PAGE CONTENTS
  function automatic logic [7:0] page_byte(input logic [31:0] page, input int index);
    logic [31:0] mixed;
    mixed = (page * 32'h0100_0193) ^ (32'(index) * 32'h9E37_79B1) ^ 32'h6A09_E667;
    mixed = mixed ^ (mixed >> 13);
    mixed = mixed * 32'h5BD1_E995;
    return mixed[7:0] ^ mixed[23:16];
  endfunction

  function automatic logic [255:0] page_beat(input logic [31:0] page, input int beat);
    logic [255:0] data;
    for (int i = 0; i < 32; i++)
      data[8*i +: 8] = page_byte(page, 32 * beat + i);
    return data;
  endfunction

  // BUFFER FABRIC
  // Reads are served in order of issue, one beat a cycle while pd_tready is high.
  logic        fabric_hold = 1'b0;
  logic [31:0] read_page [16];
  logic [3:0]  read_id [16];
  int          read_head = 0;
  int          read_tail = 0;
  int          read_beat = 0;
  int          reads_issued = 0;

  assign prd_ready = rst_core_n;

  always @(posedge clk_core) begin
    if (prd_valid === 1'b1 && prd_ready) begin
      read_page[read_tail % 16] = prd_page;
      read_id[read_tail % 16] = prd_id;
      read_tail++;
      reads_issued++;
    end
    if (pd_tvalid && pd_tready === 1'b1) begin
      if (++read_beat == BEATS_PER_PAGE) begin
        read_beat = 0;
        read_head++;
      end
    end
  end

  always @(negedge clk_core) begin
    pd_tvalid = read_head != read_tail && !fabric_hold;
    if (pd_tvalid) begin
      pd_tid = read_id[read_head % 16];
      pd_tdata = page_beat(read_page[read_head % 16], read_beat);
      pd_tlast = read_beat == BEATS_PER_PAGE - 1;
    end
  end

  // EXPECTED RESPONSES
  logic        expect_open [TAGS];
  logic [1:0]  expect_status [TAGS];
  logic [31:0] expect_page [TAGS];
  logic [13:0] expect_offset [TAGS];
  logic [9:0]  expect_length [TAGS];
  int          responses = 0;
  int          objects_checked = 0;
  int          beats_checked = 0;

  initial
    foreach (expect_open[tag])
      expect_open[tag] = 1'b0;

  // OBJECT STREAM CHECK
  // Ready is low one cycle in four, so every beat is also held once in a while.
  logic        in_packet = 1'b0;
  int          packet_tag = 0;
  int          packet_beat = 0;

  always @(negedge clk_core)
    obj_tready = cycle % 4 != 3;

  always @(posedge clk_core) begin : object_check
    if (obj_tvalid === 1'b1 && obj_tready) begin : object_beat
      logic [255:0] data;
      logic [31:0] keep;
      int beats;
      int tag;
      tag = int'(obj_tuser[15:0]);
      if (!in_packet) begin
        packet_tag = tag;
        packet_beat = 0;
        in_packet = 1'b1;
        if (tag >= TAGS || !expect_open[tag])
          fail($sformatf("response for tag %0d, which is not outstanding", tag));
      end else if (tag != packet_tag) begin
        fail($sformatf("tag changed from %0d to %0d inside a response", packet_tag, tag));
      end
      if (tag < TAGS && expect_open[tag]) begin
        data = '0;
        keep = '0;
        beats = 1;
        if (expect_status[tag] == 2'd0) begin
          beats = (int'(expect_length[tag]) + 31) / 32;
          for (int i = 0; i < 32; i++) begin
            if (32 * packet_beat + i < int'(expect_length[tag])) begin
              keep[i] = 1'b1;
              data[8*i +: 8] = page_byte(expect_page[tag], int'(expect_offset[tag]) + 32 * packet_beat + i);
            end
          end
        end
        if (obj_tuser[17:16] !== expect_status[tag])
          fail($sformatf("tag %0d answered with status %0d, expected %0d", tag, obj_tuser[17:16], expect_status[tag]));
        else if (obj_tdata !== data || obj_tkeep !== keep)
          fail($sformatf("tag %0d beat %0d wrong: keep %h expected %h, data %h expected %h", tag, packet_beat,
                         obj_tkeep, keep, obj_tdata, data));
        else if (obj_tlast !== (packet_beat == beats - 1))
          fail($sformatf("tag %0d: obj_tlast %b on beat %0d of %0d", tag, obj_tlast, packet_beat, beats));
        beats_checked++;
      end
      packet_beat++;
      if (obj_tlast === 1'b1) begin
        in_packet = 1'b0;
        if (tag < TAGS && expect_open[tag]) begin
          expect_open[tag] = 1'b0;
          if (expect_status[tag] == 2'd0)
            objects_checked++;
        end
        responses++;
      end
    end
  end

  // REQUESTS AND UPDATES
  logic rail_off = 1'b0;
  int   accepted_while_off = 0;

  always @(posedge clk_core)
    if (req_valid && req_ready === 1'b1 && rail_off)
      accepted_while_off++;

  task automatic update(input logic [63:0] key, input logic [31:0] page, input int offset, input int length);
    @(negedge clk_core);
    upd_valid = 1'b1;
    upd_key = key;
    upd_way = 2'd0;
    upd_page = page;
    upd_offset = 14'(offset);
    upd_length = 10'(length);
    do
      @(posedge clk_core);
    while (upd_ready !== 1'b1);
    @(negedge clk_core);
    upd_valid = 1'b0;
  endtask

  // Keys below 256 fold into sets 0 to 255 unchanged under seed 0, so distinct keys never share a set.
  task automatic request(input logic [63:0] key, input int tag, input logic [1:0] status, input logic [31:0] page,
                         input int offset, input int length);
    expect_open[tag] = 1'b1;
    expect_status[tag] = status;
    expect_page[tag] = page;
    expect_offset[tag] = 14'(offset);
    expect_length[tag] = 10'(length);
    @(negedge clk_core);
    req_valid = 1'b1;
    req_key = key;
    req_tag = 16'(tag);
    do
      @(posedge clk_core);
    while (req_ready !== 1'b1);
    @(negedge clk_core);
    req_valid = 1'b0;
  endtask

  task automatic wait_responses(input int count, input string label);
    int waited;
    waited = 0;
    while (responses < count) begin
      @(posedge clk_core);
      if (++waited > 20000) begin
        fail($sformatf("%s: %0d of %0d responses after %0d cycles", label, responses, count, waited));
        return;
      end
    end
  endtask

  // APB
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waits;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      if (++waits > 40)
        fail($sformatf("APB access to %h never completed", address));
    end while (apb_pready !== 1'b1 && waits <= 40);
    rdata = apb_prdata;
    if (apb_pslverr !== 1'b0 || $isunknown(rdata))
      fail($sformatf("APB access to %h: pslverr %b, data %h", address, apb_pslverr, rdata));
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic wait_power_state(input int state, input bit ready);
    logic [31:0] status;
    for (int poll = 0; poll < 400; poll++) begin
      apb_access(1'b0, REG_STATUS, '0, status);
      if (int'(status[6:4]) == state && (!ready || status[1:0] == 2'b01))
        return;
    end
    fail($sformatf("STATUS never reported power state %0d (reads %h)", state, status));
  endtask

  // UNKNOWN STATE CHECK
  // From the moment the switch opens until the partition has been on for a
  // while, every always-on register that was known must stay known. Every
  // port of the top must be known while the clamps are on, and the control
  // ports, and the data of a valid transfer, at all times after reset. Each
  // register and port is reported once, so the run goes on to the end.
  // Icarus answers $isunknown wrongly for some expressions narrower than 32
  // bits, so expressions are tested by their XOR reduction instead.
  localparam int SETTLE_CYCLES = 200;
  localparam int PORTS = 16;
  localparam logic [PORTS-1:0] CONTROL_PORTS = 16'b0101_0000_0110_0111;   // handshakes, apb_pready, pwr_sw_en

  logic                      watch_registers = 1'b0;
  logic                      watch_ports = 1'b0;
  logic                      watch_control = 1'b0;
  logic [ALWAYS_ON_BITS-1:0] known_mask;
  logic [PORTS-1:0]          ports_reported = '0;
  logic [PORTS-1:0]          ports_unknown_before = '0;
  int                        register_cycles = 0;
  int                        port_cycles = 0;
  int                        unknown_port_cycles = 0;
  int                        unknown_before = 0;
  int                        leaked_bits = 0;

  function automatic logic [PORTS-1:0] unknown_ports();
    return {$isunknown(scan_out), $isunknown(pwr_sw_en), $isunknown(apb_pslverr), $isunknown(apb_pready),
            $isunknown(apb_prdata), $isunknown(obj_tlast), $isunknown(obj_tuser), $isunknown(obj_tkeep),
            $isunknown(obj_tdata), $isunknown(obj_tvalid), $isunknown(pd_tready), $isunknown(prd_id),
            $isunknown(prd_page), $isunknown(prd_valid), $isunknown(upd_ready), $isunknown(req_ready)};
  endfunction

  function automatic string port_name(input int index);
    case (index)
      0: return "req_ready";
      1: return "upd_ready";
      2: return "prd_valid";
      3: return "prd_page";
      4: return "prd_id";
      5: return "pd_tready";
      6: return "obj_tvalid";
      7: return "obj_tdata";
      8: return "obj_tkeep";
      9: return "obj_tuser";
      10: return "obj_tlast";
      11: return "apb_prdata";
      12: return "apb_pready";
      13: return "apb_pslverr";
      14: return "pwr_sw_en";
      default: return "scan_out";
    endcase
  endfunction

  task automatic report_ports(input logic [PORTS-1:0] unknown, input string context_text);
    for (int i = 0; i < PORTS; i++) begin
      if (unknown[i] && !ports_reported[i]) begin
        ports_reported[i] = 1'b1;
        if (ports_unknown_before[i])
          fail($sformatf("top output %s unknown%s, and already before the switch opened", port_name(i), context_text));
        else
          fail($sformatf("top output %s unknown%s", port_name(i), context_text));
      end
    end
  endtask

  // Sampled at the rising edge, after the inputs driven at the falling edge
  // have settled and before any flop moves.
  always @(posedge clk_core) begin : unknown_check
    logic [PORTS-1:0] unknown;
    int leaked;
    if (watch_registers) begin
      register_cycles++;
      if ((^(always_on_state & known_mask)) === 1'bx) begin
        list_unknown(known_mask);
        leaked = 0;
        for (int i = 0; i < ALWAYS_ON_BITS; i++) begin
          if (known_mask[i] && $isunknown(always_on_state[i])) begin
            known_mask[i] = 1'b0;
            leaked++;
          end
        end
        leaked_bits += leaked;
        fail($sformatf("%0d always-on register bits became unknown", leaked));
      end
    end

    // The clamps release as the partition enters ON.
    unknown = unknown_ports();
    if (watch_ports && clamp_enable_qn === 1'b0)
      watch_ports = 1'b0;
    if (watch_ports) begin
      port_cycles++;
      if (unknown != '0)
        unknown_port_cycles++;
      report_ports(unknown, " while the clamps are on");
    end else if (watch_control) begin
      report_ports(unknown & CONTROL_PORTS, "");
      if (prd_valid === 1'b1 && (^{prd_page, prd_id}) === 1'bx)
        fail("prd_page or prd_id unknown while prd_valid is high");
      if (obj_tvalid === 1'b1 && (^{obj_tdata, obj_tkeep, obj_tuser, obj_tlast}) === 1'bx)
        fail("object stream unknown while obj_tvalid is high");
    end
  end

  task automatic start_watch();
    known_mask = '0;
    for (int i = 0; i < ALWAYS_ON_BITS; i++)
      known_mask[i] = !$isunknown(always_on_state[i]);
    for (int i = 0; i < ALWAYS_ON_BITS; i++)
      unknown_before += !known_mask[i];
    watch_registers = 1'b1;
    watch_ports = 1'b1;
  endtask

  // WATCHDOG
  initial begin
    #15_000;
    fail("watchdog expired");
    finish_run();
  end

  // MAIN
  localparam logic [31:0] PAGE_A = 32'h0013_57A1;
  localparam logic [31:0] PAGE_B = 32'h00C0_FFEE;
  logic [31:0] status;
  int          waited;
  int          phase_a_objects;
  longint      x_start;
  longint      x_end;
  int          lost_flops;

  initial begin
    // RESET
    #0.1;
    rst_core_n = 1'b0;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #2.1 presetn = 1'b1;
    repeat (6) @(posedge clk_core);
    #0.3 rst_core_n = 1'b1;
    wait_power_state(3, 1'b1);
    watch_control = 1'b1;
    $display("partition on at cycle %0d", cycle);

    // TRAFFIC BEFORE POWER-DOWN
    update(64'h11, PAGE_A, 100, 200);
    update(64'h22, PAGE_A, 4000, 32);
    update(64'h33, PAGE_B, 16000, 300);
    update(64'h44, PAGE_B, 33, 1);
    request(64'h11, 1, 2'd0, PAGE_A, 100, 200);
    request(64'h22, 2, 2'd0, PAGE_A, 4000, 32);
    request(64'h33, 3, 2'd0, PAGE_B, 16000, 300);
    request(64'h44, 4, 2'd0, PAGE_B, 33, 1);
    request(64'h55, 5, 2'd1, '0, 0, 0);
    request(64'h11, 6, 2'd0, PAGE_A, 100, 200);
    wait_responses(6, "before power-down");
    phase_a_objects = objects_checked;
    $display("FIGURE responses_before_power_down %0d", responses);
    $display("FIGURE objects_before_power_down %0d", objects_checked);

    // POWER-DOWN
    apb_access(1'b1, REG_PWR_CTRL, 32'h0, status);
    waited = 0;
    while (pwr_sw_en !== 1'b0 && waited++ < 4000)
      @(posedge clk_core);
    if (pwr_sw_en !== 1'b0)
      fail("pwr_sw_en never fell after PWR_CTRL.on was cleared");
    if (clamp_enable_qn !== 1'b1)
      fail("clamps not on when pwr_sw_en fell");
    @(negedge clk_core);
    ports_unknown_before = unknown_ports();
    power_off_partition();
    rail_off = 1'b1;
    x_start = cycle;
    start_watch();
    $display("power-down: switch open and partition unknown at cycle %0d", cycle);
    $display("FIGURE always_on_bits_unknown_before_power_down %0d of %0d", unknown_before, ALWAYS_ON_BITS);

    waited = 0;
    while (pwr_sw_good !== 1'b0 && waited++ < 1000)
      @(posedge clk_core);
    wait_power_state(0, 1'b0);

    // INDEX LIVE WHILE OFF
    update(64'h44, PAGE_B, 1234, 77);
    fork
      request(64'h22, 7, 2'd0, PAGE_A, 4000, 32);
    join_none
    repeat (OFF_CYCLES) @(posedge clk_core);
    if (req_ready !== 1'b0)
      fail("req_ready high while the partition is off");

    // POWER-UP
    // Page data waits until the register check ends, because the dispatcher
    // loads unused tag slots from descriptors that were never written.
    fabric_hold = 1'b1;
    apb_access(1'b1, REG_PWR_CTRL, 32'h1, status);
    waited = 0;
    while (pwr_sw_good !== 1'b1 && waited++ < 4000)
      @(posedge clk_core);
    if (pwr_sw_good !== 1'b1)
      fail("pwr_sw_good never rose after PWR_CTRL.on was set");
    @(negedge clk_core);
    power_on_partition();
    rail_off = 1'b0;
    x_end = cycle;
    #0.1;
    lost_flops = 0;
    for (int i = 0; i < PARTITION_FLOPS; i++)
      lost_flops += $isunknown(partition_flop_state[i]);
    $display("FIGURE partition_flops_unknown_at_rail_up %0d of %0d", lost_flops, PARTITION_FLOPS);
    if (lost_flops != PARTITION_FLOPS)
      fail("partition flops kept a known value across the rail-off time");
    $display("power-up: rail good at cycle %0d, partition state still unknown", cycle);
    $display("FIGURE rail_off_cycles %0d", x_end - x_start);
    if (clamp_enable_qn !== 1'b1)
      fail("clamps off when the rail came back");
    wait_power_state(3, 1'b1);
    $display("partition on again at cycle %0d", cycle);
    if (watch_ports)
      fail("clamps still on in power state ON");
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    watch_registers = 1'b0;
    fabric_hold = 1'b0;
    while (req_valid)
      @(posedge clk_core);

    // TRAFFIC AFTER POWER-UP
    request(64'h11, 8, 2'd0, PAGE_A, 100, 200);
    request(64'h33, 9, 2'd0, PAGE_B, 16000, 300);
    request(64'h44, 10, 2'd0, PAGE_B, 1234, 77);
    request(64'h55, 11, 2'd1, '0, 0, 0);
    request(64'h22, 12, 2'd0, PAGE_A, 4000, 32);
    wait_responses(12, "after power-up");
    repeat (20) @(posedge clk_core);
    if (accepted_while_off != 0)
      fail($sformatf("%0d requests accepted while the rail was off", accepted_while_off));
    if (responses != 12 || objects_checked - phase_a_objects != 5)
      fail($sformatf("%0d responses and %0d objects after power-up, expected 12 and 5 more", responses,
                     objects_checked - phase_a_objects));

    $display("FIGURE responses_after_power_up %0d", responses - 6);
    $display("FIGURE objects_after_power_up %0d", objects_checked - phase_a_objects);
    $display("FIGURE beats_checked %0d", beats_checked);
    $display("FIGURE page_reads %0d", reads_issued);
    $display("FIGURE register_watch_cycles %0d", register_cycles);
    $display("FIGURE port_watch_cycles %0d", port_cycles);
    $display("FIGURE port_watch_cycles_with_unknown_output %0d", unknown_port_cycles);
    $display("FIGURE always_on_register_bits_turned_unknown %0d", leaked_bits);
    finish_run();
  end

endmodule
