// Cutter lane that aligns its objects into a two-bank buffer and reads them back in turn.
module ore_lane
  import ore_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // BEAT COMMAND
  input  logic [DATA_W-1:0] data,
  input  logic whole,                  // object that starts and ends in this beat
  input  logic opening,                // object that goes on past this beat
  input  logic going_on,               // beat of the held object
  input  logic closing,                // last beat of the held object
  input  logic handover,               // closing beat that also opens the next object
  input  logic start_shift,            // rotate by the start byte, not the offset
  input  logic [4:0] start_byte,
  input  logic [4:0] end_byte,
  input  logic [1:0] tag_count,
  input  logic [MAX_TAGS-1:0][15:0] tags,
  input  logic [DATA_W-1:0] handover_data,  // beat rotated by the start byte of a hand-over

  // READ PORT
  output logic read_request,
  input  logic read_grant,
  output logic [15:0] read_tag,
  output logic read_last,
  output logic [4:0] read_bytes,       // bytes on the last beat, minus one
  output logic [DATA_W-1:0] read_data,

  // CREDITS
  output logic beat_credit,
  output logic object_credit
);

  localparam int BYTES = DATA_W / 8;
  localparam int ADDR_W = $clog2(LANE_BEATS);
  localparam int WORD_W = ADDR_W - 1;
  localparam int QUEUE_W = $clog2(LANE_OBJECTS);
  localparam int KEEP = 32;            // credits kept back while a hole is crowded

  // ROTATE
  logic [4:0] offset;                  // start byte of the held object
  logic [4:0] shift;
  logic [5:0][DATA_W-1:0] stage;
  logic [DATA_W-1:0] rotated;

  assign shift = start_shift ? start_byte : offset;
  assign stage[0] = data;

  for (genvar k = 0; k < 5; k++) begin : g_rotate
    localparam int WIDTH = 8 << k;
    assign stage[k+1] = shift[k] ? {stage[k][WIDTH-1:0], stage[k][DATA_W-1:WIDTH]} : stage[k];
  end

  assign rotated = stage[5];

  // BUFFER SPACE
  // An object that goes on past its first beat takes its buffer space at its
  // second beat, whose start byte field carries its aligned beats minus one.
  // Until then whole objects of other reads are placed ahead of it, and after
  // that behind its whole extent.
  logic [ADDR_W-1:0] fill;             // next aligned beat of the held object
  logic [ADDR_W-1:0] alloc;            // first aligned beat past every placed object
  logic pending;                       // held object has no space yet
  logic reserved;                      // held object has its space
  logic held;
  logic settling;                      // second beat of the held object
  logic reserved_next;
  logic [ADDR_W-1:0] extent;
  logic [1:0] writes;
  logic [ADDR_W-1:0] alloc_next;

  assign held = pending | reserved;
  assign settling = going_on & pending;
  assign reserved_next = (settling & ~closing) | (reserved & ~closing);
  assign extent = ADDR_W'(start_byte) + 1'b1;

  // HOLE
  // The extent of a held object is a hole that the allocator steps over, so
  // whole objects placed behind it are freed in allocation order and their
  // beat credits return at once. The hole stays until its object has been
  // read and the free run from alloc reaches it. That is at the object's
  // last read, unless the allocator has passed the hole since the object
  // closed. Then the objects placed up to the hole must be read too, which
  // the queue order shows unless a plain object lies among them, and in
  // that case the lane must drain.
  logic hole;
  logic [ADDR_W-1:0] hole_start;
  logic [ADDR_W-1:0] hole_end;
  logic hole_closed;                   // its last object has its entry
  logic [QUEUE_W:0] hole_entry;        // which is this one
  logic crowded;                       // whole objects were placed behind it
  logic lapped;                        // allocator passed it after it closed
  logic [QUEUE_W:0] lap_entry;         // entry of the object that ends at the hole
  logic lap_read;                      // and that entry has been read
  logic lap_plain;                     // a plain object lies before the hole
  logic plain;                         // held object placed outside the hole
  logic plain_closed;                  // a plain object closed while the hole stayed
  logic release_due;                   // last object of the hole has been read
  logic behind_direct;                 // entries behind an upgraded object free directly
  logic hole_create;
  logic hole_closing;
  logic drained;
  logic hole_release;
  logic upgrade;
  logic skip;
  logic keeping;

  // PLACEMENT PAST THE HOLE
  // A held object that settles less than 32 beats short of a closed hole is
  // placed past it, and the beats it leaves join the hole. Their credits
  // were sent already, so they are taken from the credits kept back while
  // the hole is crowded. The start keeps the bank of fill, so that the bank
  // writes do not depend on the jump.
  logic [ADDR_W-1:0] gap;              // free beats between alloc and the hole
  logic jump;
  logic [ADDR_W-1:0] target;
  logic [ADDR_W-1:0] base;             // first aligned beat of a settling object
  logic [ADDR_W-1:0] space_end;
  logic [ADDR_W:0] owed;               // beats freed and not yet returned
  logic kept_beat;                     // kept in the last cycle, not yet in owed
  logic [ADDR_W:0] owed_kept;
  logic owed_full;

  assign gap = hole_start - alloc;
  assign owed_kept = owed + (ADDR_W + 1)'(kept_beat);
  assign owed_full = owed_kept >= (ADDR_W + 1)'(KEEP);
  assign jump = settling & hole & (gap[ADDR_W-1:5] == '0) & owed_full;
  assign target = hole_end + ADDR_W'(hole_end[0] ^ fill[0]);
  assign base = jump ? target : fill;

  always_comb begin
    space_end = alloc;
    if (whole) begin
      space_end = alloc + 1'b1;
    end else if (settling) begin
      space_end = base + (closing ? ADDR_W'(writes) : extent);
    end
  end

  assign skip = hole & ~jump & (whole | settling) & (space_end == hole_start);
  assign alloc_next = skip ? hole_end : space_end;

  // WRITE DECODE
  logic [ADDR_W-1:0] write_addr;       // next aligned beat of this command
  logic write_merged;
  logic closing_direct;
  logic write_direct;
  logic [1:0] bank_merge;
  logic [1:0] bank_write;
  logic [1:0][WORD_W-1:0] write_word;

  // Every beat after the first completes the previous aligned beat. The last
  // beat also completes its own aligned beat when the object ends below the
  // wrap of the rotation, and then both banks are written in one cycle. A
  // whole object never ends below its start byte, so it is always written
  // directly.
  assign write_addr = whole ? alloc : base;
  assign write_merged = going_on;
  assign closing_direct = closing & (end_byte >= offset);
  assign write_direct = whole | closing_direct;
  assign writes = 2'(write_merged) + 2'(write_direct);

  // The bank writes feed the read request, so they are taken from the command
  // kinds and registers directly, past the write address multiplexer and the
  // rotate select.
  for (genvar b = 0; b < 2; b++) begin : g_bank_write
    assign bank_merge[b] = going_on & (fill[0] == 1'(b));
    assign bank_write[b] = (whole & (alloc[0] == 1'(b))) | bank_merge[b] | (closing_direct & (fill[0] != 1'(b)));
  end

  assign write_word[1] = write_addr[ADDR_W-1:1];
  assign write_word[0] = write_addr[ADDR_W-1:1] + WORD_W'(write_addr[0]);

  // MERGE
  logic [DATA_W-1:0] residue;          // rotated previous beat
  logic [BYTES-1:0] lower;
  logic [1:0][DATA_W-1:0] write_data;

  assign lower = {BYTES{1'b1}} >> offset;

  // The last rotate stage is folded into each bank's byte select, so a write
  // byte passes one three-way AND-OR instead of two multiplexers.
  for (genvar b = 0; b < 2; b++) begin : g_merge
    for (genvar i = 0; i < BYTES; i++) begin : g_byte
      logic from_residue;

      assign from_residue = bank_merge[b] & lower[i];
      assign write_data[b][8*i+:8] = ({8{from_residue}} & residue[8*i+:8])
                                   | ({8{~from_residue & shift[4]}} & stage[4][8*((i+BYTES/2)%BYTES)+:8])
                                   | ({8{~from_residue & ~shift[4]}} & stage[4][8*i+:8]);
    end
  end

  // Wide registers that hold their value between loads sit behind clock gates
  // instead of a hold multiplexer on every bit. A whole object leaves the
  // residue and offset of the held object alone.
  logic residue_clk;

  ore_clock_gate u_residue_gate (
    .clk     (clk),
    .en      (opening | going_on),
    .test_en (scan_en),
    .gclk    (residue_clk)
  );

  always_ff @(posedge residue_clk) begin
    residue <= handover ? handover_data : rotated;
  end

  always_ff @(posedge clk) begin
    if (opening) begin
      offset <= start_byte;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
      alloc <= '0;
      pending <= 1'b0;
      reserved <= 1'b0;
    end else begin
      alloc <= alloc_next;
      if (!reserved_next) begin
        fill <= alloc_next;
      end else if (going_on) begin
        fill <= base + ADDR_W'(writes);
      end
      pending <= opening | (pending & ~going_on);
      reserved <= reserved_next;
    end
  end

  // OBJECT QUEUE
  // An object takes its entry when it is complete, so whole objects placed
  // behind the held object are read ahead of it. Their space lies behind the
  // held extent, so their beat credits are kept until the held object has
  // been read.
  logic [LANE_OBJECTS-1:0][MAX_TAGS-1:0][15:0] queue_tags;
  logic [LANE_OBJECTS-1:0][1:0] queue_tag_count;
  logic [LANE_OBJECTS-1:0][ADDR_W-1:0] queue_start; // address of the first beat
  logic [LANE_OBJECTS-1:0][ADDR_W-1:0] queue_end;   // address of the last beat
  logic [LANE_OBJECTS-1:0][4:0] queue_bytes;
  logic [LANE_OBJECTS-1:0] queue_behind;            // placed behind a plain held object
  logic [LANE_OBJECTS-1:0] queue_hole;              // lies in the hole
  logic [QUEUE_W:0] queue_tail;        // next free entry
  logic [QUEUE_W:0] queue_head;        // object being read
  logic [QUEUE_W-1:0] tail;
  logic [QUEUE_W-1:0] head;
  logic allocate;

  assign tail = queue_tail[QUEUE_W-1:0];
  assign head = queue_head[QUEUE_W-1:0];
  assign allocate = whole | closing;

  // HELD OBJECT
  // Its tags are kept from its first beat and its start from its second,
  // until it takes its entry.
  logic [MAX_TAGS-1:0][15:0] held_tags;
  logic [1:0] held_tag_count;
  logic [ADDR_W-1:0] held_start;
  logic [ADDR_W-1:0] extent_end;
  logic held_tags_clk;

  ore_clock_gate u_held_tags_gate (
    .clk     (clk),
    .en      (opening),
    .test_en (scan_en),
    .gclk    (held_tags_clk)
  );

  always_ff @(posedge held_tags_clk) begin
    held_tags <= tags;
    held_tag_count <= tag_count;
  end

  always_ff @(posedge clk) begin
    if (settling) begin
      held_start <= base;
      extent_end <= base + extent;
    end
  end

  logic [ADDR_W-1:0] start_addr;
  logic [ADDR_W-1:0] end_addr;
  logic [4:0] end_bytes;
  logic [MAX_TAGS-1:0][15:0] entry_tags_in;
  logic [1:0] entry_tag_count_in;

  assign start_addr = whole ? alloc : (reserved ? held_start : base);
  assign end_addr = write_addr + ADDR_W'(write_merged & write_direct);
  assign end_bytes = end_byte - shift;
  assign entry_tags_in = whole ? tags : held_tags;
  assign entry_tag_count_in = whole ? tag_count : held_tag_count;

  for (genvar q = 0; q < LANE_OBJECTS; q++) begin : g_entry
    logic entry_clk;
    logic [MAX_TAGS-1:0][15:0] entry_tags;
    logic [1:0] entry_tag_count;
    logic [ADDR_W-1:0] entry_start;
    logic [ADDR_W-1:0] entry_end;
    logic [4:0] entry_bytes;
    logic entry_behind;
    logic entry_hole;

    ore_clock_gate u_entry_gate (
      .clk     (clk),
      .en      (allocate & (tail == QUEUE_W'(q))),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_tags <= entry_tags_in;
      entry_tag_count <= entry_tag_count_in;
      entry_start <= start_addr;
      entry_end <= end_addr;
      entry_bytes <= end_bytes;
      entry_behind <= whole & reserved & plain;
      entry_hole <= closing & hole & (jump | (~hole_closed & ~plain & crowded));
    end

    assign queue_tags[q] = entry_tags;
    assign queue_tag_count[q] = entry_tag_count;
    assign queue_start[q] = entry_start;
    assign queue_end[q] = entry_end;
    assign queue_bytes[q] = entry_bytes;
    assign queue_behind[q] = entry_behind;
    assign queue_hole[q] = entry_hole;
  end

  // READ STATE
  logic [ADDR_W-1:0] read_addr;        // next beat to read
  logic [ADDR_W-1:0] object_addr;      // first beat of the head object
  logic [1:0] copy;                    // tag being sent
  logic [QUEUE_W:0] queue_settled;     // queue_tail one edge later
  logic final_copy;
  logic read_behind;                   // head object lies behind a plain held object
  logic read_hole;                     // head object lies in the hole
  logic read_bank;                     // bank of the read in flight
  logic read_step;
  logic read_repeat;
  logic read_advance;

  // An entry is offered one cycle after it is written, when its fields have
  // reached the head registers below.
  assign read_request = (queue_head != queue_settled) & ~bank_write[read_addr[0]];

  assign read_step = read_grant & ~read_last;
  assign read_repeat = read_grant & read_last & ~final_copy;
  assign read_advance = read_grant & read_last & final_copy;

  // HEAD REGISTERS
  // The fields of the beat offered next are registered, so the arbiter sees
  // no queue multiplexer. They move to another entry or copy only while the
  // queue is empty or on the last beat of a copy. Which entry and copy that
  // is follows from registers, so one select serves every case and the grant
  // only chooses between it and the held fields. While the queue is empty
  // they follow the entry at its head.
  logic queue_empty;
  logic [QUEUE_W:0] queue_next;
  logic [QUEUE_W-1:0] next_head;
  logic [1:0] next_copy;
  logic [ADDR_W-1:0] next_addr;
  logic load;
  logic load_object;
  logic [QUEUE_W-1:0] load_entry;
  logic [1:0] load_copy;
  logic [ADDR_W-1:0] load_start;
  logic [ADDR_W-1:0] load_addr;
  logic [15:0] load_tag;
  logic [ADDR_W-1:0] load_end;
  logic [4:0] load_bytes;
  logic [1:0] load_tag_count;
  logic load_behind;
  logic load_hole;
  logic [ADDR_W-1:0] head_end;

  assign queue_empty = queue_head == queue_settled;
  assign queue_next = queue_head + 1'b1;
  assign next_head = queue_next[QUEUE_W-1:0];
  assign next_copy = copy + 1'b1;
  assign next_addr = read_addr + 1'b1;

  // An empty queue follows its head entry, a final copy loads the first copy
  // of the next object, and any other copy the next copy. The read address
  // takes an entry's start only once that entry is written.
  assign load = queue_empty | (read_grant & read_last);
  assign load_entry = (queue_empty | ~final_copy) ? head : next_head;
  assign load_copy = (queue_empty | final_copy) ? '0 : next_copy;
  assign load_addr = (queue_empty | final_copy) ? load_start : object_addr;
  assign load_object = (queue_empty & (queue_head != queue_tail)) | (read_advance & (queue_next != queue_tail));

  always_comb begin
    load_tag = '0;
    load_start = '0;
    load_end = '0;
    load_bytes = '0;
    load_tag_count = '0;
    load_behind = 1'b0;
    load_hole = 1'b0;
    head_end = '0;
    for (int q = 0; q < LANE_OBJECTS; q++) begin
      for (int t = 0; t < MAX_TAGS; t++) begin
        load_tag = load_tag | (queue_tags[q][t] & {16{(load_entry == QUEUE_W'(q)) && (load_copy == 2'(t))}});
      end
      load_start = load_start | (queue_start[q] & {ADDR_W{load_entry == QUEUE_W'(q)}});
      load_end = load_end | (queue_end[q] & {ADDR_W{load_entry == QUEUE_W'(q)}});
      load_bytes = load_bytes | (queue_bytes[q] & {5{load_entry == QUEUE_W'(q)}});
      load_tag_count = load_tag_count | (queue_tag_count[q] & {2{load_entry == QUEUE_W'(q)}});
      load_behind = load_behind | (queue_behind[q] & (load_entry == QUEUE_W'(q)));
      load_hole = load_hole | (queue_hole[q] & (load_entry == QUEUE_W'(q)));
      head_end = head_end | (queue_end[q] & {ADDR_W{head == QUEUE_W'(q)}});
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      read_tag <= load_tag;
      read_last <= load_addr == load_end;
      read_bytes <= load_bytes;
      final_copy <= load_copy == load_tag_count;
      read_behind <= load_behind;
      read_hole <= load_hole;
    end else if (read_grant) begin
      read_last <= next_addr == head_end;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= read_addr[0];
  end

  // HOLE STATE
  // A hole is released while nothing settles, and never in a cycle in which
  // the allocator steps over it. A hole object that closes with nothing
  // behind it lies in allocation order, so its hole is dropped at once. A
  // plain object that still holds its space when the hole is released takes
  // the hole over, unless another plain object closed before it or it closes
  // in that cycle.
  assign hole_create = settling & ~closing & ~hole;
  assign hole_closing = closing & hole & ~hole_closed & ~plain;
  assign drained = hole & lapped & (queue_head == queue_tail) & ~held;
  assign hole_release = ((release_due & (~lapped | (lap_read & ~lap_plain))) | drained) & ~settling & ~skip;
  assign upgrade = hole_release & reserved & plain & ~plain_closed & ~closing;
  assign keeping = hole & crowded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hole <= 1'b0;
      hole_closed <= 1'b0;
      crowded <= 1'b0;
      lapped <= 1'b0;
      lap_read <= 1'b0;
      lap_plain <= 1'b0;
      plain <= 1'b0;
      plain_closed <= 1'b0;
      release_due <= 1'b0;
      behind_direct <= 1'b0;
    end else begin
      if (whole && reserved && !plain) begin
        crowded <= 1'b1;
      end
      if (skip && hole_closed) begin
        lapped <= 1'b1;
        lap_read <= 1'b0;
        lap_plain <= plain | plain_closed | (settling & ~closing);
      end else if (read_advance && (queue_head == lap_entry)) begin
        lap_read <= 1'b1;
      end
      if (read_advance && hole_closed && (queue_head == hole_entry)) begin
        release_due <= 1'b1;
        behind_direct <= 1'b0;
      end
      if (settling && !closing && hole && !jump) begin
        plain <= 1'b1;
      end
      if (closing && plain) begin
        plain <= 1'b0;
        plain_closed <= 1'b1;
      end

      if (hole_create) begin
        hole <= 1'b1;
        hole_closed <= 1'b0;
        crowded <= 1'b0;
        lapped <= 1'b0;
      end
      if (hole_closing) begin
        if (crowded) begin
          hole_closed <= 1'b1;
        end else begin
          hole <= 1'b0;
        end
      end
      if (jump) begin
        hole_closed <= closing;
        crowded <= 1'b1;
        lapped <= 1'b0;
        release_due <= 1'b0;
      end
      if (hole_release) begin
        hole <= upgrade;
        hole_closed <= 1'b0;
        lapped <= 1'b0;
        release_due <= 1'b0;
        plain_closed <= 1'b0;
        if (upgrade) begin
          plain <= 1'b0;
          crowded <= 1'b1;
          behind_direct <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hole_create || jump) begin
      hole_start <= alloc;
      hole_end <= alloc_next;
    end
    if (upgrade) begin
      hole_start <= held_start;
      hole_end <= extent_end;
    end
    if (hole_closing || jump) begin
      hole_entry <= queue_tail;
    end
    if (skip) begin
      lap_entry <= queue_tail;
    end
  end

  // CREDITS
  // Space is freed as the final copy reads it. The beats of a hole come back
  // when it is released, and those of an object behind a plain held object
  // once that object has been read. While a hole is crowded every freed beat
  // first fills a reserve of 32 kept credits, which covers the beats left
  // before the hole when an object is placed past it. The rest are returned
  // one a cycle. The grant arrives late, so it only chooses among outcomes
  // formed from registers. A kept beat and the counts that a hole moves
  // reach owed one cycle later, through registers of their own.
  logic freed;
  logic deferring;
  logic freed_direct;
  logic releasing;
  logic holding;                       // freed beats are kept
  logic sending;                       // owed has a credit to send
  logic [ADDR_W:0] deferred;           // beats read behind a plain held object
  logic signed [ADDR_W+1:0] adjust;    // hole and jump counts for owed
  logic signed [ADDR_W+1:0] adjust_next;
  logic [ADDR_W:0] hole_size;
  logic [ADDR_W:0] abandoned;          // beats left before the hole by a jump
  logic [ADDR_W:0] owed_base;
  logic [ADDR_W:0] owed_less;
  logic [ADDR_W:0] owed_released;
  logic [ADDR_W:0] deferred_more;

  assign freed = read_grant & final_copy;
  assign deferring = read_behind & ~behind_direct & ~upgrade;
  assign freed_direct = freed & ~read_hole & ~deferring;
  assign releasing = read_advance & ~read_behind & ~read_hole;
  assign holding = keeping & ~owed_full;
  assign sending = keeping ? (owed_kept > (ADDR_W + 1)'(KEEP)) : (owed_kept != '0);
  assign hole_size = (ADDR_W + 1)'(ADDR_W'(hole_end - hole_start));
  assign abandoned = (ADDR_W + 1)'(gap) + (ADDR_W + 1)'(hole_end[0] ^ fill[0]);
  assign owed_base = owed_kept + (ADDR_W + 1)'(adjust);
  assign owed_less = owed_base - 1'b1;
  assign owed_released = owed_base + deferred;
  assign deferred_more = deferred + 1'b1;

  always_comb begin
    adjust_next = '0;
    if (hole_release) begin
      adjust_next = (ADDR_W + 2)'(hole_size) + (upgrade ? (ADDR_W + 2)'(deferred) : '0);
    end else if (jump) begin
      adjust_next = -(ADDR_W + 2)'(abandoned);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_tail <= '0;
      queue_settled <= '0;
      queue_head <= '0;
      read_addr <= '0;
      object_addr <= '0;
      copy <= '0;
      deferred <= '0;
      owed <= '0;
      kept_beat <= 1'b0;
      adjust <= '0;
      beat_credit <= 1'b0;
      object_credit <= 1'b0;
    end else begin
      if (allocate) begin
        queue_tail <= queue_tail + 1'b1;
      end
      queue_settled <= queue_tail;

      if (read_step) begin
        read_addr <= next_addr;
      end
      if (read_repeat) begin
        read_addr <= object_addr;
        copy <= next_copy;
      end
      if (read_advance) begin
        copy <= '0;
        queue_head <= queue_next;
      end
      if (load_object) begin
        read_addr <= load_addr;
        object_addr <= load_addr;
      end

      // A release comes with the last beat's own credit, so nothing owed is
      // sent in that cycle
      if (releasing || upgrade) begin
        deferred <= '0;
      end else if (freed && deferring) begin
        deferred <= deferred_more;
      end

      if (releasing) begin
        owed <= owed_released;
      end else if (sending && !freed_direct) begin
        owed <= owed_less;
      end else begin
        owed <= owed_base;
      end
      kept_beat <= freed_direct & holding;
      adjust <= adjust_next;
      beat_credit <= (freed_direct & ~holding) | sending;
      object_credit <= read_advance;
    end
  end

  // BUFFER BANKS
  logic [1:0][DATA_W-1:0] bank_rdata;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic bank_read;

    assign bank_read = read_grant & (read_addr[0] == 1'(b));

    ore_sram_64x256 u_sram (
      .clk   (clk),
      .ce    (bank_write[b] | bank_read),
      .we    (bank_write[b]),
      .addr  (bank_write[b] ? write_word[b] : read_addr[ADDR_W-1:1]),
      .wdata (write_data[b]),
      .rdata (bank_rdata[b])
    );
  end

  assign read_data = bank_rdata[read_bank];

  // ASSERTIONS
  // Armed at the first edge in reset, because a random start can leave rst_n
  // high before any reset has reached the partition.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
                   queue_empty || ({read_tag, read_last, read_bytes, final_copy, read_behind, read_hole}
                                   == {queue_tags[head][copy], read_addr == queue_end[head],
                                       queue_bytes[head], copy == queue_tag_count[head], queue_behind[head],
                                       queue_hole[head]}));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !queue_empty || (copy == '0));

  // At most one ending and one starting object a command, the ending one held
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(going_on && !held));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(opening && held && !closing));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(handover && !(opening && closing)));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(pending && reserved));

  // Writes of the held object stay inside its extent and fill it exactly
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
                   !reserved || ((extent_end != fill) && (ADDR_W'(extent_end - fill) <= ADDR_W'(32))));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
                   !(reserved && closing && (ADDR_W'(fill + ADDR_W'(writes)) != extent_end)));

  // Beats kept back behind a plain held object wait for an entry of that
  // object, or for the object itself while it is still being written
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
                   !((queue_head == queue_tail) && !reserved && (deferred != '0)));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
                   !(read_advance && read_behind && (queue_next == queue_tail) && !reserved));

  // Allocation never enters the hole, and a settling object that is not
  // placed past it fits before it
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
                   !(hole && (ADDR_W'(alloc - hole_start) < ADDR_W'(hole_end - hole_start))));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
                   !(settling && hole && !jump && ((closing ? ADDR_W'(writes) : extent) > gap)));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(jump && (owed_kept < abandoned)));

`ifdef VERILATOR
  // SHADOW OCCUPANCY
  // Kept out of the lane proof, whose induction cannot bound a map of every
  // beat. A beat is taken from its allocation and unread from its write,
  // both until a final copy reads it. No write may land on an unread beat,
  // and the credits that the dispatcher can hold must fit in the free run
  // that the allocator walks from alloc.
  logic [LANE_BEATS-1:0] taken;
  logic [LANE_BEATS-1:0] unread;
  int given;                           // credits sent less beats allocated
  int free_run;
  int path_beats;
  logic [ADDR_W-1:0] walk;
  logic [ADDR_W-1:0] space_first;
  int space_beats;

  assign space_first = whole ? alloc : base;
  assign space_beats = whole ? 1 : (settling ? (closing ? int'(writes) : int'(extent)) : 0);

  always_comb begin
    path_beats = hole ? LANE_BEATS - int'(ADDR_W'(hole_end - hole_start)) : LANE_BEATS;
    free_run = 0;
    walk = alloc;
    for (int k = 0; k < LANE_BEATS; k++) begin
      if (free_run == k && k < path_beats && !taken[walk]) begin
        free_run = k + 1;
        walk = walk + 1'b1;
        if (hole && walk == hole_start) begin
          walk = hole_end;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= '0;
      unread <= '0;
      given <= LANE_BEATS;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (bank_write[b]) begin
          unread[{write_word[b], 1'(b)}] <= 1'b1;
        end
      end
      for (int k = 0; k < space_beats; k++) begin
        taken[ADDR_W'(space_first + ADDR_W'(k))] <= 1'b1;
      end
      if (freed) begin
        taken[read_addr] <= 1'b0;
        unread[read_addr] <= 1'b0;
      end
      given <= given - space_beats + int'(beat_credit);
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_overwrite
    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
                     !(bank_write[b] && unread[{write_word[b], 1'(b)}]));
  end

  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) given <= free_run);
`endif

endmodule
