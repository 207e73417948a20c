Mutant check and a simulation mismatch
======================================

The first mutant run (``signoff run --only mutants``, commit 44c124e) failed
before any mutant was drawn: with no mutant on, the workload run of the
design as the synthesis front end reads and flattens it took all 2,688
input beats and then stopped:

::

   BENCH FAIL watchdog expired after 1200000 ns: 2688 input beats taken,
   block state 2, 0 blocks and 0 beats out

Tracing the RTL and the flattened design side by side showed the first
difference in the intake's column counter: for bank 1 the flattened design
drove a constant, wrong address to the log memory. The RTL wrote bank fields
with a part-select whose base is a variable on the left of an assignment.
The front end turns that into a shift with a negative offset, which the
simulator of the flattened design reads as wholly out of range and fills
with unknowns, so every bank above 0 got garbage. The RTL itself was right.

Forty such writes in the column counter, the column builder and the payload
engine now select their bank under a comparison with a constant loop index
(commit 82f6d03). An equivalence proof of old against new passed for the
three modules, the flattened design passed all twelve runs from four start
states, and the RTL's decode cycles did not move (38,412).

.. list-table::
   :header-rows: 1

   * - run
     - all mutants (bar 26 of 30)
     - control mutants (bar 14 of 20)
   * - 44c124e
     - not drawn, unmutated runs failed
     - not drawn
   * - 82f6d03
     - 25 of 30
     - 18 of 20
   * - 3f73869, sharper reset sweeps and TAP walk
     - 26 of 30
     - 18 of 20
   * - 3f73869, ``--seed 2``
     - 25 of 30
     - 17 of 20

Of the survivors on the default draw, one in the elimination array's row
select needs a block with as many symbols as source symbols and at least 32
inactive columns, which no case has yet; the others change no port
behaviour that the interface allows, as far as the analysis went.

Survivors of release 1.1
------------------------

The mutant check of the signed-off release (default draw) caught 28 of 30
and 18 of 20. Each of its four survivors was traced to what it changes in
the design as the mutant check builds it: the front end's netlist, with the
one-hot multiplexer of each case expanded into a tree for simulation and
proof.

.. list-table::
   :header-rows: 1

   * - survivor
     - what it changes
     - answer
   * - 9, ``rtl/tap_ctrl.v:96``, Update-DR case item 8 becomes 9
     - nothing: state 8 then takes the default arm, which is the same, and
       state 9 matches two items, of which the tree takes Select-IR-Scan's
     - proof ``tap-update-dr``, and the TAP walk bench
   * - 19, ``rtl/mod_reduce.v:54``, stage 7's ``select_q`` never reset
     - nothing: the select loads stage 6's, held at 0 in reset, and differs
       only while the reset is low, when stage 8 is held in reset too
     - proof ``mod-reduce-reset``
   * - 95, ``rtl/bist_collar.v:100``, PAY6's ``func_en`` stuck at 1
     - extra functional reads of PAY6 while its group is under BIST
     - lockstep runs ``pay6-func-en``
   * - 105, ``rtl/payload_engine.v:277``, ``log_issued < peel_count``
       stuck at 1
     - extra reads of the peel-order log past the peel count
     - lockstep runs ``log-want``

TAP walk
~~~~~~~~

The new bench ``tb/elmali_fec_tap_walk_tb.sv`` (extra bench, run
``test=walk``, 0.46 s) and its netlist twin ``tb/netlist/tap_walk_tb.sv``
(run by ``make tap-sim`` after ``tap_tb``) share ``tb/netlist/tap_walk.svh``.
It holds a model of the controller written from IEEE 1149.1, the TAP
controller state diagram, with the IDCODE and one-bit registers. For each of
the 32 transitions it resets the TAP, takes the shortest path to the state,
applies TMS and then one of three probes, which between them tell every pair
of states apart: straight to Shift-DR, straight to Shift-IR, and TMS 1 then
to Shift-DR, each shifting 40 bits. TDO is compared with the model in every
Shift-DR and Shift-IR cycle (3,960 bits). Run-Test/Idle, Update-DR and
Update-IR differ only in what they update, so Update-DR is also identified
by its effect: ``MBIST_CTRL`` updated with 1 through Exit1-DR and through
Pause-DR and Exit2-DR starts BIST, and with 0 it does not.

The walk fails on all 128 single-bit changes of the 32 next-state values of
a copy of the controller, and on survivor 9 written in Verilog, where the
first matching item wins and Select-IR-Scan behaves as Update-DR::

   bench: MISMATCH Test-Logic-Reset, TMS 0, to Run-Test/Idle, probe 1: TDO 0 in Shift-IR, expected 1

It cannot catch survivor 9 as the mutant check builds it, which changes no
next state; the mutant run below shows the walk passing with it
(``mutants/runs/9.log``: ``BENCH PASS``). On the final netlist of release
1.1, ``make tap-sim`` gave ``tap-sim: PASS (6 s)`` and ``tap-walk-sim: PASS
(7 s)``; with ``tap_tdi`` tied to 0 both failed, ``tap_tb`` with ``tap:
MISMATCH IDCODE: data register of -1 bits, expected 32`` and the walk with
1,906 mismatches, and make exited with status 2.

Proofs
~~~~~~

``make -C tests/proofs`` reads the module with the front end, makes the
mutant copy from that netlist (``tests/proofs/mutate.py``), pairs every
signal with its namesake and proves the pairs (``tests/proofs/``). The TAP
proof expands the case into a tree first, as the mutant check does.

::

   tap-update-dr: PASS, 828 are proven and 0 are unproven
   mod-reduce-reset: PASS, 3441 are proven and 0 are unproven
   selftest: PASS, the TAP proof fails with the Exit1-DR case item moved
   selftest: PASS, the remainder proof fails with stage 7's select stuck at 1

In the remainder proof, stage 7's select and the logic of stage 8 that reads
it are left unpaired, since they differ while the reset is low. A first
version paired them and passed with the select stuck at 1 as well, because
a pair that is not proven is still assumed by the others; the self-test
caught that. The reset is sampled at the clock in the proof, as in the
mutant check's simulation. The proof covers the pipeline alone, and the
tuple generator reads its remainder and tag only with ``out_valid``.

Lockstep runs
~~~~~~~~~~~~~

Survivors 95 and 105 change macro pins, not outputs, so they were answered
by simulation, not proof. ``make -C tests/lockstep`` binds an output trace
into the block (``tests/lockstep/port_trace.sv``), runs the runs that reach
the fault once clean and once with the fault forced on the net, and compares
every output at every edge of every clock.

* PAY6's collar asking in every BIST cycle: outside the March elements the
  extra requests are reads of the last operation's address, since
  ``op_write`` holds a read between operations, and during them the macro
  takes its BIST port. The bench runs ``bist``, ``bist_faults``,
  ``bist_race``, ``bist_first_beat`` and ``tap_paths`` gave equal outputs;
  in ``bist`` PAY6 took 13,456 functional reads in place of 2,111.
* The log reader past the peel count: it takes a log bank only when no
  other request does, its words land behind the last entry, and entries are
  taken only below the peel count. The eight decode runs gave equal
  outputs; in ``workload`` the reader was granted 2,016 times in place of
  1,980.
* Self-test: PAY6's ``func_en`` stuck at 0 changed the outputs of 4 of the 5
  runs (``lockstep: PASS, pay6_func_en_stuck_0 changes the outputs in 4
  runs, as it should``).

These runs cover what the benches do, not every input, so survivors 95 and
105 stay survivors of the mutant check.

Mutant runs with the walk
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --only bench,coverage,mutants -j 3`` on copies of the working
tree of that time, with the walk bench added:

.. list-table::
   :header-rows: 1

   * - working tree
     - all mutants (bar 26 of 30)
     - control mutants (bar 14 of 20)
     - survivors
   * - 1550ac7, default draw
     - 28 of 30
     - 18 of 20
     - 9, 19, 95, 105, the four above
   * - 3f05616 (RTL of 9fed94c, clock gates), ``--seed 2``
     - 26 of 30
     - 19 of 20
     - 0, 10, 15, 18, 93

By the design's own bench alone, which is what binds at a release, the
default draw gave 90.0% and 85.0%, and the second draw 83.3% and 85.0%: the
walk is an extra bench and does not count there. The survivors of the
second draw have not been analysed:

* 0, ``rtl/intake.v:405``: ``list_room[9]`` stuck at 0 when a block starts;
* 10, ``rtl/sram_256x32.v:117``: DEG2's ``rdata_q`` never reset;
* 15, ``rtl/output_unit.v:70``: ``~nb_first`` stuck at 0 in ``nb_ready``;
* 18, ``rtl/tuple_gen.v:276``: ``nb_column`` never reset;
* 93, ``rtl/payload_engine.v:944``: ``items_out == 5'd0`` stuck at 1 in
  ``gather_idle``.

Not run: the walk on a netlist of the clock-gated RTL (the final netlist of
release 1.1 was used). The proofs and lockstep runs were made on the RTL of
9fed94c, where the four survivors' lines are unchanged.

Survivors of the second draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --only mutants --seed 2 -j 4`` on a copy of the working tree
at 03275c8 (clock gates between blocks and BIST mode copies at the macros)
gave 26 of 30 and 19 of 20 again, with the same five survivors::

   note: survivor 0 (all): rtl/intake.v:405: u_fec_core.u_intake.list_room[9] stuck at 0 in 'end else if (block_start) begin'
   note: survivor 10 (all): rtl/sram_256x32.v:117: u_deg2.rdata_q is never reset
   note: survivor 15 (all): rtl/output_unit.v:70: '~nb_first' stuck at 0, in the logic of u_fec_core.u_output_unit.nb_ready
   note: survivor 18 (all): rtl/tuple_gen.v:276: u_fec_core.u_tuple_gen.nb_column is never reset
   note: survivor 93 (control): rtl/payload_engine.v:944: 'items_out == 5'd0' stuck at 1, in the logic of u_fec_core.u_payload_engine.gather_idle

Survivor 15 stops every neighbour, not only a fifth symbol's first one,
while the output unit's four symbol slots are reserved. The fourth symbol
then stays incomplete until the sink takes the first, so after a long stall
only three whole symbols wait. Data and results are unchanged, and only
timing shows it (in ``results_quiet`` the decoded block's ``CYCLES`` went
from 5,601 to 5,657). The new bench ``tb/elmali_fec_output_stall_tb.sv``,
run ``test=stall_bursts`` (0.3 s), decodes block 1 of the small case
(K = 100) and stalls the sink for 300 cycles at the first beat and every 40
beats after. It then requires the next 16 beats, or the rest of the block,
on consecutive edges, and checks every beat, ``RESULT`` and ``CYCLES``
exactly against the pins. The four buffered symbols are a measured property
of the RTL, not one the interface states, and the run holds it from now on.
With the mutant applied by hand to a copy of ``rtl/output_unit.v`` it fails,
and on the RTL as it is it passes::

   BENCH FAIL stall 1: 12 beats on consecutive edges after the stall, 16 expected
   bench: 10 stalls, each followed by its buffered beats on consecutive edges (shortest burst 16)

The other four are open. Each was traced in the RTL to a change that no
port shows, but none of these readings is backed by a proof or a bench
assertion yet, so they stay survivors.

.. list-table::
   :header-rows: 1

   * - survivor
     - what it changes, as read in the RTL
     - state
   * - 0
     - ``list_room`` for one edge only. ``block_start`` sets ``derive_step``
       to 1 and ``block_open`` keeps it from starting again, so the next
       edge reloads ``list_room`` from the context. Meanwhile
       ``lists_certain`` is read only with ``context_ready``, and
       ``nb_fits`` only with ``uncertain_pending``, both low.
     - open. A miter of ``intake`` and its mutant copy, both clocks free,
       was stopped after a few minutes undecided: the induction that
       merges matching flops removed 679 of 7,852, and the rest needs an
       invariant between the two ``list_room``.
   * - 10
     - DEG2's capture flop through a core reset, until its gated clock
       next runs. Its readers (the payload engine's DEG word, the peeler's
       fill, the collar's compare) take the data three cycles after a
       request, and the request opens that clock.
     - open. The main bench's core reset runs pass with it.
   * - 18
     - ``nb_column`` through a core reset, until the next neighbour. The
       intake, column counter, list packer and output unit read it only
       with ``nb_valid``, which the reset clears.
     - open. The main bench's core reset runs pass with it.
   * - 93
     - ``gather_idle`` with items still in the list-read and lookup pipes,
       which needs a row that starts with the whole pipe behind it empty.
     - open. A probe in a scratch copy of the RTL found no such cycle in
       the three states that read ``gather_idle`` in ``workload``,
       ``stream``, ``failure``, ``overflow``, ``core_rows`` and
       ``context``, nor in any state in four of them, and with the mutant
       the ``CYCLES`` of these runs were unchanged. No case was seen to
       reach it.

The mutant check with the stall bench, on a copy of the working tree at
03275c8 with the bench added and its ``[[extra_bench]]`` entry in the copy's
configuration:

.. list-table::
   :header-rows: 1

   * - working tree
     - all mutants (bar 26 of 30)
     - control mutants (bar 14 of 20)
     - survivors
   * - 03275c8, ``--seed 2``
     - 26 of 30
     - 19 of 20
     - 0, 10, 15, 18, 93
   * - 03275c8 and the stall bench, ``--seed 2``
     - 27 of 30
     - 19 of 20
     - 0, 10, 18, 93
   * - 03275c8 and the stall bench, default draw
     - 27 of 30
     - 18 of 20
     - 9, 19, 20, 95, 105

By the design's own bench alone the second draw stays at 83.3% and 85.0%,
because the stall bench is an extra bench, and the default draw gives 86.7%
and 85.0%. Survivor 20 of the default draw is new since the clock gates
(``rtl/fec_core.v:985``, ``units_active[2]`` inverted) and has not been
analysed. Not run: the stall bench on a netlist, and any proof for
survivors 0, 10, 18 and 93.

Survivor 20 of the default draw (``units_active[2]`` inverted in the
sequencer's unit enable pipeline) changes no port or register value: it only
holds the elimination array's clock gate open between blocks, so it is a
power-saving enable that stays open. No bench can see it, and the mutant
check's own proof did not finish on the whole design. The project's power
check catches it: with the mutant written into a copy of the RTL of commit
6df88ec and the activity of the workload taken from that copy onto the final
layout of run 43, ``make power`` gave::

   idle         31.266      0.006     31.260      16.684   14.512   30497 ( 99.98%)
   power_check: idle target 6.0% of decode missed at 42.13%
   POWER FAIL

against 4.42% and ``POWER PASS`` without it.

Release 1.3
-----------

The request-order repairs added a few mutation points to ``intake.v`` and
``core_regs.v``. The default draw on release 1.3 (the whole sign-off of run
47, and a function-only run of the same RTL before it) caught 27 of 30 and 18
of 20, 86.7% and 85.0% by the design's own bench alone, and left the same
survivors as release 1.2: 9, 19, 20, 95 and 105. On release 1.3's RTL,
``make -C tests/proofs`` passed again (Update-DR: 828 properties proved;
stage 7's select: 3,441 proved), and ``make -C tests/lockstep`` passed for
95 and 105, with every output equal at every edge in every run. The power
check with survivor 20 and the second draw were not run again on it.
