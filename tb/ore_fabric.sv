module ore_fabric
  import ore_model::*;
#(
  parameter int HOLDS = 3
)
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         prd_valid,
  output logic         prd_ready,
  input  logic [31:0]  prd_page,
  input  logic [3:0]   prd_id,

  output logic         pd_tvalid,
  input  logic         pd_tready,
  output logic [255:0] pd_tdata,
  output logic [3:0]   pd_tid,
  output logic         pd_tlast,

  input  int           ready_percent,
  input  int           gap_percent,
  input  int           latency_min,
  input  int           latency_max,
  input  bit           in_order,
  input  bit           interleave,
  input  bit           first_beats_first,   // beat 0 of every open read before any later beat
  input  bit           rotate,              // one beat of each open read in turn, in the order issued
  input  bit           hold_data,
  input  bit           hold_reads,
  input  logic [31:0]  held_page [HOLDS],   // reads of held_page[i] send no beat from held_from[i] on
  input  int           held_from [HOLDS],
  input  int           stray_target,        // stray beats to send in all
  input  int           early_target,        // reads to end with an early pd_tlast
  input  int           missing_target,      // reads to end without pd_tlast
  input  logic [31:0]  watch_page,

  output int           reads_issued,
  output int           open_reads,
  output int           beats_accepted,
  output int           offered_cycles,
  output int           strays_accepted,
  output int           mismatches_accepted,
  output int           watch_open,
  output int           watch_beat,
  output int           watch_issues,
  output int           reads_started
);

  localparam int IDS = 16;

  bit          open [IDS];
  bit [31:0]   page [IDS];
  int          beat [IDS];
  longint      ready_cycle [IDS];
  longint      done_cycle [IDS];
  int          early_beat [IDS];
  bit          missing [IDS];
  int          order [$];

  longint      cycle = 0;
  int          current = -1;
  int          turn = -1;                  // place in order of the read that sent the last beat
  bit          offer_stray = 0;
  int          offer_id = 0;
  int          strays_offered = 0;
  int          early_used = 0;
  int          missing_used = 0;
  logic        prd_ready_q = 0;
  logic        prd_ready_next = 0;
  logic        pd_tvalid_next = 0;
  logic [255:0] pd_tdata_next = '0;
  logic [3:0]  pd_tid_next = '0;
  logic        pd_tlast_next = 0;

  initial begin
    reads_issued = 0;
    open_reads = 0;
    beats_accepted = 0;
    offered_cycles = 0;
    strays_accepted = 0;
    mismatches_accepted = 0;
    watch_open = 0;
    watch_beat = -1;
    watch_issues = 0;
    reads_started = 0;
    for (int id = 0; id < IDS; id++) begin
      open[id] = 1'b0;
      done_cycle[id] = -1000;
    end
  end

  // The return path is reset with the core, so no read crosses a reset.
  assign prd_ready = prd_ready_q & rst_n;

  function automatic bit may_send(int id);
    if (ready_cycle[id] > cycle)
      return 1'b0;
    for (int i = 0; i < HOLDS; i++)
      if (page[id] == held_page[i] && beat[id] >= held_from[i])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int pick_read();
    int eligible [$];
    bit waiting_first;
    waiting_first = 1'b0;
    if (rotate && order.size() > 0) begin
      for (int step = 1; step <= order.size(); step++) begin
        int place;
        place = (turn + step) % order.size();
        if (may_send(order[place]))
          return order[place];
      end
      return -1;
    end
    if (!interleave && current >= 0 && open[current] && may_send(current))
      return current;
    if (!interleave && current >= 0 && open[current])
      return -1;
    if (first_beats_first)
      foreach (order[i])
        if (beat[order[i]] == 0)
          waiting_first = 1'b1;
    foreach (order[i])
      if (may_send(order[i]) && (!waiting_first || beat[order[i]] == 0))
        eligible.push_back(order[i]);
    if (eligible.size() == 0)
      return -1;
    if (in_order)
      return may_send(order[0]) ? order[0] : -1;
    return eligible[$urandom_range(eligible.size() - 1)];
  endfunction

  function automatic int pick_stray_id();
    int candidates [$];
    for (int id = 0; id < IDS; id++)
      if (!open[id] && cycle - done_cycle[id] > 64)
        candidates.push_back(id);
    if (candidates.size() == 0)
      return -1;
    return candidates[$urandom_range(candidates.size() - 1)];
  endfunction

  function automatic void refresh_watch();
    watch_open = 0;
    watch_beat = -1;
    foreach (order[i]) begin
      if (page[order[i]] == watch_page) begin
        watch_open++;
        if (watch_beat < 0)
          watch_beat = beat[order[i]];
      end
    end
    open_reads = order.size();
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int id = 0; id < IDS; id++) begin
        open[id] = 1'b0;
        done_cycle[id] = -1000;
      end
      order.delete();
      current = -1;
      turn = -1;
      offer_stray = 1'b0;
      pd_tvalid_next = 1'b0;
      prd_ready_next = 1'b0;
      refresh_watch();
    end else begin
      cycle++;

      // READ REQUESTS
      if (prd_valid && prd_ready) begin
        if (open[prd_id])
          $error("read ID %0d issued again while its read is open", prd_id);
        open[prd_id] = 1'b1;
        page[prd_id] = prd_page;
        beat[prd_id] = 0;
        ready_cycle[prd_id] = cycle + $urandom_range(latency_max, latency_min);
        early_beat[prd_id] = -1;
        missing[prd_id] = 1'b0;
        if (early_used < early_target) begin
          early_used++;
          early_beat[prd_id] = $urandom_range(510);
        end else if (missing_used < missing_target) begin
          missing_used++;
          missing[prd_id] = 1'b1;
        end
        order.push_back(int'(prd_id));
        reads_issued++;
        if (prd_page == watch_page)
          watch_issues++;
      end

      // BEATS TAKEN
      if (pd_tvalid)
        offered_cycles++;
      if (pd_tvalid && pd_tready) begin
        beats_accepted++;
        if (offer_stray) begin
          strays_accepted++;
        end else begin
          if (pd_tlast != (beat[offer_id] == BEATS_PER_PAGE - 1))
            mismatches_accepted++;
          if (beat[offer_id] == 0)
            reads_started++;
          beat[offer_id]++;
          if (beat[offer_id] == BEATS_PER_PAGE) begin
            open[offer_id] = 1'b0;
            done_cycle[offer_id] = cycle;
            foreach (order[i]) begin
              if (order[i] == offer_id) begin
                order.delete(i);
                if (i <= turn)
                  turn--;
                break;
              end
            end
            if (current == offer_id)
              current = -1;
          end
        end
      end

      // NEXT BEAT
      if (!pd_tvalid || pd_tready) begin
        int id;
        pd_tvalid_next = 1'b0;
        offer_stray = 1'b0;
        id = -1;
        if (strays_offered < stray_target) begin
          id = pick_stray_id();
          if (id >= 0) begin
            strays_offered++;
            offer_stray = 1'b1;
            pd_tvalid_next = 1'b1;
            pd_tid_next = 4'(id);
            pd_tdata_next = {8{$urandom}};
            pd_tlast_next = 1'b0;
          end
        end else if (!hold_data && $urandom_range(99) >= gap_percent) begin
          id = pick_read();
          if (id >= 0) begin
            offer_id = id;
            current = id;
            foreach (order[i])
              if (order[i] == id)
                turn = i;
            pd_tvalid_next = 1'b1;
            pd_tid_next = 4'(id);
            pd_tdata_next = page_beat(page[id], beat[id]);
            if (missing[id])
              pd_tlast_next = 1'b0;
            else
              pd_tlast_next = beat[id] == BEATS_PER_PAGE - 1 || beat[id] == early_beat[id];
          end
        end
      end

      prd_ready_next = !hold_reads && strays_offered >= stray_target && $urandom_range(99) < ready_percent;
      refresh_watch();
    end
  end

  // OUTPUTS ON THE FALLING EDGE
  always @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pd_tvalid = 1'b0;
      pd_tlast = 1'b0;
      prd_ready_q = 1'b0;
    end else begin
      pd_tvalid = pd_tvalid_next;
      pd_tdata = pd_tdata_next;
      pd_tid = pd_tid_next;
      pd_tlast = pd_tlast_next;
      prd_ready_q = prd_ready_next;
    end
  end

endmodule
