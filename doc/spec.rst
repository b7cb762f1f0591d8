ORE specification
=================

ORE is the packed-object read engine of the object-storage SSD controller.
The command unit sends it a 64-bit object key and a tag. ORE hashes the key
into a 4-way index, finds the page, byte offset and length of the object,
merges the request into one of 16 open page reads, streams each page once
from the buffer fabric and cuts every requested object out of it in one of
three lanes. Objects leave on a 256-bit AXI4-Stream to host DMA, tagged with
the request tag. The ports, registers and every rule that a testbench needs
are in the ORE interface note. This note gives the structure, sizes,
floorplan, clocking and power plan, and derives the main margins.

The block is built in ASAP7 with OpenROAD-flow-scripts at 1066.67 MHz
(937.5 ps), as two levels:

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Supply
     - Contents
   * - top
     - ``ore``
     - VDD_AON
     - intake, hash, index and its four SRAMs, merge table, descriptor pool, page reader, dispatcher, register file, power sequencer, clamps
   * - partition
     - ``ore_lanes`` (instance ``u_lanes``)
     - VDD_SW
     - three cutter lanes with two buffer SRAMs each, output arbiter

Data flow
---------

A request enters on the west edge and is registered by ``ore_intake``. The
hash of the key and the committed seed gives a 9-bit set and an 8-bit key
tag in the same cycle, and the set addresses all four way SRAMs of
``ore_index`` directly, because the macro latches its own inputs. The
selected half of each way's word is registered, compared with the key tag,
and the hit way's entry is registered. ``ore_merge`` then decides in one
cycle whether the hit joins an open read of its page or opens a new one,
and ``ore_reader`` issues new reads on the west edge, at most ``LANES`` at
a time.

.. list-table:: Lookup pipeline
   :header-rows: 1

   * - Edge
     - Registered
     - Unit
   * - 0
     - request
     - ``ore_intake``
   * - 1
     - word address, in the way SRAMs
     - ``ore_hash``, ``ore_index``
   * - 2
     - selected half of each way
     - ``ore_index``
   * - 3
     - key-tag compare, hit way, entry
     - ``ore_index``
   * - 4
     - page compare against the 16 entries, object compare against the 32 descriptors
     - ``ore_merge``
   * - 5
     - merge decision
     - ``ore_merge``
   * - 6
     - ``prd_valid`` at the port
     - ``ore_reader``

A hit on a page with no open read therefore raises ``prd_valid`` six
cycles after the request transfer, one inside the limit of seven. The merge
decision was first planned as one cycle, with the page and object compares
and the allocation together. It missed the slow corner in a trial placement of the merge unit alone,
because the 24-bit object compare against 32 descriptors is
followed by an OR over each entry's descriptors. The compares are
therefore registered at edge 4, and the decision at edge 5 uses them with
forwarding of the previous decision.

Page data returns on ``pd_*``. ``ore_dispatch`` counts the accepted beats of
each read, compares every beat with the object descriptors of its read and
hands each object's part of the beat to a lane. The beat registers of each
of its stages sit behind one clock gate of that stage. The beat and the lane
commands enter ``ore_lanes`` through registers on its west edge. Each lane
rotates the beat by the object's start byte, merges the residue of the
previous beat and writes aligned beats into its two buffer SRAMs, on
alternate beats. The arbiter sends complete objects, once for each tag, and
merges miss and error responses.

Index
-----

Each way is one ``fakeram_256x128`` that holds two 64-bit entries a word.
The macro has no write mask, so an update reads the word two cycles after
its transfer and writes the modified word in the next cycle. Updates take
the SRAM ports ahead of lookups. ``req_ready`` is held low for the two
handshakes whose SRAM slots the update needs, which keeps the lookup
pipeline free of stalls and gives the ordering rule of the interface note
without forwarding. Two updates are at least two cycles apart, so the
second one reads the word after the first one has written it.

The SRAMs power up with random contents. After ``rst_core_n`` and on every
clear, all 256 words of the four ways are written in parallel in 256
cycles. A seed commit also clears, because an entry written under another
seed can never be found or erased.

Merge table and descriptors
---------------------------

.. list-table::
   :header-rows: 1

   * - Table
     - Size
     - Held in
     - Fields
   * - merge table
     - 16 entries
     - flops, each page behind a clock gate
     - page, state (free, queued, issued), accepted beat count
   * - descriptors
     - 32
     - flops, the object fields and the read behind clock gates
     - offset, length, spanning mark, read, tag count
   * - tag pool
     - 32 rows of 4 tags
     - flops behind clock gates
     - request tags, one row a descriptor
   * - miss queue
     - 8
     - flops
     - tag, status
   * - read queue
     - 16
     - flops
     - read ID in the order of opening

The read ID is the entry index, so ``prd_id`` and ``pd_tid`` are 4 bits.
Beats are counted per read at the port. The merge decision is registered at
edge 5 and reaches the descriptors at edge 6, and the dispatcher compares a
beat with the descriptors in the cycle after the beat's acceptance. A new
descriptor or tag is therefore in place for every beat accepted from edge 6
on, and only a beat accepted at edge 5 can miss it. The join rule follows:

* A queued read has accepted no beat. Its page read transfers at edge 5 at
  the earliest, so its first beat is accepted at edge 6 at the earliest,
  and it takes an object in any beat.
* An issued read can accept the beat at its count at edge 5, so the object
  must start at least one beat (the join margin) beyond its count after
  edge 4.

The margin is the least that the pipeline allows. The pipeline model fails
with a margin of 0, and it fails as well when an issued read that has
accepted no beat takes an object in beat 0.

A second request for an object that already has a descriptor in the read
adds its tag to that descriptor's row of the tag pool. The descriptor is identified by its offset
and length, not by set and way, because an index update can give a set and
way to another object while the read is open. The tag is added under the
same rule as a new descriptor, so the tags are complete when the object's
first beat is dispatched. An object with four tags takes no more, and a
fifth request for it opens a new read of the page.

The first two free slots of each table are registered and the merge
decision chooses between them, so allocations in consecutive cycles never
take one slot.

An entry's page and a descriptor's offset, length and read are written
only into a free row or the row being taken, so each sits behind a clock
gate of its row instead of a hold multiplexer on each bit. With the offset and length, the
descriptor stores whether the object goes on past its start beat. The
dispatcher's select stage reads that spanning mark and keeps no copy. The
mark is written an edge before the descriptor is valid, and never while
one of the descriptor's objects waits in the select stage.

Tag pool
--------

Every tag of a hit is written once, into the tag pool of ``ore_merge``,
and stays there until it is handed on. The pool holds 32 rows of four
16-bit slots, one row for each descriptor, and the descriptor keeps only
the count of its tags. The hit that opens a descriptor writes slot 0 of its
row and each join writes the next slot. Every slot sits behind a clock gate
instead of a hold multiplexer on each bit, as the lanes' object queues do.
Slot 0 is written by the same hit as the descriptor's offset and length and
shares their gate, and slots 1 to 3 have a gate each. The eight tag slots
of the miss queue are built the same way.

The dispatcher carries descriptor indices through its match, select and
lane stages, never tags. Its three slots address the pool, and each slot's
row comes back in the same cycle for the lane command, where
``lane_tag_count`` and ``lane_tags`` are registered. A refused object is
read through its slot as well, one tag for each error response on
``rsp_tag``, so no new group of objects enters the slots until its last
error response has left.

A row is released when its tags have been handed on, either with the
object's lane command or with the last error response of a refused object.
An object that spans beats therefore releases its row at its first beat
and its descriptor at its last. A descriptor is taken again only when both
it and its row are free, and only such descriptors are counted for
``req_ready``. Rows live in always-on logic and are released at the
hand-off into the partition, not on a credit from it, so the partition's
power state never holds a row. ``rst_core_n`` empties the pool with the
descriptors, and ``merge_empty`` stays low while any row is held, so
``DRAIN`` waits for the pool to empty.

We keep a descriptor's tags together in one row because the lane stage
hands on up to three objects in a cycle with up to four tags each, so
twelve tags are read at once. With rows, each read selects one of 32 rows.
A pool of single slots shared by all descriptors would need a select over
the whole pool at each of the twelve tag outputs, which for the size below
(at least 104 slots) is over three times the select logic of the rows. A row
can serve no other descriptor, because every descriptor holds at least one
tag, so the head index of a row is its descriptor's index and is not
stored. A stored head index would add 160 flops and a second free list
without adding room.

The pool is sized from the sustained workload of one lookup per cycle.
While ``req_ready`` stays high, at least eight descriptors, and with them
eight rows, are free, because the free count must exceed the up to seven
requests in flight (section Reservations and outstanding requests). In the lookup burst every object carries four tags, and
24 objects hold 96 tags while no page data returns. The pool therefore
needs 24 full rows and 8 free ones, 32 rows or 128 tag slots, which keeps
the burst at 1000 lookups per 1000 cycles.

The pool was added after the RTL freeze, for size. At sign-off the top
synthesized to 58,392 cells, the router's markers and shorts lie north-west
of the keep-out, where the nets of the merge table and the dispatcher
crowd, and both levels placed 114,112 instances against a target of about
48,000 (run "Second full pass"). Its effect on the cell count is in the run
record "Tag pool".

Reservations and outstanding requests
-------------------------------------

A request is in flight from its transfer to the merge decision. With the
compare stage and the free counts that are registered a cycle early, up to
seven requests are counted. ``req_ready`` for the
next transfer is high only while the free entries, free descriptors with
free pool rows and free miss-queue slots, each counted after the current
edge, exceed the requests in flight after it. An accepted request therefore always finds a
slot, and the pipeline never stalls after acceptance.

The number of outstanding requests follows from the tables. Up to 32
objects, each with up to four tags, can wait for data in up to 16 reads,
so up to 128 hits can be outstanding before the merge stage, plus 8 misses
in the queue, plus the responses held in the lanes (8 objects a lane) and
in the partition's response queue (8). One lookup per cycle is sustained while at least eight entries and eight
descriptors are free.

Lanes and output
----------------

Each of the ``LANES`` = 3 lanes holds at most one object that goes on past
its start beat, from its first beat to its last. Descriptors of one read
never overlap in legal index contents, so a beat of a read has at most one
object that continues into it and at most one that continues out of it, and
each of the up to three issued reads holds at most one lane. The lane stage
places the objects of a beat as follows:

- the held object of the beat's own read gets its next beat on its lane
- a whole object (one that starts and ends in the beat) takes an open lane,
  or else a lane whose held object belongs to another read, since that lane
  is idle in the beat
- the object that continues out of the beat takes the lane whose held object
  ends in the beat, in the same command (a hand-over), or else an open lane,
  and only in a cycle in which every whole object of its group gets a lane

With an object that ends and one that starts, at most one whole object is
left for the two other lanes. Without the ending object, the read holds no
lane, so at least one lane is open for the starting object and the other two
take up to two whole objects. A beat in which at most three objects start
or end therefore passes in one cycle, however
the beats of the reads interleave, and each further object holds the beat
at most one more cycle.
A beat is never held for a lane that only a later beat can free. An object
that would need one is answered with error status and counted, which only
overlapping objects of one page can cause.

.. list-table:: Lane buffer
   :header-rows: 1

   * - Item
     - Value
   * - SRAMs
     - two ``fakeram7_64x256`` a lane, on alternate aligned beats
   * - capacity
     - 128 beats (4 KiB) and 8 objects a lane
   * - largest object
     - 1023 bytes, 32 aligned beats
   * - credits
     - beats and object slots, held by ``ore_dispatch`` and returned by the arbiter

The dispatcher starts an object only on a lane with room for all of its
aligned beats and an object slot, so a lane never stalls the beat stream
once it has taken an object. Lanes are offered in turn, the lane of a
hand-over first, and an object that does not fit the lane it is offered
waits a cycle for the next one. A lane with no beat credit or no object
slot left is not offered. An object that goes on past its first beat
takes its buffer space at its second beat. The command of that beat carries
the object's aligned beats minus one in its start byte field, which a
further beat does not otherwise use. Whole objects placed on the lane before
then lie ahead of its space, and later ones behind its whole extent. The
held object keeps its own write pointer meanwhile.

Every object takes its queue entry when it is complete, so whole objects
placed behind a held object of another read are read ahead of it, and an
object slot is held only while the output has not taken the object. The
lane's allocator steps over the extent of a held object, which stays a hole
in the buffer until its object has been read, so whole objects behind it
are freed in the order they were placed and their beats are returned to the
dispatcher as the output takes them. The hole's own beats are returned once
its object has been read or, where the allocator passed the hole after that
object closed, once the objects placed up to the hole have been read.

While whole objects lie behind a hole, the lane keeps up to 32 freed beats
back. A further held object that settles less than 32 beats short of the
hole is placed past it, and the beats that it leaves join the hole and are
paid from those kept beats. One that settles further off is returned as
before: the beats of whole objects behind it come back after it has been
read, unless it takes the hole over when the hole is released. The lanes
therefore run short of room while the output takes objects only when such
an object holds its space while the earlier hole cannot be released.
Returned beats reach the dispatcher one a cycle, in cycles that return no
beat of their own.

A hand-over command is first and last with the start byte above the end
byte, which a whole object never has. The partition decodes it, and the
kind of every other command, ahead of its west edge registers, so that the
lanes rotate and write from registers. The lane writes the tail of the ending object
through its own rotator, and the head of the next object reaches its
residue through one rotator that the partition shares among the lanes,
because at most one hand-over happens in a cycle. A lane writes both banks in the cycle that
completes two aligned beats. Writes have priority over reads, and the
arbiter takes any lane whose head object is complete and whose next bank is
not being written, through a two-beat output FIFO that covers the SRAM
read latency. This gives one object per cycle when every object is one
beat.

Each lane keeps its objects in a queue of eight entries. An entry holds the
object's tags and tag count, its start and end addresses, the bytes of its
last beat and a mark for space behind the held extent, all written at the
object's last beat. The lane keeps the tags of a held object from its first
beat and its start address from its second until then. Each entry sits
behind a clock gate of its own instead of a hold multiplexer on each bit.

The fields of the beat that a lane offers next (tag, last beat, bytes and
final copy) are registered, so the arbiter sees no queue select. They move
to another entry or copy only in two cases:

- while the queue is empty, they follow the entry at its head, and the read
  address takes that entry's start once it is written
- on the last beat of a copy, they take the next copy of the object, or the
  first copy of the next object after its final copy

Both the entry and the copy follow from registers before the grant, so one
select of the queue serves every case and the grant only chooses between
it and the held fields. This relies on the head entry never being written
while the queue holds an object, which the object credits ensure, since the
dispatcher starts no object on a lane that holds eight.

The object stream, the credits and the partition's scan outputs pass the
clamps on their way west or to the ports. The response for every accepted
request is counted in always-on logic (below), so the power sequencer does
not rely on flags from the switched domain.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Drives
   * - ``clk_core``
     - 937.5 ps (10 ns in ``shift``)
     - every unit but the APB register file, and the partition through an always-on clock gate
   * - ``pclk``
     - 10 ns, asynchronous
     - APB register file

Configuration crosses from ``pclk`` to ``clk_core``, and the status and
counter snapshot crosses back, each as a bundle held stable by its sender
and qualified by a four-phase request and acknowledge through the two-flop
synchronizer ``ore_sync``. A sender waits for the acknowledge to fall
before it raises a new request, so either side can be reset alone without
a lost or doubled transfer being taken as new. ``pwr_sw_good`` passes
``ore_sync`` too. The crossings are bounded in the constraints by maximum
delays of one ``clk_core`` period.

The partition's clock is gated in the top by ``ore_clock_gate``, which is
off while VDD_SW is off. The partition's own tree delays its registers by
about 0.3 to 0.4 ns at the slow corner, which is as much as the top's, so
the gate takes its clock from the root of the top's tree, ahead of the top's
buffers, and the partition's registers are clocked as near to the top's as
the two trees allow.

The tree builder estimates clock wires with the resistance of M5, a third
of the platform's clock wire estimate. It would put SRAM clock pins on a
tree of their own, clocked well ahead of the registers around them, so the
SRAMs' clock pins, and at the top the partition's clock gate, are taken off
the clock net before the tree is built. Each SRAM pin is joined afterwards
to the leaf net of the register tree whose registers lie nearest, and the
gate to the root. The skew and insertion delay at the port registers of
each level, and across the boundary, are measured by the project's own
clock-tree script, since sign-off counts the registers of one level only.

Resets
------

Both resets are asserted asynchronously and released through
``ore_reset_sync``. Every other flop that is reset uses the synchronized
reset synchronously, so that scan can replace it. The valid and ready
outputs of the ``clk_core`` ports are ANDed with the synchronized core
reset, which asserts asynchronously, so they fall with ``rst_core_n`` ahead
of the edge that clears their registers. Those registers are clear before
the reset releases, so the gates open onto low outputs. The minimum lengths in
the interface note (4 ``clk_core`` cycles and 2 ``pclk`` cycles) are long
enough for the reset synchronizer, which holds the synchronized reset for
two edges after release, and for the four-phase handshakes, which need no
edge of the other clock to recover. ``rst_core_n`` also ends every read,
so the buffer fabric's return path must be reset with it.

The partition's reset ``sw_rst_n`` comes from ``ore_power``. It passes its
own reset synchronizer inside ``ore_lanes`` and is held for 16 cycles with
the clock running.

Power states
------------

``ore_power`` runs the sequence of the interface note. It resets to
``OFF`` with the clamps on, ``sw_rst_n`` asserted and ``pwr_sw_en`` low,
and leaves ``OFF`` only once the synchronized ``pwr_sw_good`` is low, so a
core reset never releases the clamps onto a rail that is off or still
falling. On power-up it waits for ``pwr_sw_good`` to rise and then 64
cycles, runs the partition clock with ``sw_rst_n`` low for 16 cycles,
releases it and keeps the clamps on for 9 more cycles while the lanes'
input registers fill with idle values.

Power-down starts by refusing requests. It waits until the count of
accepted requests equals the count of responses sent (``obj_tlast``
transfers at the port), the merge table, the pipeline and the miss queue
are empty, and every lane credit has returned. Only then are the clamps
set. ``sw_rst_n``, the partition clock and ``pwr_sw_en`` follow a cycle
after the clamps have closed. The index and its update port stay live
throughout, so the index stays warm.

Every output of ``u_lanes`` passes one ``ore_iso_clamp``, an AND of the
signal with the clamp enable built from the kit's AND2 cell, placed in the
always-on strip along the east edge and clamped to zero.

The sequencer stands in the south-west, far from the strip, so the signals
between them are registered in the strip:

.. list-table::
   :header-rows: 1

   * - Register
     - Reset
     - Function
   * - ``clamp_enable_q``
     - 0, with ``rst_core_n``
     - clamp enable of all 317 clamps, taken from the sequencer's ``clamp_open`` one cycle late. ``test_mode`` forces it high after the register.
   * - ``obj_done_q``
     - none
     - the last-beat transfer ``obj_tvalid && obj_tready && obj_tlast`` at the ports, which the sequencer registers again and counts

The clamp enable therefore opens the clamps in the second cycle of ``ON``
and closes them in the second cycle of ``FALL``. It resets with the core
one cycle ahead of the sequencer's own reset, so a core reset closes the
clamps before it asserts ``sw_rst_n``. A response is counted three cycles
after its last transfer, and the request stays outstanding until then.
No path from a partition output reaches the sequencer without a register
in the strip, apart from the credits, which the dispatcher registers in
the south channel.

Test
----

Scan is added by the flow. Flip-flops are swapped to the kit's scan flop
after floorplan and stitched by location after global placement. There are
six chains (the interface note lists them). Chains never mix clocks and
never cross the domain boundary. The partition's two chains reach the top's
ports through clamps. ``test_mode`` releases the clamps, holds ``sw_rst_n``
released, ``pwr_sw_en`` high and the partition clock on, and bypasses the
reset synchronizers, so shifting a pattern through ``ore_power`` never
switches the rail or clamps a chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level and clock
     - Flops
   * - 0, 1, 2
     - ``ore``, ``clk_core``
     - 3,090 each
   * - 3
     - ``ore``, ``pclk``
     - 762
   * - 4, 5
     - ``ore_lanes``, ``clk_core`` (its chains 0 and 1)
     - 2,232 each

Each clock's flops are split by x into one column a chain. A chain runs
north to south down the west half of its column and back up the east half,
so that both of its ends lie near the scan pins on the north edge. No chain
ends on a synchronizer's first stage. The reset synchronizers' flops keep
their asynchronous reset and are not on a chain. The stitching writes each
chain's order to ``scan_chains.tsv`` in the level's results, which the scan
shift simulation reads.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Rails
     - Case analysis
     - Timed
   * - ``func``
     - both on
     - ``scan_en`` = 0, ``test_mode`` = 0
     - both levels
   * - ``func_iso``
     - VDD_SW off
     - clamp enable on, ``scan_en`` = 0, ``test_mode`` = 0
     - top only, the partition read through its clamps
   * - ``shift``
     - both on
     - ``scan_en`` = 1, ``test_mode`` = 1, every clock at 10 ns
     - both levels

Floorplan
---------

The outline is a rectangle 1.3 times as wide as it is tall, fixed at RTL
freeze from the frozen netlist. At the floorplan stage, with scan flops,
port buffers and taps in, the standard cells of ``ore`` take 9,023 um2
and those of ``ore_lanes`` 4,122 um2. The SRAMs take 14,955 um2 (four
``fakeram_256x128`` of 16.72 x 84.0 um and six ``fakeram7_64x256`` of
33.25 x 46.8 um). For 52% utilization, counting standard cells, taps and
SRAMs of both levels over the top's core, the core is 54,010 um2, which
is 754 rows of 4,913 sites (265.30 x 203.58 um). The die is 267.5 x
205.77 um with the core 1.08 um inside it. The measurement is in the run
record "First full pass".

.. list-table::
   :header-rows: 1

   * - Region
     - Place (um from the south-west corner)
     - Contents
   * - keep-out
     - 97..117 x 92.9..112.9
     - the thermal and process monitor, no cell and no M1 to M7 shape
   * - north-west
     - x 0..100, y 120..205
     - index SRAMs as two facing pairs, intake and hash at the west edge
   * - center-west
     - x 30..117, y 35..120
     - merge table, descriptors and dispatcher, around the monitor
   * - west-middle
     - x 0..40, y 35..120
     - page data registers and page-read issue
   * - south
     - x 0..117, y 0..35
     - APB, crossings, power sequencer, counters
   * - ``ore_lanes``
     - x 123.0..261.0, y 9.2..196.6
     - lanes and arbiter on VDD_SW with their own grid
   * - south and north channels
     - x 123..261, below and above the partition
     - repeaters of the always-on nets between the east strip and the west
   * - east strip
     - x 261..267.5
     - clamps and output port buffers on VDD_AON

The partition stops short of the south and north edges. Every always-on
net between the east strip and the west (the clamp enable, the clamped
credits, the object-stream handshake and the scan outputs) would otherwise
cross the hard block, where no repeater can stand. The channels of 8.1 um
at the south and north hold those repeaters, and the dispatcher's credit
registers stand in the south channel beside the credit clamps.

Request, index update, page read and page data pins are on the west edge,
the object stream on the east, APB and power control on the south, and
clock, reset and test on the north. Signals route on M1 to M7. M8 and M9
carry power only. ``ore_lanes`` routes on M2 to M7 and has its power pins
on M7, which the top's M8 straps meet. No signal of the top crosses the
partition, so the top's nets between the west and the east strip take the
south and north channels. With M5 as its top layer the partition's global
route did not converge, since each lane's two SRAMs take more than 500
nets each through a channel of 9 um at their pin edges (run record "First
full pass").

Inside ``ore_lanes`` the six buffer SRAMs stand in three columns of two,
one column a lane, with the logic channels between them. The west column
leaves its middle free for the beat entry and its fan-out. Each lane's two
SRAMs face one logic channel, and the arbiter sits east at mid-height
where the object stream leaves. SRAMs are placed in R0 or MY only, since
their pins are on one vertical edge. The partition is 137.97 x 187.38 um,
with logic channels of 15.5 um (west) and 20.5 um (between the middle and
east columns). The beat's 256 bits enter interleaved with the 192 tag bits
along the west column's middle band, since each beat bit fans out to all
three lanes.

Timing budgets
--------------

Port budgets count from the clock's mean arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - Input delay
     - Output delay
   * - request, index update
     - 330 ps
     - 330 ps
   * - page data
     - 470 ps
     - 470 ps
   * - object stream, page read
     - 420 ps
     - 420 ps
   * - APB
     - 5 ns
     - 5 ns

Every port of these interfaces is registered next to its pin, so an input
leaves 937.5 - 330 - 28 = 579 ps for the pin-to-register path and setup,
and the page data input 439 ps. The uncertainty is 28 ps for setup and
8 ps for hold on every clock in every mode, and 5% on-chip variation is
applied early and late on cells and nets, 10% on the SRAMs, whose views
are typical only.

The partition's own budgets follow from the top's paths to and from it,
and are set at its ports in its constraints.

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Budget outside
     - Derivation
   * - lane commands, beat and responses (in)
     - 600 ps
     - dispatch register clock to output (60 ps), about 120 um of buffered wire past the keep-out (150 ps) and 50 ps of skew between the levels, doubled for detours
   * - ``obj_tready`` (in)
     - 480 ps
     - the top's port budget of 420 ps plus its port buffer and the strip (60 ps)
   * - object stream (out)
     - 500 ps
     - the top's port budget of 420 ps plus the clamp and the output buffer (80 ps)
   * - credits (out)
     - 550 ps
     - the clamp and the south channel to the dispatcher's credit registers (250 ps), and 300 ps for skew and detours
   * - scan (in and out)
     - 40% of the period
     - the tester's share at each end of a chain

Power integrity
---------------

Static drop is linear in current, so the limit of 3% at 1.25 times the
sustained workload's power equals 2.4% at the workload's power, which is
what sign-off measures. The drops of the two levels add. We share the
2.4% as 1.8% for ``ore`` and 0.6% for ``ore_lanes``. SRAM power for this
analysis is 5 mW for each ``fakeram_256x128`` and 6 mW for each
``fakeram7_64x256``, added to their Liberty power. These SRAM figures are
estimates. VDD_SW is expected near 70 mW on about 24,000 um2, so its bumps
and the M7 to M9 straps carry the risk.

The top's M8 and M9 carry supply only. Their widest wire is 2 um and wide
wires keep 1 um apart, so each net takes a 1.5 um strap every 5 um on both
layers, with a via array at every crossing; the 5 um pitch divides the bump
pitch, so every bump stands over the same straps. Each bump is a 16 um pad
that feeds every M9 strap of its net under it. The partition's supply pins
are its M7 straps, written in its view in 20 um pieces, so that the top's
analysis takes in the partition's current along them as its cells draw it,
not at one point in the middle of each strap.

Size and lane count
-------------------

The placed-instance count is sign-off's ``placed_cells`` of both levels,
with taps, endcaps, fill and decap left out and buffers, clock tree and
hold buffers in. The target is about 48,000.

The first synthesis with ``LANES`` = 4 gave 35,905 cells in ``ore_lanes``
and 66,776 in ``ore``, and the trial placement 36,511 and 65,596 placed
cells (run record "Trial placement"). A synthesis of ``ore_lanes`` with
``LANES`` = 3 gave 27,876 cells. The lanes are the only part that the lane
count moves much, so 3 lanes come nearest 48,000, and ``LANES`` is set to 3.
The buffer SRAMs are then six, and the block holds ten SRAMs in all.

Neither lane count reaches the target. Most of the excess is in ``ore``,
where the merge table (24,892 cells) and the dispatcher (23,890) held and
selected four 16-bit tags for each of 32 descriptors, and in the lanes'
object queues, which hold the same tags again. The tag pool (above) now
holds each tag once in the top, and the lanes' copies remain.

The lanes' copies cannot go without new partition ports:

- A tag reaches the partition only on ``lane_tags``, with its object's
  first beat, and leaves on ``obj_tuser`` once for each copy, as late as
  the object stream allows. The partition must then hold up to 96 tags
  (three lanes, eight objects, four tags), and a store shared by the lanes
  would need as many slots and a wider select.
- The partition never sees the pool's row indices, so no narrower index can
  stand for a tag.
- The buffer SRAMs have no spare bits or words. Every aligned beat fills a
  256-bit word, and the beat credits cover all 128 words of a lane.

We therefore reduced the logic around the copies instead. The head
registers load from one select of the queue in place of three, the end
addresses and bytes sit behind clock gates (section Lanes and output), and
the arbiter takes each byte's keep bit into its lane select. The arbiter's
output register holds its beat inverted, because the kit's flip-flop has
only an inverted output and each of the register's bits drives a port.
Synthesis of ``ore_lanes`` gives these cells:

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.0
     - Now
     - Flip-flops
     - Clock gates, release 1.0 and now
   * - each lane
     - 7,843 to 8,079
     - 6,895 to 7,055
     - 946
     - 9 and 17
   * - arbiter
     - 4,029
     - 3,712
     - 1,114
     - 11 and 11
   * - west edge registers and reset synchronizer
     - 1,039
     - 1,039
     - 514
     - none
   * - ``ore_lanes``, six SRAMs included
     - 29,063
     - 25,678
     - 4,466
     - 38 and 62

The registers are unchanged, and the logic falls from 24,553 to 21,144
cells. The standard-cell area falls from 3,583 to 3,365 um2, so the
utilization of the fixed outline falls by about 0.4 points.

Attempts at the placed-instance target
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each attempt, with the placed cells of both levels (``placed_cells``,
taps, endcaps, fill and decap left out) and the run that gave them:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Placed cells
     - Run
   * - Four lanes, trial placement
     - 102,107 (36,511 and 65,596)
     - Trial placement
   * - Three lanes, first layout of both levels
     - 114,112
     - Second full pass
   * - Shared tag pool in the top, SRAMs clocked ahead of their registers
       and scan chains by clock gate in the partition
     - 101,630 (39,344 and 62,286)
     - Closure pass
   * - Release 1.0
     - 103,883 (41,339 and 62,544)
     - Release 1.0
   * - Release 1.1 recovery: lanes' entries and the merge table's and
       dispatcher's rows behind clock gates, scan chains by clock leaf,
       small clock gates without branch buffers, the partition's clock
       tree balanced and its SRAM clocks fed apart, placement buffering
       with a fan-out bound, HB delay cells for hold
     - partition 30,311 routed and signed off alone (R3); top 53,910
       after its tree (T4), not routed
     - Area recovery trials

The count is still above the target. What holds it there is in the record
"Cell breakdown of release 1.0" and, for the partition of this release, in
"Area recovery trials": registers (4,466 in the partition, most of the
top's cells are the merge table's and dispatcher's registers and their
select logic), logic from synthesis (18,521 in the partition), and the
cells that the layout adds (hold, repair, clock tree and port buffers,
7,262 in the partition of R3).
