// Lane read side, write addresses and credits against release 1.0's next-state function, for the commands that release could receive.
module ore_lane_check
  import ore_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic whole,
  input logic opening,
  input logic going_on,
  input logic closing,
  input logic handover,
  input logic [4:0] start_byte,
  input logic [4:0] end_byte,
  input logic [1:0] tag_count,
  input logic [MAX_TAGS-1:0][15:0] tags,
  input logic [4:0] offset,
  input logic held,
  input logic settling,
  input logic reserved,
  input logic [6:0] fill,
  input logic [6:0] alloc,
  input logic [1:0] writes,
  input logic [6:0] extent_end,
  input logic [6:0] held_start,
  input logic hole,
  input logic [6:0] hole_start,
  input logic [6:0] hole_end,
  input logic hole_closed,
  input logic crowded,
  input logic lapped,
  input logic plain,
  input logic plain_closed,
  input logic release_due,
  input logic behind_direct,
  input logic [MAX_TAGS-1:0][15:0] held_tags,
  input logic [1:0] held_tag_count,
  input logic checks_armed,
  input logic [1:0] bank_write,
  input logic [1:0][5:0] write_word,
  input logic read_request,
  input logic read_grant,
  input logic [15:0] read_tag,
  input logic read_last,
  input logic [4:0] read_bytes,
  input logic final_copy,
  input logic read_behind,
  input logic read_hole,
  input logic [LANE_OBJECTS-1:0][MAX_TAGS-1:0][15:0] queue_tags,
  input logic [LANE_OBJECTS-1:0][1:0] queue_tag_count,
  input logic [LANE_OBJECTS-1:0][6:0] queue_start,
  input logic [LANE_OBJECTS-1:0][6:0] queue_end,
  input logic [LANE_OBJECTS-1:0][4:0] queue_bytes,
  input logic [LANE_OBJECTS-1:0] queue_behind,
  input logic [LANE_OBJECTS-1:0] queue_hole,
  input logic [3:0] queue_tail,
  input logic [3:0] queue_head,
  input logic [3:0] queue_settled,
  input logic [2:0] head,
  input logic [2:0] tail,
  input logic [1:0] copy,
  input logic [6:0] read_addr,
  input logic [6:0] object_addr,
  input logic [7:0] deferred,
  input logic [7:0] owed,
  input logic kept_beat,
  input logic signed [8:0] adjust,
  input logic beat_credit,
  input logic object_credit
);

  // COMMAND AS RELEASE 1.0 SAW IT
  logic valid;
  logic first;
  logic last;

  assign valid = whole | opening | going_on;
  assign first = whole | opening;
  assign last = whole | closing;

  // RELEASE 1.0 STATE
  // The release stepped its read address past every object and wrote an
  // object's tags at its first beat. The lane loads the address from the
  // entry and writes the tags at completion, so the release's own values
  // are kept here.
  logic [6:0] release_write_addr;
  logic [6:0] release_read_addr;
  logic [6:0] release_object_addr;
  logic [MAX_TAGS-1:0][15:0] release_tags;
  logic [1:0] release_tag_count;

  // RELEASE 1.0 WRITE DECODE
  logic release_merged;
  logic release_direct;
  logic [1:0] release_bank_write;
  logic [1:0][5:0] release_word;
  logic release_request;

  assign release_merged = valid & ~first;
  assign release_direct = valid & last & (end_byte >= (first ? start_byte : offset));

  for (genvar b = 0; b < 2; b++) begin : g_release_bank
    assign release_bank_write[b] = (release_merged & (release_write_addr[0] == 1'(b)))
                                 | (release_direct & ((release_write_addr[0] ^ release_merged) == 1'(b)));
  end

  assign release_word[1] = release_write_addr[6:1];
  assign release_word[0] = release_write_addr[6:1] + 6'(release_write_addr[0]);
  assign release_request = (queue_head != queue_settled) & ~release_bank_write[release_read_addr[0]];

  // RELEASE 1.0 NEXT STATE
  typedef struct packed {
    logic [15:0] tag;
    logic last;
    logic [4:0] bytes;
    logic final_copy;
  } head_t;

  typedef struct packed {
    logic [3:0] tail;
    logic [3:0] settled;
    logic [3:0] head;
    logic [1:0] copy;
    logic beat_credit;
    logic object_credit;
  } pointers_t;

  logic [2:0] next_head;
  logic [1:0] next_copy;
  logic [6:0] next_addr;
  logic read_step;
  logic read_repeat;
  logic read_advance;
  head_t kept;
  head_t stepped;
  head_t repeated;
  head_t advanced;
  head_t expected;
  head_t expected_q;
  pointers_t pointers;
  pointers_t pointers_q;
  logic [LANE_OBJECTS-1:0][MAX_TAGS-1:0][15:0] expected_tags;
  logic [LANE_OBJECTS-1:0][1:0] expected_tag_count;
  logic [LANE_OBJECTS-1:0][6:0] expected_end;
  logic [LANE_OBJECTS-1:0][4:0] expected_bytes;
  logic [LANE_OBJECTS-1:0][MAX_TAGS-1:0][15:0] expected_tags_q;
  logic [LANE_OBJECTS-1:0][1:0] expected_tag_count_q;
  logic [LANE_OBJECTS-1:0][6:0] expected_end_q;
  logic [LANE_OBJECTS-1:0][4:0] expected_bytes_q;
  logic started = 1'b0;
  logic checked = 1'b0;

  assign next_head = head + 1'b1;
  assign next_copy = copy + 1'b1;
  assign next_addr = release_read_addr + 1'b1;

  assign read_step = read_grant & ~read_last;
  assign read_repeat = read_grant & read_last & ~final_copy;
  assign read_advance = read_grant & read_last & final_copy;

  assign kept.tag = queue_tags[head][copy];
  assign kept.last = release_read_addr == queue_end[head];
  assign kept.bytes = queue_bytes[head];
  assign kept.final_copy = copy == queue_tag_count[head];

  assign stepped.tag = kept.tag;
  assign stepped.last = next_addr == queue_end[head];
  assign stepped.bytes = kept.bytes;
  assign stepped.final_copy = kept.final_copy;

  assign repeated.tag = queue_tags[head][next_copy];
  assign repeated.last = release_object_addr == queue_end[head];
  assign repeated.bytes = kept.bytes;
  assign repeated.final_copy = next_copy == queue_tag_count[head];

  assign advanced.tag = queue_tags[next_head][0];
  assign advanced.last = next_addr == queue_end[next_head];
  assign advanced.bytes = queue_bytes[next_head];
  assign advanced.final_copy = queue_tag_count[next_head] == '0;

  assign expected = read_advance ? advanced : read_repeat ? repeated : read_step ? stepped : kept;

  assign pointers.tail = queue_tail + 4'(last);
  assign pointers.settled = queue_tail;
  assign pointers.head = queue_head + 4'(read_advance);
  assign pointers.copy = read_advance ? 2'd0 : (read_repeat ? next_copy : copy);
  assign pointers.beat_credit = read_grant & final_copy;
  assign pointers.object_credit = read_advance;

  // The release wrote the tags of a spanning object at its first beat, and
  // they are given here to its entry as the last beat completes it.
  always_comb begin
    expected_tags = queue_tags;
    expected_tag_count = queue_tag_count;
    expected_end = queue_end;
    expected_bytes = queue_bytes;
    for (int q = 0; q < LANE_OBJECTS; q++) begin
      if (last && (tail == 3'(q))) begin
        expected_tags[q] = whole ? tags : release_tags;
        expected_tag_count[q] = whole ? tag_count : release_tag_count;
        expected_end[q] = release_write_addr + 7'(release_merged & release_direct);
        expected_bytes[q] = end_byte - (first ? start_byte : offset);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_write_addr <= '0;
      release_read_addr <= '0;
      release_object_addr <= '0;
    end else begin
      release_write_addr <= release_write_addr + 7'(release_merged) + 7'(release_direct);
      if (read_step) begin
        release_read_addr <= next_addr;
      end
      if (read_repeat) begin
        release_read_addr <= release_object_addr;
      end
      if (read_advance) begin
        release_read_addr <= next_addr;
        release_object_addr <= next_addr;
      end
    end
    if (valid & first) begin
      release_tags <= tags;
      release_tag_count <= tag_count;
    end
  end

  always_ff @(posedge clk) begin
    expected_q <= expected;
    pointers_q <= pointers;
    expected_tags_q <= expected_tags;
    expected_tag_count_q <= expected_tag_count;
    expected_end_q <= expected_end;
    expected_bytes_q <= expected_bytes;
    checked <= started & rst_n;
    started <= 1'b1;
  end

  // ENVIRONMENT
  // The run starts in reset.
  // Scan is off.
  // The arbiter grants only a requesting lane.
  // No beat arrives while eight objects are queued.
  // There is no hand-over.
  // A new object comes only to a lane that holds none.
  // A further beat comes only to a lane that holds an object.
  // A whole object ends at or above its start byte, as it must to fit in one beat.
  // The second beat of an object that goes on further carries at least two aligned beats.
  // The last beat of a held object fills its extent exactly.
  // The last three rules concern the extent field of a second beat, which
  // release 1.0 did not send.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    assume (!scan_en);
    assume (!read_grant || read_request);
    assume (!(valid && (4'(queue_tail - queue_head) == 4'd8)));
    assume (!handover);
    assume (!((whole || opening) && held));
    assume (!(going_on && !held));
    assume (!(whole && (end_byte < start_byte)));
    assume (!(settling && !closing && (start_byte == 5'd0)));
    assume (!(reserved && going_on) || (closing == (7'(fill + 7'(writes)) == extent_end)));
  end

  // INVARIANTS
  // Each queued entry starts one beat past the end of the entry ahead of
  // it, and the next object one beat past the last entry. No entry is
  // placed behind a held extent, so no beat credit is ever kept back. The
  // hole is the extent of the held object, and it is dropped when that
  // object closes.
  logic [3:0] queued;
  logic queue_empty;
  logic [6:0] next_start;
  logic [2:0] last_entry;
  logic [LANE_OBJECTS-1:0] is_queued;
  logic [LANE_OBJECTS-1:0] follows;         // starts one beat past the entry ahead

  assign queued = 4'(queue_tail - queue_head);
  assign queue_empty = queue_head == queue_settled;
  assign next_start = reserved ? held_start : alloc;
  assign last_entry = tail - 1'b1;

  for (genvar q = 0; q < LANE_OBJECTS; q++) begin : g_queued
    localparam int AHEAD = (q + LANE_OBJECTS - 1) % LANE_OBJECTS;
    logic [2:0] position;

    assign position = 3'(q) - head;
    assign is_queued[q] = {1'b0, position} < queued;
    assign follows[q] = queue_start[q] == 7'(queue_end[AHEAD] + 1'b1);
  end

  always_comb begin
    if (started) begin
      assert (4'(queue_settled - queue_head) <= 4'd8);
      assert (4'(queue_tail - queue_settled) <= 4'd1);
      assert (queued <= 4'd8);
      assert (!queue_empty || (copy == '0));
      assert (checks_armed);

      assert (release_write_addr == (reserved ? fill : alloc));
      assert (reserved || (fill == alloc));
      assert (!reserved || (alloc == extent_end));
      assert (!held || ({held_tags, held_tag_count} == {release_tags, release_tag_count}));
      assert (hole == reserved);
      assert (!reserved || ({hole_start, hole_end} == {held_start, extent_end}));
      assert (!{hole_closed, crowded, lapped, plain, plain_closed, release_due, behind_direct});

      assert (!queue_empty || (release_read_addr == release_object_addr));
      assert (queue_empty || ({read_addr, object_addr} == {release_read_addr, release_object_addr}));
      assert ((queued == '0) || (queue_start[head] == release_object_addr));
      assert ((queued != '0) || (next_start == release_object_addr));
      assert ((queued == '0) || (next_start == 7'(queue_end[last_entry] + 1'b1)));
      for (int q = 0; q < LANE_OBJECTS; q++) begin
        assert (!is_queued[q] || (3'(q) == head) || follows[q]);
        assert (!is_queued[q] || !queue_behind[q]);
        assert (!is_queued[q] || !queue_hole[q]);
      end
      assert (queue_empty || !read_behind);
      assert (queue_empty || !read_hole);
      assert (deferred == '0);
      assert (owed == '0);
      assert (!kept_beat);
      assert (adjust == '0);
    end
  end

  // OBSERVABLE BEHAVIOUR
  // Every edge outside reset must move the pointers, credits and entries as
  // release 1.0 did. An entry written in reset lies past the reset tail and
  // is written again before it is queued. The head fields are compared only
  // while an object is queued, because an empty queue offers nothing and
  // its fields follow an entry not yet written. The request, the bank
  // writes and the read address are compared in every cycle.
  always_comb begin
    if (checked) begin
      assert ({queue_tail, queue_settled, queue_head, copy, beat_credit, object_credit} == pointers_q);
      assert (queue_empty || ({read_tag, read_last, read_bytes, final_copy} == expected_q));
      assert (queue_tags == expected_tags_q);
      assert (queue_tag_count == expected_tag_count_q);
      assert (queue_end == expected_end_q);
      assert (queue_bytes == expected_bytes_q);
    end
    if (started) begin
      assert (read_request == release_request);
      assert (bank_write == release_bank_write);
      assert (!bank_write[0] || (write_word[0] == release_word[0]));
      assert (!bank_write[1] || (write_word[1] == release_word[1]));
      assert (!read_grant || (read_addr == release_read_addr));
    end
  end

  // REACH
  always_comb begin
    if (checked) begin
      cover (read_repeat && (copy == 2'd2));
      cover (read_advance && !queue_empty && (4'(queue_settled - queue_head) == 4'd8));
      cover (read_advance && (4'(queue_settled - queue_head) >= 4'd2) && (queue_start[next_head] != queue_end[next_head]));
      cover (queue_empty && (queued != '0) && (queue_start[head] != queue_end[head]));
    end
  end

endmodule

bind ore_lane ore_lane_check u_check (.*);
