ORE interface
=============

ORE takes object lookups from the command unit, finds each object in its
hashed index, reads the page that holds it once from the buffer fabric and
returns every requested object on one AXI4-Stream to host DMA. This note
gives what is seen at the ports and registers, fully enough to build a
testbench from. Every time is in cycles of ``clk_core`` unless it names
``pclk``.

Ports
-----

All ports but ``pwr_sw_good``, ``rst_core_n`` and ``presetn`` are
synchronous to the clock of their interface. Every valid/ready pair follows
the AXI rule: a transfer happens on a rising edge where both are high, and a
sender does not drop valid or change data until the transfer.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 937.5 ps (1066.67 MHz); 10 ns in scan shift
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously, released through a synchronizer
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1, 1
     - ``clk_core``
     - lookup request handshake
   * - ``req_key``
     - in
     - 64
     - ``clk_core``
     - object key
   * - ``req_tag``
     - in
     - 16
     - ``clk_core``
     - request tag, returned in ``obj_tuser[15:0]``
   * - ``upd_valid``, ``upd_ready``
     - in, out
     - 1, 1
     - ``clk_core``
     - index update handshake
   * - ``upd_key``
     - in
     - 64
     - ``clk_core``
     - key of the entry
   * - ``upd_way``
     - in
     - 2
     - ``clk_core``
     - way to write
   * - ``upd_page``, ``upd_offset``, ``upd_length``
     - in
     - 32, 14, 10
     - ``clk_core``
     - packed page, byte offset in the page, length in bytes (0 invalidates the way)
   * - ``prd_valid``, ``prd_ready``
     - out, in
     - 1, 1
     - ``clk_core``
     - page read handshake
   * - ``prd_page``, ``prd_id``
     - out
     - 32, 4
     - ``clk_core``
     - page to read and its read ID
   * - ``pd_tvalid``, ``pd_tready``
     - in, out
     - 1, 1
     - ``clk_core``
     - page data handshake
   * - ``pd_tdata``
     - in
     - 256
     - ``clk_core``
     - 32 page bytes, byte ``i`` of the beat in ``pd_tdata[8i+7:8i]``
   * - ``pd_tid``, ``pd_tlast``
     - in
     - 4, 1
     - ``clk_core``
     - read ID of the beat, last beat of the read
   * - ``obj_tvalid``, ``obj_tready``
     - out, in
     - 1, 1
     - ``clk_core``
     - object stream handshake
   * - ``obj_tdata``, ``obj_tkeep``
     - out
     - 256, 32
     - ``clk_core``
     - object bytes and byte enables
   * - ``obj_tuser``
     - out
     - 18
     - ``clk_core``
     - ``{status[1:0], tag[15:0]}``
   * - ``obj_tlast``
     - out
     - 1
     - ``clk_core``
     - last beat of a response
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk_core``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low, asserted asynchronously, released through a synchronizer
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - APB3 control
   * - ``apb_paddr``, ``apb_pwdata``
     - in
     - 12, 32
     - ``pclk``
     - APB3 address and write data
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - ``pclk``
     - APB3 read data, ready and error
   * - ``pwr_sw_en``
     - out
     - 1
     - ``clk_core``
     - request to the regulator to switch VDD_SW on
   * - ``pwr_sw_good``
     - in
     - 1
     - async
     - VDD_SW is up, from the regulator
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - static
     - scan shift enable and test mode; 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6, 6
     - shift clock
     - scan chains (below)

Index
-----

The index holds 2,048 entries in four ways of 512 sets. An entry is 64 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:56
     - ``key_tag``
   * - 55:24
     - ``page``
   * - 23:10
     - ``offset``
   * - 9:0
     - ``length``; 0 marks an empty way

The hash uses the committed 64-bit seed ``S``. With ``h = key ^ S``:

* ``set[i]`` is the XOR of every ``h[j]`` with ``j mod 9 == i`` (``i`` = 0 to 8),
* ``key_tag[i]`` is the XOR of every ``h[j]`` with ``j mod 8 == i`` (``i`` = 0 to 7).

Both functions are linear, so two keys that differ in bits ``j``, ``j+8``,
``j+9`` and ``j+17`` share set and key tag. Every key bit feeds one set bit
and one key-tag bit, so set and key tag have equal parity and 16 bits are
checked: an absent key matches a full set with a probability of about 3.1%.
The command unit checks the key stored with the object.

Update
   An accepted update hashes ``upd_key`` and writes ``{key_tag, upd_page,
   upd_offset, upd_length}`` into way ``upd_way`` of its set. It is written
   exactly three cycles after its transfer. An update with ``upd_offset +
   upd_length > 16384`` is accepted, not written, and counted in
   ``UPDATE_REJECTS``. A written update of non-zero length whose key tag
   equals that of another valid way of its set is counted in
   ``UPDATE_CLASHES``.
   ``upd_length`` of 0 empties the way. ``upd_ready`` is low in the cycle
   after each accepted update, so updates can be accepted every other cycle.

Lookup
   A lookup hits way ``w`` when ``w`` is valid and its key tag equals the
   request's. It reads the index one cycle after its transfer. A lookup
   accepted in the same cycle as an update or earlier sees the index before
   that update, and one accepted later sees it after. ``req_ready`` is low
   in the two cycles after an accepted update, so no lookup falls between.
   A lookup that hits no way returns a miss. A lookup that hits two or more
   ways returns a miss and is counted in ``DOUBLE_HITS``.

Clear
   After ``rst_core_n`` ends, and on an index clear, every way of every set
   is written empty in 256 cycles. ``req_ready`` and ``upd_ready`` are low
   while a clear runs, and an update or lookup already accepted when a clear
   starts completes first.

Requests and responses
----------------------

Every accepted request gets exactly one response on the object stream: the
object with status 0, or one miss or error beat. The order of responses of
different requests is free, so the command unit must keep the tags of
outstanding requests distinct, and a testbench matches responses by tag.

Object
   An object of ``length`` bytes at ``offset`` in page ``P`` is sent as
   ``ceil(length/32)`` beats. Beat ``k`` holds object bytes ``32k`` to
   ``32k+31`` with object byte ``32k+i`` in ``obj_tdata[8i+7:8i]``. Page byte
   ``b`` is byte ``b mod 32`` of beat ``b/32`` of the read. ``obj_tkeep`` is
   all ones but on the last beat, where its low ``length - 32(n-1)`` bits are
   set (``n`` beats). Bytes whose keep bit is 0 are 0. ``obj_tuser`` holds
   ``{2'd0, tag}`` on every beat and ``obj_tlast`` marks the last beat.

Miss and error
   One beat with ``obj_tkeep`` and ``obj_tdata`` zero, ``obj_tlast`` set and
   ``obj_tuser`` ``{2'd1, tag}`` for a miss or ``{2'd2, tag}`` for an error.
   Status 3 is never sent.

An error is returned for an object that no lane can take because every
lane holds an object that continues past the beat and none of them can take
it beside that object. Only overlapping objects of one page lead there,
whether the index holds them together or an update moves a key onto bytes
that overlap its old object while a read of the page is open, because at
most ``LANES`` reads are issued at a time and each read has at most one
object that continues past a beat. Each refused object is counted once in
``OBJECT_ERRORS``, however many tags it has.

Page reads and merging
----------------------

An open read is an entry of the merge table. There are 16 entries, and
``prd_id`` is the entry's index. A hit joins an open read of its page in
either of these cases:

* the read is queued, that is, not yet transferred on ``prd_*``, whatever
  the object's first beat,
* the read is issued and the object's first beat ``offset[13:5]`` is at
  least the read's count of accepted beats plus 1 (the join margin).

The state and the count are taken after the fourth edge that follows the
hit's request transfer, so a read transferred on ``prd_*`` at the fifth
edge still counts as queued, and a beat accepted at the fifth edge is not
counted. Otherwise the hit opens a new read, so one page can be read more
than once.

A joining hit adds its tag to an existing object of that read with the
same offset and length when that object has fewer than 4 tags. Otherwise it
takes a new object descriptor. There are 32 descriptors. An object with
several tags is sent once for each tag, one whole object after another.
A hit that finds 4 tags on its object opens a new read.

``req_ready`` is high only while the free entries, free descriptors and free
miss-queue slots each exceed the number of requests accepted but not yet
decided, so an accepted request always finds room. Up to 7 requests are in
that window. Requests for one open page join it under these rules, so the 32 descriptors limit the objects that can wait for data, and the 16
entries the pages.

The read is issued on ``prd_*`` in the order that entries were opened,
while fewer than 3 (``LANES``) reads are issued and not yet ended.
``prd_valid`` rises 6 cycles after the transfer of a hit that opens a
read without contention. Every read returns exactly 512 beats. Beats of
different reads may come in any order and may interleave. Beats are
counted per read ID, and the read ends with its 512th beat whatever
``pd_tlast`` says. A beat whose ``pd_tlast`` disagrees with the count is
counted in ``TLAST_MISMATCHES``. A beat for a read ID that is not issued is
dropped and counted in ``BEATS_DROPPED``. A dropped beat is counted in
``BEATS_DROPPED`` only. ``TLAST_MISMATCHES`` counts a beat when the
dispatcher takes it, which a stalled object stream can delay. The entry
becomes free once its 512th beat has passed to the lanes, which a stalled
object stream can delay.

``pd_tready`` falls only while an object that starts in the waiting beats
is offered a lane without room for it, or while an object answered with
error status sends its error responses. A lane runs short of room only while
the object stream holds its objects back, or, in a rare order, while a
second object that spans beats is still arriving on a lane whose earlier
such object cannot yet give back its space (specification, Lanes and
output).
Lanes are offered in turn, and an object that does not fit the lane it is
offered waits for the next lane in the next cycle, so a lane short of room
can cost a cycle even while another lane has room. A beat in which at most
three (``LANES``) objects start or end passes in one cycle, in whatever
order the beats of the issued reads interleave, and each further object
costs at most one cycle.

Relocation
----------

Compaction first rewrites every index entry of the old page through the
update port, then writes the old page number to ``RELOC_PAGE`` and 1 to
``RELOC_CTRL.start``. ``RELOC_STATUS.done`` reads 0 from the write of
``start`` until no open read and no decided or undecided lookup past the
index read holds that page, and then 1. The write of ``start`` clears done, so no
read after it returns the done of an earlier relocation. After ``presetn``,
done reads 0 until a new start has finished; after ``rst_core_n`` alone it
reads 1. A relocation that a reset ended is started again. Lookups for that page accepted before the rewrite
are still served from the old page.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a lookup and an update on one set
     - the lookup sees the update if it was accepted after it, and the entry before it if it was accepted in the same cycle or earlier
   * - two updates to one word
     - applied in the order of acceptance, each on the word that the one before wrote, since updates are at least two cycles apart
   * - two updates to one way of one set
     - the later one wins
   * - a request and an update that moves its object while the read is open
     - the request gets the object that the index named at its lookup. A later request gets the new object, in its own descriptor, because descriptors are matched by offset and length
   * - a join racing the page read transfer or the beat count
     - joins if the read is still queued, or if the object's first beat is at least the accepted beat count plus 1, both after the fourth edge from the request transfer. Otherwise it opens a new read. Either way the object is sent exactly once for each tag
   * - duplicate keys in one read
     - up to 4 tags share one descriptor and the object is sent once for each. A fifth request opens a new read
   * - a double hit
     - a miss, counted in ``DOUBLE_HITS`` and ``MISSES``
   * - reads returning out of order or interleaved
     - each read is counted by its own ID. The order of responses between reads is free
   * - a relocation start against updates and lookups
     - updates accepted before the ``RELOC_CTRL`` write are written before the start reaches the core. Lookups past the index read at the start, and open reads of the page, hold ``done`` at 0 until they drain
   * - an index clear against accepted requests
     - every lookup and update accepted before the clear completes on the old contents first
   * - ``rst_core_n`` alone
     - every outstanding request is lost without a response, the index is cleared, VDD_SW is cycled, and the register file sends its configuration again. Counters restart at 0
   * - ``presetn`` alone
     - the registers return to their reset values and are sent to the core, so a committed non-zero seed is replaced by 0 with a clear, and lookups and updates pause until it ends. Traffic in flight is answered

Power states
------------

VDD_SW holds the lanes and the output arbiter. ``PWR_CTRL.on`` asks for it,
and is 1 after reset.

.. list-table::
   :header-rows: 1

   * - Code
     - State
     - ``req_ready``
     - Clamps
     - ``pwr_sw_en``
   * - 0
     - ``OFF``: VDD_SW off, waiting for ``pwr_sw_good`` low
     - 0
     - on
     - 0
   * - 1
     - ``RAMP``: waiting for ``pwr_sw_good`` high, then 64 cycles
     - 0
     - on
     - 1
   * - 2
     - ``RESET``: partition clock on, ``sw_rst_n`` low for 16 cycles, then 8 cycles more with it high
     - 0
     - on
     - 1
   * - 3
     - ``ON``
     - may be 1
     - off from the second cycle
     - 1
   * - 4
     - ``DRAIN``: no new requests, waiting for every accepted request to be answered and the engine to be empty
     - 0
     - off
     - 1
   * - 5
     - ``FALL``: clamps on, then ``sw_rst_n`` low and clock stopped, waiting for ``pwr_sw_good`` low
     - 0
     - on from the second cycle
     - 0 from the third cycle

``OFF`` goes to ``RAMP`` once ``PWR_CTRL.on`` is 1 and the synchronized
``pwr_sw_good`` is low. ``ON`` goes to ``DRAIN`` when ``PWR_CTRL.on`` is 0.
``DRAIN`` goes to ``FALL`` when the count of accepted requests equals the
count of responses sent, the merge table and pipeline are empty and every
lane credit has returned. ``FALL`` goes to ``OFF`` when ``pwr_sw_good`` is
low, at the earliest after three cycles. ``RAMP`` and ``RESET`` go to
``FALL`` when ``PWR_CTRL.on`` is 0. ``DRAIN`` and ``FALL`` run to their end
whatever it is. The index and the update port stay live in every state.

The clamp enable is registered beside the clamps, so the clamps follow the
state one cycle late. They open in the second cycle of ``ON``, 9 cycles
after ``sw_rst_n`` rises, and close in the second cycle of ``FALL``.
``sw_rst_n``, the partition clock and ``pwr_sw_en`` fall in the third cycle
of ``FALL``, when the clamps have been closed for a full cycle. A response
is counted as sent three cycles after its last transfer, so ``FALL``
starts in the fourth cycle after it at the earliest.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_core_n``
     - 4 ``clk_core`` cycles
     - every ``clk_core`` register, the index (by a clear), the power state (to ``OFF``, which first waits for ``pwr_sw_good`` low) and the counters
   * - ``presetn``
     - 2 ``pclk`` cycles
     - the register file, to the reset values below

After either reset ends, the register file sends every configuration value
to the core again, and ``req_ready`` and ``upd_ready`` stay low until the
core has them and any clear that they start has finished. A resent seed
that differs from the core's seed is taken as a commit and starts a clear.
The first configuration after either reset starts no relocation and no
clear command, and ends any relocation in progress. No port accepts a
transfer while the logic behind it is in reset. ``prd_valid`` and
``obj_tvalid`` fall when ``rst_core_n`` is asserted, without waiting for a
clock edge, and stay low while it is low, as the ready outputs do, so no
read or object beat is offered at any edge in reset. ``rst_core_n`` must also
reset the buffer fabric's return path, so no beat of a read issued before
it arrives after it. ``rst_core_n`` must also reset host DMA's
object-stream receiver, since a response in progress ends without
``obj_tlast``. After ``rst_core_n`` alone the core takes the last committed
seed again; a staged seed still waits for its commit.

Registers
---------

APB3 with 32-bit data. Every access takes three ``pclk`` cycles: the
setup phase and an access phase with one wait state. ``apb_pready`` is
high only in the access phase's second cycle, with ``apb_prdata`` and
``apb_pslverr`` from registers. A read returns the register as it stood at
the end of the access phase's first cycle, and a write takes effect at the
end of the access. An access whose access phase begins in ``presetn`` waits
until the register file has left its reset. ``apb_pslverr`` is set for an address that is
not listed, which reads 0. Values from the core reach the register file
within 16 ``pclk`` cycles. A write-only register reads 0 without
``apb_pslverr``. Bits not named under Fields read 0 and ignore writes. A
write reaches the core within 16 ``pclk`` cycles of the end of its access.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4F524501
     -
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - [0] ready (configured, no clear, power state ``ON``); [1] clear running; [6:4] power state
   * - 0x008
     - ``SEED_LO``
     - RW
     - 0
     - staged seed [31:0]
   * - 0x00C
     - ``SEED_HI``
     - RW
     - 0
     - staged seed [63:32]
   * - 0x010
     - ``INDEX_CTRL``
     - WO
     -
     - [0] commit: the staged seed becomes the seed and the index is cleared; [1] clear the index
   * - 0x014
     - ``RELOC_PAGE``
     - RW
     - 0
     - page of the next start
   * - 0x018
     - ``RELOC_CTRL``
     - WO
     -
     - [0] start
   * - 0x01C
     - ``RELOC_STATUS``
     - RO
     - 0
     - [0] done
   * - 0x020
     - ``PWR_CTRL``
     - RW
     - 1
     - [0] on
   * - 0x024
     - ``SEED_ACTIVE_LO``
     - RO
     - 0
     - committed seed [31:0]
   * - 0x028
     - ``SEED_ACTIVE_HI``
     - RO
     - 0
     - committed seed [63:32]
   * - 0x040
     - ``LOOKUPS``
     - RO
     - 0
     - requests accepted
   * - 0x044
     - ``HITS``
     - RO
     - 0
     - lookups that hit one way
   * - 0x048
     - ``MISSES``
     - RO
     - 0
     - lookups answered with a miss, double hits included
   * - 0x04C
     - ``DOUBLE_HITS``
     - RO
     - 0
     - lookups that hit two or more ways
   * - 0x050
     - ``JOINS``
     - RO
     - 0
     - hits that joined an open read
   * - 0x054
     - ``PAGE_READS``
     - RO
     - 0
     - page reads issued
   * - 0x058
     - ``UPDATES``
     - RO
     - 0
     - updates accepted
   * - 0x05C
     - ``UPDATE_CLASHES``
     - RO
     - 0
     - updates of non-zero length written over a key tag held by another way
   * - 0x060
     - ``UPDATE_REJECTS``
     - RO
     - 0
     - updates not written because offset plus length exceeds 16384
   * - 0x064
     - ``BEATS_DROPPED``
     - RO
     - 0
     - beats for a read ID that is not issued
   * - 0x068
     - ``TLAST_MISMATCHES``
     - RO
     - 0
     - beats whose ``pd_tlast`` disagrees with the beat count
   * - 0x06C
     - ``OBJECT_ERRORS``
     - RO
     - 0
     - objects answered with error status

Counters are 32 bits, wrap, and are cleared by ``rst_core_n``. ``SEED_LO``
and ``SEED_HI`` stage a seed, and only a commit applies it, because entries
written under another seed can never be found or erased.

Scan
----

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Level
   * - 0 to 2
     - ``clk_core``
     - ``ore``
   * - 3
     - ``pclk``
     - ``ore``
   * - 4, 5
     - ``clk_core``
     - ``ore_lanes``, out through the clamps

In shift, ``scan_en`` and ``test_mode`` are 1. ``test_mode`` releases the
clamps, holds ``sw_rst_n`` released, ``pwr_sw_en`` high and the partition
clock on, and bypasses the reset synchronizers, so shifting never switches
the rail or clamps a chain.
