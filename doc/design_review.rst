Design review
=============

The plan was reviewed before design work by working concrete cases through
it, and each fault that a case could show is listed below. A second review
covered the merge rules, the power sequence and the resets. Each row gives
the fix that was taken and the testbench run (``+test=NAME``) or other run
that covers it. Two further faults were found by the protocol models, and
they are given with their decisions in Protocol models, section Decisions.
Row 20 comes from the sign-off timing of the second full pass. Rows 21 to
28 cover the changes made after the RTL freeze.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Five requests for one object on beats 3 to 9 join one read. Four lanes take four copies at beat 3 and keep them to beat 9, so the fifth copy holds beat 3 for good.
     - High
     - A request for an object already described in the read adds its tag to that descriptor, and the object is sent once for each tag. A beat is never held for a lane that only a later beat frees. Such an object is answered with error status.
     - ``duplicates``: ``LANES`` + 2 requests for one multi-beat key, four copies ahead of a short object in the same beat, and six requesters for each of four objects of one page
   * - 2
     - Two allocations in consecutive cycles pick the same free descriptor or entry, because the second pick was made before the first was written.
     - High
     - The first two free slots of each vector are registered and the decision picks between them.
     - ``duplicates``: back-to-back hits on one page, back-to-back new pages, a descriptor freed and taken again, and twenty tag values reused over 300 requests. Also the pipeline model.
   * - 3
     - With 31 of 32 descriptors in use, ``req_ready`` stays high for the cycles before the decision, and requests reach the merge stage with nothing free.
     - High
     - ``req_ready`` is driven from reservations for the requests not yet decided, including miss slots, and the pipeline never stalls after acceptance.
     - ``pressure``: pool held at 26 to 32 descriptors and 10 to 16 entries with a request every cycle. Also the pipeline model.
   * - 4
     - The way SRAMs power up with random contents, so an early lookup can hit garbage, and a seed change strands every entry.
     - High
     - The index is cleared after ``rst_core_n`` and on an APB clear, and a seed commit starts a clear.
     - ``resets``: a request in the first cycle of ``req_ready``. ``index``: a seed commit with entries present. The four-state simulation with the SRAM models at X.
   * - 5
     - ``done`` is still set from the previous relocation when software reads status right after ``start``, so it frees the page while a read of it is open.
     - High
     - The ``start`` write clears ``done`` in the register file, and only a report of the latest start sets it.
     - ``relocation``: a status read in the first access after ``start`` with the page streaming. Also the message model.
   * - 6
     - A 1 shifted through the clamp enable clamps the partition's scan outputs, and ``pwr_sw_en`` and ``sw_rst_n`` toggle during shift.
     - High
     - ``test_mode`` forces the clamps off, ``sw_rst_n`` released, ``pwr_sw_en`` high and the partition clock on, and bypasses the reset synchronizers.
     - The scan shift simulation through every chain, and timing of the shift mode at sign-off
   * - 7
     - A lane writes the bank that the arbiter reads, and an object at offset 8 with length 40 completes two aligned beats in one input beat, so a beat or an output slot is lost.
     - High
     - Writes have priority, a lane writes both banks in one cycle, and the arbiter takes any lane whose next bank is free through a two-beat output FIFO.
     - ``workload``: that beat pattern at one beat per cycle. ``objects``: one object per cycle with lanes writing.
   * - 8
     - A request for beat 400 arriving one cycle after beat 0 of its page opens a second read, and 40 requests for one queued page leave the 33rd waiting for a whole read.
     - Medium
     - A streaming read takes joins while the object starts at least the join margin ahead of the count, each descriptor is freed at its own last beat, and the specification states the pool sizes. The join rule is now that of row 27: a queued read takes an object in any beat and the margin of an issued read is 1 beat.
     - ``random``: a late join, a join at the margin and forty requests for one page, whose expected joins follow row 27
   * - 9
     - Two keys with one key tag in a set silently return each other's object, and an absent key can match a tag.
     - Medium
     - A double hit returns a miss and is counted, a clashing update is counted, and the specification states the false-hit rate and the key check of the command unit.
     - ``index``: two keys with one tag in a set, and an absent key that matches a tag
   * - 10
     - A power-up inside the regulator's fall time sees the old ``pwr_sw_good`` and releases reset on a moving rail.
     - Medium
     - Power-down waits for ``pwr_sw_good`` low, and power-up waits for it high and then a settling count.
     - ``power``: power-down and power-up back to back with the regulator model slow to fall
   * - 11
     - ``rst_core_n`` alone clears the core's copy of the configuration while the register file keeps it, and beats of old reads return on reused IDs.
     - Medium
     - The register file resends every value after either reset and the core waits for them. ``rst_core_n`` also resets the fabric's return path, and beats for a read that is not open are dropped and counted.
     - ``resets``: both resets at their minimum lengths from the start and from traffic, in each order of assertion and release that those lengths allow, each reset alone in mid-traffic, each reset in each cycle of a configuration transfer and of a status transfer, a lookup and an update waiting at the first edge after ``rst_core_n`` with the lookup taken in the first cycle of ``req_ready``, an APB read or write in the first cycle after ``presetn``, and a core reset with responses held in the lanes
   * - 12
     - An entry at offset 16383 with length 1023 wraps its end beat, and an early or missing ``pd_tlast`` leaves a read open.
     - Medium
     - Such updates are not written and are counted, and a read ends at its 512th beat whatever ``pd_tlast`` says, with a mismatch counted.
     - ``errors``: both cases, with traffic carried afterwards
   * - 13
     - The instance budget left out taps, endcaps and the SRAM hold buffers, about 12,000 cells.
     - Medium
     - The count is the placed cells of both levels without physical-only cells, and ``LANES`` is set from the first synthesis and a trial placement.
     - The trial placement and its instance count in the run record
   * - 14
     - The planned pipeline put ``prd_valid`` at the port 7 cycles after the request, exactly at the limit.
     - Low
     - The hashed address drives the SRAM directly, which gives 5 cycles. The merge compare then needed a stage of its own for timing, which gives 6, still inside the limit.
     - ``latency``: ``hit_to_read_cycles``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - An update moves a key to another offset in the same page while a read of the old object is queued. A later lookup of the key finds the old descriptor by set and way and gets the old bytes.
     - High
     - A descriptor is identified by offset and length within its read.
     - ``index``: the update between two requests for one key with the read held queued. Also the pipeline model.
   * - 16
     - A hit is decided in the cycle in which its object's first beat goes to a lane, while the read still counts as issued, and its tag is never served.
     - High
     - The join margin is measured against the beats accepted at the port. Under row 27 it applies to issued reads only, as 1 beat.
     - ``random``: the second request for one object swept across the acceptance of the read's first beat, with the join boundary of row 27. Also the pipeline model.
   * - 17
     - Power-down starts while a response is on its way into the lanes, so the merge table is empty but the response is lost with the rail.
     - High
     - The always-on side counts accepted requests and sent responses, and ``DRAIN`` ends only with none outstanding.
     - ``power``: ``PWR_CTRL.on`` cleared as the last response enters the lanes with ``obj_tready`` low, and with objects of up to four tags outstanding and requests waiting through the power cycle
   * - 18
     - ``presetn`` alone returns the staged seed to 0 while the core keeps another seed, so the index and the seed no longer agree.
     - Medium
     - A resent seed that differs from the core's seed is a commit with a clear, and both ready signals stay low until the configuration has arrived and the clear has finished.
     - ``resets``: ``presetn`` alone with a nonzero committed seed and entries present
   * - 19
     - ``rst_core_n`` during power-down or power-up releases the clamps onto a rail that is off or still falling.
     - High
     - The reset puts the power state in ``OFF`` with the clamps on, ``sw_rst_n`` asserted and ``pwr_sw_en`` low, and power-up waits for ``pwr_sw_good`` low first.
     - ``power``: ``rst_core_n`` in each power state with the regulator slow to fall
   * - 20
     - The clamp enable runs from the sequencer in the south-west to 317 clamps at the east edge, and synthesis merges the sequencer's local reset with ``obj_done`` from the east ports, so that reset path goes to the east edge and back. At the slow corner the clamp path fails by 287 ps even under a two-cycle exception, and the reset path by 323 ps.
     - High
     - The clamp enable and ``obj_done`` are registered in the east strip. The sequencer counts a response three cycles after its last beat, opens the clamps in the second cycle of ``ON``, and drops ``sw_rst_n``, the partition clock and ``pwr_sw_en`` one cycle after the clamps close.
     - ``power``: every power-down and power-up, built with assertions on so that the clamp enable check runs

Changes after the freeze
------------------------

Each change was attacked with cases of its own, which are placed in the
bench run that shares their subject, so sign-off runs them among its twelve.
The results below are from the sign-off bench at both levels and from the
build with assertions on. Rows 24 and 25 come from the area recovery after
release 1.0, when the bench was already locked. Each of those changes was
attacked by a proof against release 1.0's RTL or by a simulation of its
own, and then by the locked bench. Rows 26 and 27 are faults found against
the requirements after that. Each has a bench test that fails on the
earlier RTL and rides on the run of its subject.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 21
     - Each tag is held once, in the pool row of its descriptor, and read only at the lane stage. A row released too early, or taken again while a lane command or an error response still reads it, sends a wrong or repeated tag, and a row kept over ``rst_core_n`` answers a later request.
     - High
     - A row is held from the decision that opens its descriptor until its tags are in a lane command or its last error response has left. A descriptor is taken, and counted for ``req_ready``, only with its row free. ``rst_core_n`` empties the pool, and ``merge_empty`` stays low while a row is held.
     - ``duplicates``: nine and sixteen copies of one object and six and nine copies each of four objects interleaved in one read, with page reads and joins counted, a fourth copy 0 to 8 cycles after the third with the object in each of descriptors 0 to 30, nine copies on a streaming read, 60 request groups on 16 and then on 256 tag values, and sustained duplicates near a full pool. ``errors``: a refused object with four tags behind misses on a slow stream. ``resets``: ``rst_core_n`` with 96 tags held and during error responses, then traffic on the same tag values. ``power``: ``rst_core_n`` in ``DRAIN``. All pass.
   * - 22
     - The clamp enable and ``obj_done`` pass a strip register each, so the clamps follow the sequencer a cycle late and a response is counted three cycles after its last beat. A rail, reset or clock that falls before the clamps have closed, or before the last count, cuts or loses a response.
     - High
     - ``DRAIN`` also waits for the two stages between the port and the count. The clamps close in the second cycle of ``FALL``, and ``sw_rst_n``, the partition clock and ``pwr_sw_en`` fall in its third cycle.
     - ``power``: power-down written while copies of objects are accepted, four back-to-back power cycles with the regulator rising in 2 to 40 cycles and falling in 1 to 300, power-down asked for at five points of power-up, and power-down during error responses. In every run, no object transfer may come in the six cycles before ``pwr_sw_en`` falls, and the object stream must be zero from the cycle before. The nearest transfer came exactly six cycles ahead. Passes. The clamp enable and ``sw_rst_n`` are not ports, so their order is judged by the clamp enable assertion.
   * - 23
     - A write took effect in the setup phase, before the access completed, and ``apb_penable`` was not read. A registered ``apb_pready`` that answers in the cycle after the setup phase is high again in a setup phase held longer, so an access completed in its access phase needs one wait state, and must write once, also when it meets ``presetn``.
     - Medium
     - Read data and the error are registered in the first cycle of the access phase, ``apb_pready`` is high in its second, and a write takes effect then. Every access takes one wait state.
     - ``latency``: a read and a write right after a write, ``STATUS`` polls through a power cycle, and a read in ``DRAIN`` and a ``PWR_CTRL`` write whose setup phase is sampled in ``presetn``. Every access in every run must take exactly one wait state, and ``apb_pready`` must never be high outside an access phase. An access phase that begins before the reset synchronizer has released the register file may wait for its two ``pclk`` edges as well, so at most three wait states. Both such accesses take three, return the right data, and the write takes effect. Passes.
   * - 24
     - The dispatcher's stage registers and the merge table's pages, object fields and reads load through clock gates, and the dispatcher reads each descriptor's spanning mark from the merge table instead of its own registered copy. A gate that misses a load, or a mark rewritten while an object of its descriptor waits in the select stage, sends a lane a stale beat, a wrong object, or a spanning object as a single one.
     - High
     - Each gate's enable is the load condition of the hold multiplexer that it replaces, formed from registers of the unit, and ``scan_en`` drives the gates' test enable as in the tag pool. The mark is written with the offset and length, under their gate, only into a descriptor picked free an edge before it is valid, and every read of it is qualified by ``pending``, which holds valid descriptors only (a new dispatcher assertion).
     - ``make check-equivalence``: both units with their gates replaced by load enables, equal to release 1.0's RTL with ``scan_en`` low, and failing on a gate enable without ``handoff``. A lockstep simulation of the old and new merge table and dispatcher, outside the project's checks, ran 2.9 million cycles with full pools, descriptors taken again two cycles after release, spanning objects and core resets, with no difference at the outputs and no mark written while its descriptor was pending. The locked bench, mutants (26 of 30, the same four survivors) and coverage pass, and so does the build with assertions on.
   * - 25
     - The lanes' head registers hold their fields unless the queue is empty or a copy ends, the queue's end addresses and bytes load behind clock gates, and the arbiter's output register holds its beat inverted. A head entry written while the queue holds an object, an object that completes in the cycle the queue empties, a grant on the last beat of a final copy while the next object's first beat arrives, or a reset with objects queued would leave a stale tag, byte count or last flag.
     - High
     - The head registers load from one select of the queue while the queue is empty or on the last beat of a copy, with the entry and copy chosen from registers, and hold otherwise. The head entry is never written while the queue holds an object, because the dispatcher starts no object on a lane holding eight. The arbiter loads its inverted register under the same enable, also in reset, so the ports are unchanged.
     - ``make check-equivalence``: the lane's read request, head fields, queue entries, addresses and credits against release 1.0's next-state function by k-induction for the commands that release could send, with covers of a fourth copy, a full queue and objects of several beats loaded from their entries, and the arbiter against release 1.0's signal by signal. Both fail on their cases in ``make check-equivalence-fails``, and the lane proof is left unproved without its eight-entry, whole-object or extent assumptions. The written data is not compared. The arbiter proof does not model clock gates, so ``ore_lanes`` was also compared with release 1.0's in a simulation outside the project's checks, 10.5 million cycles with full queues of four-copy objects, back-to-back one-beat objects, ``obj_tready`` low for up to 1,600 cycles, ``sw_rst_n`` with objects queued and random power-up state, with no port difference. The locked bench at both levels, mutants (30 of 30) and coverage of ``ore_lanes`` pass. Scan shift was not simulated on a netlist of this RTL.
   * - 26
     - Three reads are issued and their beats come in turn, PA, PB, PC. PB and PC each hold a lane with an object of 1,023 bytes at offset 64, and PA holds nine objects of 100 bytes back to back from offset 69, so beats 5, 8, 11, 14, 17, 20, 24 and 27 of PA end one object and start the next. The lane that the ending object frees was offered only in the next cycle, and lanes held by other reads took nothing, so each of those beats lost a cycle, and so did a beat of PA with two or three one-beat objects while other reads held lanes.
     - Medium
     - A lane ends its held object and starts the next in one command (a hand-over), and a lane whose held object the beat does not touch takes whole objects, placed ahead of the held object's space until its second beat and behind its extent after that. Every object takes its queue entry when complete, so whole objects behind a held object of another read are read ahead of it and hold no object slot while the output takes them. The lane's allocator steps over the held object's extent, so their beats are returned as the output takes them, and the extent's own beats once its object has been read (row 28). The starting object gets a lane only in a cycle in which every whole object of its group gets one, so a beat is still never held for a lane that only a later beat frees.
     - ``interleave``, with three one-beat objects in each of nine beats of one read while one or two other reads hold lanes (``pd_tready`` was low 4 and 2 cycles when whole objects took entries behind the held object). ``behind_space``: one read's held object stops after its space is taken while up to 110 whole objects of another read land behind it, every beat taken up to 88 behind, then the held read is released and a power-down waits for every lane credit. ``full_lane`` and ``spent_lane``, with ``obj_tready`` low: a chain of hand-overs, or every third object of a read, spends one lane's credits to exactly zero, and the objects behind it pass to the other lanes with ``pd_tready`` high (``spent_lane`` once for each lane). ``make check-equivalence``: the dispatcher against release 1.0's with the same repair applied to the release's copy, and the lane against release 1.0's next-state function for the commands that release could send, which have no whole object beside a held one, so the queue order at completion and the kept credits rest on the bench tests above.
   * - 27
     - Three reads hold every read slot without beats, and a read of page P waits queued behind them. Requests for objects in beats 0 and 1 of P then each open another full read of P, because the join margin of 2 beats applied in every state of the read. A looser rule can lose a tag instead: a join decided in the cycle of the read's ``prd`` transfer with beat 0 sent at once, or a join at the beat that an issued read accepts at the decision's edge.
     - Medium
     - A queued read takes an object in any beat, since even a read transferred at the decision's edge accepts its first beat only after the decision has reached the descriptors. An issued read keeps a margin of 1 beat, the least the pipeline allows. Merge table assertions check that a queued read has accepted no beat, and that every new descriptor and tag is written before its read accepts the object's first beat.
     - ``duplicates`` (``queued_join``): the case above, one read of P and ``JOINS`` up by 3, and a request for the object in beat 0 decided before, in and after the cycle of its read's transfer with beat 0 sent at once. It fails on the earlier rule. ``random``: the sweep of row 16, where the second request now joins when accepted up to 4 cycles before beat 0, against 5 before. The pipeline model, which fails with a margin of 0 and with an issued read that has accepted no beat taking beat 0. ``make check-equivalence``: the merge table against release 1.0 with the same rule applied to the release. The build with assertions on passes.
   * - 28
     - Pages PB and PC each hold an object of 1,023 bytes at byte 64 (beats 2 to 33) and send beats 0 to 3, then pause. Page PA holds three objects of 5 bytes in each of its beats 4, 8, ..., 508, requested in batches of six such beats, and its beats come one a cycle with ``obj_tready`` high. The whole objects placed behind the two held extents kept their beat credits until the held object had been read, because space was freed in address order, so from PA's 97th crowded beat both held lanes had no credit and ``pd_tready`` was low 8 cycles in each batch, 40 in all.
     - Medium
     - The allocator steps over a held extent, which stays a hole until its object has been read, so the beats of whole objects behind it are returned as they are read. The hole's beats are returned with its object's last read, or, where the allocator passed the hole after the object closed, once the objects placed up to it have been read. While whole objects lie behind a hole the lane keeps up to 32 freed beats back, and a further held object that would reach the hole is placed past it, the skipped beats joining the hole and paid from the kept beats. A further held object placed more than 32 beats short of the hole keeps the earlier rule unless it takes the hole over at its release.
     - ``objects`` (``held_rate``): the case above, and again with one held read, with ``pd_tready`` high whenever one of PA's beats is offered, three reads issued (two in the second round) and every object returned; it fails on the earlier lane with 40 and 20 low cycles. The lane's assertions: no allocation inside a hole, a settling object that is not placed past the hole fits before it, a step past the hole is covered by kept beats, and, in Verilator builds, a shadow map of the buffer in which no write lands on an unread beat and the beats returned never exceed the free run ahead of the allocator. ``objects`` (``held_chains``): two reads with chains of handed-over long objects paused and resumed between crowded beats of a third read, so that a chain's next object is placed ahead of a hole and takes it over, another is placed past a hole, and a chain closes just short of the allocator's next pass over its hole; three reads in each round, every copy sent and no error. In the sign-off run the release of a hole that the allocator passed is not reached. The lane proof holds with invariants for the hole but covers only the commands that release 1.0 could send.
