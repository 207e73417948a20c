elmali-fec integration
======================

``elmali_fec`` is the Raptor erasure decoder (IETF RFC 5053) of a mobile
broadcast receiver, built as one flat hard block on IHP SG13G2 with 23
single-port SRAM macros, scan chains, memory BIST and an IEEE 1149.1 TAP.
You connect the demodulator's symbol stream to its west side and the memory
controller to its east side, both on ``core_clk`` at 125 MHz. The host's
register bus connects to the north side on ``reg_clk`` at 50 MHz, and the
chip's TAP and scan channels to the south side. The interface specification
defines the ports and registers, and the specification defines the decode
algorithm and the memory map.

Outline and pins
----------------

The die is 2,946.08 um wide and 2,269.10 um tall (6.685 mm2), with a margin
of 10 um around the core. The core is sized so that the synthesized cells
fill 62% of the area beside the macros, at an aspect ratio of 1.3, inside the
specification's outline of 6.7 mm2. These figures come from the floorplan
step (report ``floorplan_outline.txt``), and the README names the run that
produced them.

The block routes its signals on Metal1 to Metal5 and carries its supply
straps on TopMetal1, which leaves TopMetal2 to the chip. The pins are
grouped by interface:

.. list-table::
   :header-rows: 1

   * - side
     - ports
     - position along the edge
   * - west
     - ``core_clk``, ``core_rst_n``, ``in_*``
     - the centre band, between the inner macro rows
   * - east
     - ``out_*``
     - the centre band, between the inner macro rows
   * - north
     - ``reg_clk``, ``reg_rst_n``, ``reg_*``
     - from the core's west edge to the westmost macro of the north edge row
   * - south
     - ``tap_*``, ``scan_en``, ``scan_in``, ``scan_out``
     - from the core's west edge to the westmost macro of the south edge row

The abstract LEF gives the position and layer of each pin.

Power
-----

VDD and VSS reach the cells on Metal1 rails and the macros on Metal5 straps.
Both are fed from TopMetal1 straps, 26 um wide, that run south to north
across the core. You must run the chip's TopMetal2 straps west to east
across the block in VDD and VSS pairs at a quarter, half and three quarters
of the core height, with the VSS strap 20 um north of the VDD strap, and
connect them to the block's TopMetal1 straps at the ten feed points below.
Each rail has five, at a quarter and three quarters of the width on the
outer pairs and at the middle of the centre pair, each on the nearest
TopMetal1 strap of its net.

The feed points come from the grid step's report of run 24. On the narrower
die of release 1.3 (run 47) the TopMetal1 straps lie 0.36 to 1.08 um west of
them, so each point stays on its 26 um strap. Coordinates are measured from
the lower left corner of the die.

.. list-table::
   :header-rows: 1

   * - rail
     - position
     - x (um)
     - y (um)
   * - VDD
     - quarter height, west
     - 765.91
     - 572.67
   * - VDD
     - quarter height, east
     - 2221.57
     - 572.67
   * - VDD
     - half height, middle
     - 1493.74
     - 1134.0
   * - VDD
     - three quarters height, west
     - 765.91
     - 1695.33
   * - VDD
     - three quarters height, east
     - 2221.57
     - 1695.33
   * - VSS
     - quarter height, west
     - 725.475
     - 592.67
   * - VSS
     - quarter height, east
     - 2181.135
     - 592.67
   * - VSS
     - half height, middle
     - 1453.305
     - 1154.0
   * - VSS
     - three quarters height, west
     - 725.475
     - 1715.33
   * - VSS
     - three quarters height, east
     - 2181.135
     - 1715.33

The block's static IR drop is analysed with these ten points as its supply
sources, so connect all ten.

Clocks
------

The block has three clock inputs. In operation they can come from unrelated
sources, and each crossing between them inside the block passes a two-flop
synchronizer or a request and acknowledge handshake. In scan test the
tester drives ``core_clk`` and ``reg_clk`` as one clock.

.. list-table::
   :header-rows: 1

   * - mode
     - ``core_clk``
     - ``reg_clk``
     - ``tap_tck``
     - relation
     - entered by
   * - func
     - 8 ns
     - 20 ns
     - 50 ns
     - all three asynchronous
     - test mode off, ``scan_en`` low, BIST idle
   * - shift
     - 40 ns
     - 40 ns
     - 50 ns
     - ``core_clk`` and ``reg_clk`` from one tester clock, ``tap_tck``
       asynchronous to it
     - ``SCAN_MODE`` in the TAP, ``scan_en`` high
   * - capture
     - 20 ns
     - 20 ns
     - 50 ns
     - as in shift
     - ``SCAN_MODE`` in the TAP, ``scan_en`` low
   * - mbist
     - 8 ns
     - 20 ns
     - 50 ns
     - as in func
     - a BIST run
   * - tap
     - 8 ns
     - 20 ns
     - 50 ns
     - as in func
     - ``MBIST_CTRL`` or ``MBIST_STATUS`` in the TAP

``tap_tck`` must not exceed 20 MHz in any mode.

The ``reg_clk`` tree is built to the insertion delay of the ``core_clk``
registers that it exchanges data with, so that in shift and capture the
paths across the register port are timed as paths within one clock. The
tester must therefore drive both pins from one source, with the board skew
between them matched.

Resets
------

Each reset is active low and can be asserted asynchronously. ``core_rst_n``
and ``reg_rst_n`` are released through two-flop synchronizers inside the
block. Hold each reset low with its clock running for at least the length
below, because that length covers the release synchronizer and the deepest
pipeline that the reset clears. ``tap_trst_n`` acts on the TAP directly. Release it with ``tap_tms``
high, so that the controller stays in Test-Logic-Reset whichever ``tap_tck``
edge sees the release first. In test mode the synchronizers are bypassed.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low
     - clears
     - leaves
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - the decoder and any block in flight, the waiting parameter set,
       ``TABLES_VALID``, BIST and its results, the output stream
     - the register domain and the TAP
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - ``PARAM_*`` and any transfer in progress on the register port
     - the core domain, including a block in flight, and the TAP
   * - ``tap_trst_n``
     - 1 ``tap_tck`` cycle
     - the TAP controller, its instruction register (back to ``IDCODE``)
       and data registers, and test mode
     - the core and register domains

After a core reset every core register reads 0. While a domain is in reset
its port takes no transfer. A block cut off by a core reset ends without
``out_last``, and the receiver drops it when the
next ``out_first`` arrives.

Start-up sequence
-----------------

At power-up, assert ``tap_trst_n`` before ``core_rst_n`` is released, for
example by tying it to the chip's power-on reset, because the TAP's test mode
comes up at random and holds the core in test mode. After the resets,
the host loads the tuple tables once, then commits a parameter set for each
block before the block's first symbol arrives.

.. list-table::
   :header-rows: 1

   * - step
     - what the host does
     - registers
     - what to check
   * - 1. tables
     - writes V0[x] and V1[x] for x = 0 to 255 while ``TABLES_VALID`` is
       clear, then writes 1 to ``CONTROL``
     - ``V0[x]`` at 0x100 + x, ``V1[x]`` at 0x200 + x, ``CONTROL`` at 0x001
     - ``STATUS.TABLES_VALID`` set
   * - 2. parameters
     - writes K, S, H, L, L' and J(K), then writes 1 to ``COMMAND.COMMIT``
     - ``PARAM_K`` to ``PARAM_J`` at 0x010 to 0x015, ``COMMAND`` at 0x002
     - ``STATUS.SET_WAITING`` set and ``STATUS.PARAM_ERROR`` clear
   * - 3. first block
     - sends the symbols with ``in_first`` on the first beat and ``in_last``
       on the last beat, and takes the K source symbols from the output
     - ``RESULT`` at 0x004, ``STATUS`` at 0x003
     - ``RESULT`` code 1 (decoded) once ``STATUS.BLOCK_BUSY`` falls

Each ``COMMIT`` arms one block. The host can write and commit the next
block's parameters while a block decodes, and the block in flight keeps its
own. Load the V0 and V1 that the
transmitter's encoder uses, with the J(K) that goes with them.

Load the tables again after a BIST run, after scan test and after a core
reset, because each of these clears ``TABLES_VALID`` and leaves the SRAM
contents undefined.

Port timing
-----------

Each input is registered at the pins and each output comes from a
register. The budgets below are for the paths outside the block, counted
from the mean clock arrival at the block's port registers.

.. list-table::
   :header-rows: 1

   * - ports
     - side
     - clock
     - input delay
     - output delay
   * - ``in_*``
     - west
     - ``core_clk``
     - 3.0 ns
     - 3.0 ns
   * - ``out_*``
     - east
     - ``core_clk``
     - 3.8 ns
     - 3.8 ns
   * - ``reg_*``
     - north
     - ``reg_clk``
     - 9.0 ns
     - 9.0 ns
   * - ``tap_tms``, ``tap_tdi``, ``tap_tdo``
     - south
     - ``tap_tck``
     - 40% of the period
     - 40% of the period
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - tester clock
     - 40% of the period
     - 40% of the period

The block is timed with an ``sg13g2_buf_4`` driving each input, a load of
20 fF on each output and 40 fF on each ``out_*`` port.

Each signal pin but the three clocks' has a buffer beside it, inside the
core edge, so a pin's net inside the block is a few um long: an input loads
your driver with that buffer's input, and an output is driven by a buffer at
the pin. The timing models give each input's load; the largest is
``tap_trst_n``'s, 0.054 pF, and most are about 0.005 pF (run 32).

Scan test
---------

Every flop except the TAP's is on one of 16 chains, from ``scan_in[i]`` to
``scan_out[i]``. The chains are balanced to within 1% of each other, about
1,884 or 1,885 flops each in runs 25 and 27. A lockup latch sits wherever a chain passes from
``core_clk`` to ``reg_clk``. The scan definition in the hand-off lists each
chain's cells in shift order.

The tester runs scan as follows:

1. Reset the TAP, load ``SCAN_MODE`` (IR 0x2) and leave the controller in
   Run-Test/Idle. Test mode stays on while ``SCAN_MODE`` is the instruction.
   It bypasses the reset synchronizers and clears ``TABLES_VALID``.
2. Drive ``core_clk`` and ``reg_clk`` from one tester clock at 25 MHz for
   shift and 50 MHz for capture.
3. Raise ``scan_en`` to shift and lower it to capture. ``scan_en`` is also
   the test enable of the clock gates, and the macro enables are held off
   during shift.
4. Hold the functional inputs steady and do not strobe the functional
   outputs. In the scan modes their paths are bounded by the tester period
   and have no hold check.
5. Leave test mode by loading another instruction or asserting
   ``tap_trst_n``, then reset the core and register domains and load the
   tables again.

``scan_en`` is timed at the tester clock in both modes, so it can change
between the last shift cycle and the capture cycle. The paths outside the
block can take up to 40% of the tester period, 16 ns in shift and 8 ns in
capture, counted from the mean clock arrival at the port registers as in
Port timing.

Memory BIST
-----------

BIST runs at the operating clocks of func, with ``core_clk`` at 125 MHz. It
tests each macro with March C- through the macro's BIST port and then with
address, data and mask patterns through its functional port. The macros run
in three groups, and a full run takes at most 30,000 ``core_clk`` cycles.
The bench measured 21,593 cycles (``+test=bist``, run 06).

You can start BIST in two ways:

* From the register port, write 1 to ``COMMAND.BIST_START`` (bit 1 of
  ``COMMAND`` at 0x002).
* From the TAP, load ``MBIST_CTRL`` (IR 0x3) and update its data register
  with 1.

A start from both at once is one start. A start while a block is in flight
is refused and sets ``BIST_REFUSED``. A core reset never starts BIST, even
while the TAP holds its request with ``tap_tck`` stopped. While BIST runs,
``in_ready`` stays low. The results stay until the next start or core reset.

.. list-table::
   :header-rows: 1

   * - result
     - where
     - meaning
   * - ``BIST_BUSY``
     - ``STATUS`` bit 3, ``MBIST_STATUS`` bit 0
     - BIST is running
   * - ``BIST_DONE``
     - ``STATUS`` bit 4, ``MBIST_STATUS`` bit 1
     - a BIST run has finished since reset
   * - ``BIST_FAILED``
     - ``STATUS`` bit 5, ``MBIST_STATUS`` bit 2
     - the last run found a fault
   * - ``BIST_REFUSED``
     - ``STATUS`` bit 6, ``MBIST_STATUS`` bit 3
     - the last start was refused because a block was in flight
   * - ``BIST_FAIL``
     - register 0x020
     - bit m set when macro m failed
   * - ``BIST_RESULT[m]``
     - register 0x040 + m
     - bit 31 failed, bit 30 found on the functional port, bits 8:0 first
       failing address
   * - macro m
     - ``MBIST_STATUS`` bits 8 + 10 m to 17 + 10 m
     - the failed flag, then the first failing address, bit 0 first

The interface specification (section Register port) numbers the macros m = 0
to 22. ``MBIST_STATUS`` is IR 0x4, 256 bits, shifted out from bit 0.

Hand-off views
--------------

``make handoff`` builds the views into ``build/elmali_fec/handoff/``. The
modes are func, shift, capture, mbist and tap, and the corners are the
kit's slow (1.08 V, 125 C) and fast (1.32 V) libraries.

.. list-table::
   :header-rows: 1

   * - view
     - use it for
   * - GDS
     - the chip's GDS merge, DRC and LVS
   * - final netlist
     - chip netlist simulation and LVS
   * - scan definition
     - stitching the chip's scan channels and generating patterns
   * - abstract LEF
     - the chip floorplan, power connection and routing
   * - Liberty, per mode at the slow and fast corners
     - chip timing with the block as one cell
   * - SPEF, slow and fast corners
     - flat chip timing with the final netlist
   * - SDC, per mode
     - timing the block alone, or merging its constraints into the chip's

Using the timing models:

- Their delay arcs carry no derates: apply the chip's derates to them as to
  any cell.
- A port's budget is counted from the mean clock arrival at the port
  registers, a pin inside the block. Flat timing credits the part of the
  clock path that this pin shares with the path's own register (up to
  0.19 ns at the slow corner on the ``reg_*`` ports); a model cannot, so it
  reads those ports up to that much worse than flat timing. Elsewhere the
  models match flat timing of the routed block to within 0.07 ns (run 32).
- The reset inputs are bounded with ``-ignore_clock_latency``, while the
  models' recovery arcs count the block's clock latency, so a bound of that
  kind at the chip reads the latency as margin. Shorten such a bound by the
  block's latency, or time the resets flat.

Release 1.1 (run 32) is signed off, and its views passed every hand-off
check. The README lists what is still open; read it before you take a
hand-off.
