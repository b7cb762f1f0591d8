Tag pool
========

The top synthesized to 58,392 cells at sign-off, the router left its
markers and shorts north-west of the keep-out where the nets of the merge
table and the dispatcher crowd, and both levels placed 114,112 instances
against about 48,000 (run "Second full pass"). Each of the 32 descriptors
held four tags in flops with a hold multiplexer on every bit, and the
dispatcher selected all four tags of every object into its slots and copied
a refused object's tags once more.

We changed the RTL after the freeze (commit df0fb76). The tags now live in
a tag pool of ``ore_merge``, one row of four slots for each descriptor, each
slot written once behind its own clock gate, and the miss queue's slots are
built the same way. The dispatcher carries descriptor indices and reads the
rows only for the lane commands and the error responses. A row is released
when its tags are handed on, and a descriptor is taken, and counted for
``req_ready``, only when its row is free too. The specification gives the
design and the size (section Tag pool).

Cells
-----

Both netlists were synthesized hierarchically with the same script, on the
RTL of commit fef7d4e (before) and df0fb76 (after), with Yosys 0.69 on one
thread::

    read_liberty -lib <ASAP7 RVT SS: AO, INVBUF, OA, SIMPLE, SEQ; fakeram_256x128, fakeram7_64x256>
    read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top ore <rtl/ore_pkg.sv, rtl/*.sv>
    hierarchy -top ore
    synth -top ore
    dfflibmap -liberty asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
    abc -D 937.5 -liberty <the five cell libraries>
    stat -liberty <the five cell libraries>

The front-end options are the flow's, but the mapping is not, so the counts
compare with each other and not with the flow's 64,672 or sign-off's 58,392.

.. list-table::
   :header-rows: 1

   * - Module
     - Before
     - After
     - Change
   * - ``ore_merge``, with its clock gates
     - 21,232
     - 20,195
     - -1,037
   * - ``ore_dispatch``
     - 17,868
     - 13,771
     - -4,097
   * - ``ore`` without the partition
     - 53,994
     - 48,874
     - -5,120 (-9.5%)
   * - ``ore_lanes`` (unchanged)
     - 23,854
     - 23,854
     - 0

``ore_merge`` has 4,221 flops and 136 clock gates (4,189 flops before), and
``ore_dispatch`` 2,550 flops (2,780 before). To see what the tags cost, the
same script was run once on a copy of the old RTL with the tags tied to
zero, which gave 14,053 cells in ``ore_merge`` and 13,162 in
``ore_dispatch``. The tags therefore took 11,885 cells before and take
about 6,750 now. Of these, 2,112 flops with their gates are the pool
itself, and most of the rest is the 32-row select of the three read ports
(198 bits), which moved from the dispatcher into the merge table. That
select is why the merge table shrank by only 1,037 cells.

Verification
------------

``signoff run signoff/ore.toml --only lock,design,bench,mutants,coverage``,
before (``build/signoff/base``) and after (``build/signoff/tagpool``):

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - bench
     - 16 of 16
     - 16 of 16
   * - lookups, beats, objects per 1000 cycles
     - 1000, 1000, 1000
     - 1000, 1000, 1000
   * - hit to ``prd_valid``
     - 6 cycles
     - 6 cycles
   * - coverage, lines and branches
     - 99.48% and 99.30%
     - 99.49% (1,176 of 1,182) and 99.30% (428 of 431)
   * - mutants, all modules
     - 25 of 30 (bar 26)
     - 25 of 30 (bar 26)
   * - mutants, control
     - 95%
     - 95%
   * - lock
     - fail
     - fail

The survivors changed with the draw. The survivor in the slot write
(``add_target`` stuck at 1, a tag slot above the count) is no longer drawn,
and a new one is ``~pending_same[d]`` stuck at 0 in ``early_two`` of the
merge decision (``rtl/ore_merge.sv`` line 189, logic not touched here). With
it a fourth tag that arrives apart from the third opens a new read instead
of joining, which no bench run noticed then; a later case that moves the object through
descriptors 0 to 30 catches it (26 of 30 at the top since). The other four
survivors are those of the run "Second full pass". The lock check failed
before and after because the branch's ``signoff/ore.limits.toml`` predated
the locked copy (44,000 planned cells and a die-area goal).

``make check-assertions`` passes, 12 of 12 runs, with the new pool
assertions compiled in. The runs ``errors``, ``random``, ``pressure``,
``duplicates``, ``lookups``, ``objects``, ``resets`` and ``power`` of that
build also pass with seeds 2 to 7. The assertions were seen to fail on a
bad case: ``tests/cases/pool_row_released_twice.patch`` releases the row of
an object that spans beats again at its last beat, and
``checks/assertions.sh --patch`` on it with ``--test workload`` stops at::

    [1591.0 ns] %Error: ore_merge.sv:635: Assertion failed in ore_tb.dut.u_merge: 'assert' failed.

which is the check that no free row is released.

``signoff run signoff/ore_lanes.toml --only lock,design,bench`` passes design
and bench (15 of 15), and fails lock for the same file. Verilator's lint of
the top with ``-Wall`` gives the same warning as before (unused
``scan_in[3:0]``).

Not checked
-----------

- The flow's synthesis, placement, timing and routing were not run for this
  record. The flow's synthesis of the top then gave 57,561 cells, against
  64,672 in the second pass; layout figures are in the run record
  "Closure pass".
- The 136 clock gates are new to the top's clock tree. Their enables come
  from registers through a few levels of logic, but their timing, the
  tree's skew and the hold buffers behind them are unchecked, and so are
  the scan chains through them and the gate-level runs.
- The beat stream now waits while a refused object sends its error
  responses, up to four cycles and any wait for response credits. Only
  overlapping index contents lead there, and the interface note says so.
- The lanes still hold every tag again in their object queues.
