Production test on the final netlist of run 07
==============================================

The production-test checks were run on the final netlist and scan definition
of run 07 (route-58c, commit 4453115), copied into the flow's results folder
of a build. The flow's chain report was not kept with that database, so it was
written from the scan definition with ``make chain-report``. Every simulation
is the gate-level netlist in four states with the kit's cell and SRAM models,
zero delay, two threads each:

.. code-block:: text

   make chain-report
   make scan-sim scan-capture scan-rules reset-x-sim tap-sim netlist-bist
   make netlist-sims-selftest scan-rules-selftest
   make power-selftest
   make sram-clock ODB=<final database of run 07>
   signoff run signoff/elmali_fec.toml --only faults --out build/signoff-faults

All of them passed. The nine make targets took 198 s together.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - ``scan-sim``
     - 16 chains of 1,884 or 1,885 flops, 30,155 in all, each delivering its
       pattern after exactly its reported length, including the eight chains
       with a lockup latch
     - 3 s
   * - ``scan-capture``
     - 30,155 flops loaded, captured and unloaded as the RTL gives, 9,284 of
       them changed by the capture, 0 mismatches
     - 10 s
   * - ``scan-rules``
     - all 11 rules pass, 315 TAP registers listed off the chains
     - 5 s
   * - ``reset-x-sim``
     - no control output unknown in 435 samples
     - 1 s
   * - ``tap-sim``
     - IDCODE 0x1EFC0001 after ``tap_trst_n`` and after a TMS reset;
       IDCODE 32 bits, BYPASS (IR 0xF, 0x0, 0x7), ``SCAN_MODE`` and
       ``MBIST_CTRL`` 1 bit, ``MBIST_STATUS`` 256 bits; test mode on under
       ``SCAN_MODE`` only; BIST started by ``MBIST_CTRL`` ends after 24,569
       core cycles with done set and no failure
     - 8 s
   * - ``netlist-bist``
     - good memories, three stuck cells and three stuck pins, each started
       from the register port and from the TAP
     - 33 s

Memory BIST
-----------

Each run starts BIST once with ``COMMAND.BIST_START`` and once through
``MBIST_CTRL``, and compares ``BIST_FAIL``, every ``BIST_RESULT[m]`` and the
whole ``MBIST_STATUS`` register with the planted faults. A stuck cell is
deposited in the SRAM model after every clock edge. A stuck pin is forced on
the model's functional port, which the BIST port does not use, so only the
functional-port pass can find it. For a stuck pin the bench predicts the first
failing address from the functional-port pass that the specification's Test
section describes.

.. list-table:: Planted faults and what BIST reported (``BIST_RESULT`` and ``MBIST_STATUS`` agree)
   :header-rows: 1

   * - macro (group)
     - fault
     - expected
     - reported
   * - PAY1 (0)
     - cell 300, bit 40 stuck at 0
     - 300, March C-
     - ``8000012c``: failed, address 300, port flag 0
   * - LST2 (1)
     - cell 77, bit 5 stuck at 1
     - 77, March C-
     - ``8000004d``: failed, address 77, port flag 0
   * - TUP1 (2, 256x32)
     - cell 165, bit 13 stuck at 1
     - 165, March C-
     - ``800000a5``: failed, address 165, port flag 0
   * - LOG0 (2)
     - ``A_DIN[21]`` stuck at 0
     - 8, functional port
     - ``c0000008``: failed, address 8, port flag 1
   * - DEG2 (1, 256x32)
     - ``A_ADDR[4]`` stuck at 1
     - 0, functional port
     - ``c0000000``: failed, address 0, port flag 1
   * - DEG0 (0, 256x32)
     - ``A_BM[7]`` stuck at 1
     - 0, functional port
     - ``c0000000``: failed, address 0, port flag 1

Every other macro passed in both starts of every run. A stuck-at-0 mask pin
is refused by the bench, because the bit that it leaves unwritten holds the
March background, whose phase the interface does not give.

Scan capture
------------

``scan_chains.py`` writes one line for each flop of the scan definition: its
chain, position, loaded value and RTL register. The netlist bench shifts that
pattern in through the 16 scan inputs, gives one capture cycle of both
functional clocks with ``scan_en`` low in ``SCAN_MODE``, and shifts the result
out. A second simulation, of the RTL, writes the same pattern straight into
the registers, gives the same capture cycle and writes every register. Both
start the macros with the same contents. Every flop is compared, and the XOR
lanes and the elimination array must also be compared in full and changed by
the capture.

.. code-block:: text

   capture: 30155 flops compared, 9284 changed by the capture, 0 mismatches, 0 not judged (unknown in the RTL)
   capture: u_fec_core.u_payload_engine.u_lanes.   256 flops,   256 compared,   126 changed, 0 mismatches
   capture: u_fec_core.u_output_unit.u_lanes.      256 flops,   256 compared,   126 changed, 0 mismatches
   capture: u_fec_core.u_elim_array.              6897 flops,  6897 compared,  1827 changed, 0 mismatches

The first comparison gave 58 mismatches, 56 of them the elimination rows'
``free`` flags, and two findings came out of them. The 58 registers that
reset to 1 (``$_DFFE_PP1P_``, the ``free`` flags among them) are kept
inverted in the kit's reset-to-0 scan flops, so their chain bit is the
complement of the register. The pattern now marks them, and both benches
invert them. After that one mismatch was left,
``u_fec_core.first_seen``, loaded as 1 with ``block_busy`` 0 and the phase in
output. That state is unreachable, because the flag is set only while no block
is in flight and is cleared when the block starts, and synthesis may rely on
this. The pattern therefore loads it as 0. A random pattern also reads past
the end of some vectors (``coef[column]`` with a column above 39), which the
RTL gives as unknown and the netlist as any value, so the pattern keeps those
indexes in range. Seeds 2 and 3 passed too, with row 3's write enable left
random. Seed 2 leaves 11 registers outside the target units unjudged for an
unknown RTL value.

Scan rules
----------

``scan_rules.py`` reads the netlist, the scan definition and the kit's
Liberty functions. It holds both nets of the test-mode cell at 1 and
``scan_en`` at 1 in shift and 0 in capture. A register's reset is judged by
evaluating its cone over all values of its other leaves.

.. code-block:: text

   scan-rules: clocks PASS 30478 of 30478 registers and latches clocked from a port through buffers, inverters and clock gates only (core_clk 29910, reg_clk 253, tap_tck 315), 7 of them on the inverted clock
   scan-rules: clock_gates PASS 84 of 84 clock gates have SCE driven by scan_en, so they are open in shift; 0 drive no register
   scan-rules: resets PASS every asynchronous reset follows a reset port or is tied off in shift and capture (constant 1 145, port core_rst_n 29870, port reg_rst_n 148, port tap_trst_n 315)
   scan-rules: macro_enables PASS 23 macros with A_MEN, A_BIST_MEN held at 0 in shift
   scan-rules: chains PASS 16 chains traced from scan_out to scan_in as the scan definition orders them, 30155 registers
   scan-rules: balance PASS chain lengths 1884 to 1885, a spread of 0.05% against 1.0%
   scan-rules: lockups PASS 8 lockup latches, one at each change of clock along a chain
   scan-rules: coverage PASS 30163 registers and latches on chains, 315 listed off them, 0 unaccounted

The seven registers on the inverted clock are the TAP's falling-edge
registers, and none of them is on a chain. The 145 tied resets are the 137
registers without a reset and the eight lockup latches. The first version of
the function reader bound ``!`` more loosely than ``*``. Its reset rule
failed on the bypass multiplexers of the reset synchronizers, although test
mode was held, and tracing that cone found the error.

Self-tests
----------

Each check was seen to fail on a bad input. The bad netlists are copies made
by ``netlist_variant.py``.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - reported
   * - ``scan-sim``
     - chain 9 short by one flop
     - ``chain  9 MISMATCH: length 1884 in the report, 1883 in the netlist``
   * - ``reset-x-sim``
     - ``tap_trst_n``, then ``core_rst_n``, tied high
     - ``tap_tdo x`` at release; ``in_ready x out_valid x`` in core reset
   * - ``netlist-bist``
     - the stuck cells with every expected address one higher
     - ``macro 1 (PAY1) first failing address 300, expected 301``
   * - ``netlist-bist``
     - ``A_DIN[21]`` of LST1 tied to 0 in the netlist, unannounced
     - ``macro 9 (LST1) reported failing (1), first address 8``; announced
       as ``LST1:A_DIN:21:0``, the bench's predicted address 8 passes
   * - ``scan-capture``
     - an inverter on the data input of ``u_lanes.sum[5]``, then of
       ``rows[3].u_row.coef[7]``
     - one mismatch each, at that flop
   * - ``tap-sim``
     - ``tap_tdi`` tied to 0
     - ``IDCODE: data register of -1 bits, expected 32``
   * - ``scan-rules``
     - a clock gate's SCE tied low; a reset and a clock driven by a
       register; a macro's ``A_MEN`` tied high; a lockup latch bypassed and
       left out of the scan definition; a flop left out of the chain and of
       the scan definition; a flop left out of the chain only
     - the rules ``clock_gates``, ``resets``, ``clocks``, ``macro_enables``,
       ``lockups``, ``coverage`` and ``chains`` fail, one each
   * - ``power``
     - idle and decode windows swapped; a decode window with 100 of 30,478
       register outputs annotated
     - ``idle standard-cell power is 770.5% of decode``; ``fewer than 90%
       of register outputs annotated``
   * - ``sram-clock``
     - u_pay3's macro clock made late (built into the target)
     - ``a late u_pay3 clock is caught``

The scan and BIST benches still pass with every other clock pin behind six
buffers. Five of these faults are also ``[[fault]]`` entries of the sign-off
configuration: the LST1 data pin, the inverted XOR lane, the clock gate's SCE,
TDI and the short chain. ``signoff run --only faults`` passed all five in
55 s, each command passing on the clean copy and failing on the faulty one
with its message.

What was not run
----------------

``make own-checks`` as a whole was not run, because this build has no final
DEF. The power self-test judged the power reports of run 07 and did not
recompute them, and ``power``, ``ir-drop`` and ``ir-drop-selftest`` were not
run again. No whole sign-off was run. The simulations have zero delay, so a
lockup latch is checked by structure in ``scan-rules`` and in shift only with
equal clock edges and with the late-clock copy. The capture compares one
pattern of one seed in ``make scan-capture``. Its expectation is the RTL's
function, so a state that the RTL never reaches can differ without a fault,
as ``first_seen`` did. The TAP bench follows test mode at the output of
``u_test_mode.u_buffer`` by its name in the netlist.
