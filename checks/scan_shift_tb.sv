// Netlist bench that shifts a pattern through every scan chain of both levels.
module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // GENERATED CHAINS
  `include "scan_chains.svh"

  localparam int TAIL = 64;                      // bits shifted in past the longest chain
  localparam int EDGES = LONGEST + TAIL;

  // SHIFT CLOCK
  // clk_core and pclk share one 10 ns waveform, since no chain mixes them.
  logic clk = 1'b0;

  always #5.0 clk = ~clk;

  // DUT
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0]  scan_out;
  wire               pwr_sw_en;

  ore dut (
    .clk_core    (clk),
    .rst_core_n  (1'b1),
    .req_valid   (1'b0),
    .req_ready   (),
    .req_key     (64'h0),
    .req_tag     (16'h0),
    .upd_valid   (1'b0),
    .upd_ready   (),
    .upd_key     (64'h0),
    .upd_way     (2'h0),
    .upd_page    (32'h0),
    .upd_offset  (14'h0),
    .upd_length  (10'h0),
    .prd_valid   (),
    .prd_ready   (1'b0),
    .prd_page    (),
    .prd_id      (),
    .pd_tvalid   (1'b0),
    .pd_tready   (),
    .pd_tdata    (256'h0),
    .pd_tid      (4'h0),
    .pd_tlast    (1'b0),
    .obj_tvalid  (),
    .obj_tready  (1'b0),
    .obj_tdata   (),
    .obj_tkeep   (),
    .obj_tuser   (),
    .obj_tlast   (),
    .pclk        (clk),
    .presetn     (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'h0),
    .apb_pwdata  (32'h0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .pwr_sw_en   (pwr_sw_en),
    .pwr_sw_good (1'b1),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // PATTERN
  // Alternating bits first, then runs of random length from a hash of chain
  // and index, so that every flop holds both values and two chains never
  // carry the same stream. Runs average RUN bits, because each change of the
  // stream toggles every flop that it passes, and the shift time grows with it.
  localparam int RUN = 8;

  function automatic logic [31:0] mix(input int chain, input int index);
    logic [31:0] mixed;
    mixed = (32'(index) * 32'h9E37_79B1) ^ (32'(chain) * 32'h85EB_CA6B) ^ 32'h27D4_EB2F;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2C1B_3C6D;
    return mixed ^ (mixed >> 12);
  endfunction

  logic stream [CHAINS][EDGES];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int index = 0; index < EDGES; index++) begin
        if (index < 8)
          stream[chain][index] = index[0];
        else if (index < 16)
          stream[chain][index] = index[1];
        else
          stream[chain][index] = stream[chain][index - 1] ^ (mix(chain, index) % RUN == 0);
      end
    end
  end

  function automatic logic pattern_bit(input int chain, input int index);
    if (index < 0 || index >= EDGES)
      return 1'bx;
    return stream[chain][index];
  endfunction

  // After edge e, the flop at position p holds the bit shifted in at edge
  // e - p, inverted once by every flop it has passed.
  function automatic logic expected_bit(input int chain, input int edge_index, input int position);
    return pattern_bit(chain, edge_index - position) ^ ((position + 1) % 2 == 1);
  endfunction

  // FLOP POSITIONS
  int position_errors [CHAINS];

  task automatic check_flop(input int chain, input int position, input int last_edge, input logic value,
                            input string name);
    if (value !== expected_bit(chain, last_edge, position)) begin
      if (position_errors[chain] < 3)
        $display("ERROR chain %0d position %0d (%s) holds %b after the shift, expected %b", chain, position, name,
                 value, expected_bit(chain, last_edge, position));
      position_errors[chain]++;
    end
  endtask

  // SHIFT
  logic observed [CHAINS][EDGES];
  logic clamp_flop_seen [2];
  int   pwr_sw_en_low = 0;
  int   failed_chains = 0;

  function automatic int mismatches(input int chain, input int length, input logic parity, input int limit);
    int count;
    count = 0;
    for (int edge_index = length; edge_index < EDGES && count < limit; edge_index++)
      if (observed[chain][edge_index] !== (pattern_bit(chain, edge_index - length) ^ parity))
        count++;
    return count;
  endfunction

  initial begin
    int length;
    int found;
    logic found_parity;
    clamp_flop_seen[0] = 1'b0;
    clamp_flop_seen[1] = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++)
      position_errors[chain] = 0;

    for (int edge_index = 0; edge_index < EDGES; edge_index++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern_bit(chain, edge_index);

      // Sampled at the edge, before any flop moves.
      @(posedge clk);
      for (int chain = 0; chain < CHAINS; chain++)
        observed[chain][edge_index] = scan_out[chain];
      if (clamp_enable_qn === 1'b0)
        clamp_flop_seen[0] = 1'b1;
      if (clamp_enable_qn === 1'b1)
        clamp_flop_seen[1] = 1'b1;
      if (pwr_sw_en !== 1'b1)
        pwr_sw_en_low++;
    end
    #1;
    check_positions(EDGES - 1);

    // CHAINS
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = chain_length(chain);
      if (mismatches(chain, length, 1'(length % 2), 1) == 0 && position_errors[chain] == 0) begin
        $display("FIGURE chain %0d shifts: %0d flops, %0d bits compared at scan_out", chain, length, EDGES - length);
        continue;
      end
      failed_chains++;
      found = -1;
      for (int delay = 1; delay < EDGES - TAIL / 2 && found < 0; delay++) begin
        for (int parity = 0; parity < 2 && found < 0; parity++) begin
          if (mismatches(chain, delay, 1'(parity), 1) == 0) begin
            found = delay;
            found_parity = 1'(parity);
          end
        end
      end
      if (found < 0)
        $display("ERROR chain %0d does not shift: %0d flops listed, no delay of the pattern seen at scan_out[%0d] (last value %b)",
                 chain, length, chain, observed[chain][EDGES - 1]);
      else if (found != length || found_parity != 1'(length % 2))
        $display("ERROR chain %0d does not shift as listed: %0d flops listed, scan_out[%0d] follows scan_in[%0d] after %0d edges with %0s parity",
                 chain, length, chain, chain, found, found_parity ? "odd" : "even");
      if (position_errors[chain] > 0)
        $display("ERROR chain %0d: %0d flops hold the wrong bit after the shift", chain, position_errors[chain]);
    end

    // CLAMP ENABLE FLOP
    // clamp_enable_q sits on a chain. Both values must pass it, and test_mode
    // must keep the clamps released and the rail on meanwhile.
    $display("FIGURE clamp_enable_flop clamp_enable_q at chain %0d position %0d, held 0: %0d, held 1: %0d",
             CLAMP_CHAIN, CLAMP_POSITION, clamp_flop_seen[1], clamp_flop_seen[0]);
    if (!clamp_flop_seen[0] || !clamp_flop_seen[1])
      $display("ERROR clamp_enable_q did not hold both values during the shift");
    if (pwr_sw_en_low > 0)
      $display("ERROR pwr_sw_en left 1 in %0d shift cycles", pwr_sw_en_low);
    $display("FIGURE shift_edges %0d", EDGES);
    $display("FIGURE failed_chains %0d of %0d", failed_chains, CHAINS);
    if (failed_chains == 0 && clamp_flop_seen[0] && clamp_flop_seen[1] && pwr_sw_en_low == 0)
      $display("RESULT PASS");
    else
      $display("RESULT FAIL");
    $finish;
  end

endmodule
