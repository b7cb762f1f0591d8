Domain results on the closure pass
==================================

Both own domain checks ran inside ``make signoff`` on the final databases of
the run "Closure pass" (``make check-isolation``, ``make check-power-sim``).
Each was seen to fail on a bad input before (``check-isolation-fails``,
``check-power-sim-fails``).

Isolation
---------

The final top database is read against ``power/ore.upf``. Every net that
leaves VDD_SW reaches only its clamp, on the UPF's clamp enable and clamp
value.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - nets leaving the partition
     - 317
   * - clamps found
     - 317
   * - clamps in the always-on strip
     - 317
   * - clamps on VDD_AON
     - 317
   * - buffers between the enable and the clamps
     - 9, inserted by the flow

The enable reaches the clamps from ``clamp_enable_q`` in the strip through
nine repair buffers (``load_slew9703``, ``place8746`` to ``place8750``,
``rebuffer12546``, ``rebuffer12547``, ``wire9702``). Result: PASS.

Power-off simulation
--------------------

Four-state Icarus on the final netlists of both levels. Every VDD_SW net is
forced unknown while the clamps are closed, then power returns through the
sequencer, the partition is reset and the bench traffic runs with its
checker, including a miss and an object of several beats.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - always-on registers watched (all of them)
     - 9,977, and 4 SRAM read ports (10,489 bits)
   * - partition registers forced unknown
     - 4,504, and 6 SRAMs
   * - partition output ports watched at the top
     - 9
   * - cycles with the rail off
     - 458
   * - always-on register bits turned unknown
     - 0
   * - port-watch cycles with an unknown output
     - 0 of 548
   * - responses and objects after power-up
     - 6 and 5, 50 beats checked
   * - cycles simulated, errors
     - 4,934, 0

Result: PASS. 3,860 always-on bits were already unknown before the power
down (registers without a reset that the traffic had not yet written). The
check judges the bits that were known and turn unknown while the rail is
off.

Closure pass 3
--------------

Both checks ran again inside ``make signoff`` on the final databases of the
run "Closure pass 3" and passed. Isolation: 317 nets leave the partition,
317 clamps found, all in the always-on strip on VDD_AON, the enable reaching
them through 8 buffers inserted by the flow. Power-off simulation: all 9,977
always-on registers watched, none turned unknown during the 458 cycles with
the rail off; no output unknown in 548 port-watch cycles; 50 beats checked
after power-up; 4,934 cycles, no error.

Closure pass 4
--------------

Both checks ran again inside ``make signoff`` on the final databases of the
run "Closure pass 4" and passed. Isolation: 317 nets leave the partition,
317 clamps found, all in the always-on strip on VDD_AON, the enable reaching
them through 6 buffers inserted by the flow (``place8750`` to
``place8755``). Power-off simulation: all 9,977 always-on registers watched,
none turned unknown during the 458 cycles with the rail off; no output
unknown in 548 port-watch cycles; 50 beats checked after power-up; 4,934
cycles, no error.

Closure pass 5
--------------

Both checks ran again inside ``make signoff`` on the final databases of the
run "Closure pass 5" and passed. Isolation: 317 nets leave the partition,
317 clamps found, all in the always-on strip on VDD_AON, the enable reaching
them through 6 buffers inserted by the flow (``place8750`` to
``place8755``). Power-off simulation: all 9,977 always-on registers watched,
none turned unknown during the 458 cycles with the rail off; no output
unknown in 548 port-watch cycles; 50 beats checked after power-up; 4,934
cycles, no error.

Closure pass 6
--------------

Both checks ran again inside ``make signoff`` on the final databases of the
run "Closure pass 6" and passed. Isolation: 317 nets leave the partition,
317 clamps found, all in the always-on strip on VDD_AON, the enable reaching
them through 6 buffers inserted by the flow (``place8750`` to
``place8755``). Power-off simulation: all 9,977 always-on registers watched,
none turned unknown during the 458 cycles with the rail off; no output
unknown in 548 port-watch cycles; 50 beats checked after power-up; 4,934
cycles, no error.

Closure pass 7
--------------

Both checks ran again inside ``make signoff`` on the final databases of the
run "Closure pass 7" and passed. Isolation: 317 nets leave the partition,
317 clamps found, all in the always-on strip on VDD_AON, the enable reaching
them through 10 buffers inserted by the flow (``load_slew9904``,
``load_slew9905``, ``place8969`` to ``place8975`` and ``wire9899``).
Power-off simulation: all 9,977 always-on registers watched, none turned
unknown during the 458 cycles with the rail off; no output unknown in 548
port-watch cycles; 50 beats checked after power-up; 4,934 cycles, no
error.

Closure pass 8
--------------

Both checks ran again inside one ``make signoff`` of commit 6beef49 from a
clean checkout, on the final databases of the run "Closure pass 8", and
passed. Isolation: 317 nets leave the partition, 317 clamps found, all in
the always-on strip on VDD_AON, the enable reaching them through the same
10 buffers as in closure pass 7. Power-off simulation: all 9,977 always-on
registers and 4 always-on SRAM outputs watched, none turned unknown during
the 458 cycles with the rail off; no output unknown in 548 port-watch
cycles; 50 beats checked after power-up; 4,934 cycles, no error.

Release 1.0
-----------

Both checks ran again inside the ``make signoff`` of the release commit
64d951c from a clean checkout, on the final databases of the run "Release
1.0", and passed with the figures of closure pass 8: 317 nets leave the
partition and 317 clamps were found, all in the strip on VDD_AON, behind 10
enable buffers; all 9,977 always-on registers watched, none turned unknown;
no output unknown in 548 port-watch cycles; 50 beats checked after
power-up; 4,934 cycles, no error.
