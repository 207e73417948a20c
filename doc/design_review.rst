Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each finding below names the failing case, its severity, the fix
taken into the specification, and the test or run that covers it. Bench runs
are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At K = 640 with 672 symbols, I + 32 rows remain after peeling, and the
       array holds ``ELIM_COLS`` + 16, so a block with more than 48 inactive
       columns would not fit.
     - high
     - Half rows first, then unused rows up to capacity; the rest are kept in
       the ripple memory and refill rows that reduce to zero.
     - model statistics of I (model README), and bench ``core_rows`` with
       I = ``ELIM_COLS`` - 15 (25, the smallest that leaves a kept row; 49
       exceeds 40 columns) and I = ``ELIM_COLS`` with a refill, both passed in
       the bench check of run 32 (whole sign-off)
   * - R2
     - BIST or scan leaves the tuple tables holding test patterns, and every
       later block collapses to a few tuples.
     - medium
     - ``TABLES_VALID``, set by the host after loading, cleared by BIST start,
       test mode and core reset; ``in_ready`` stays low while it is clear.
     - bench ``bist``: load, decode, BIST, refused decode, reload, decode
       (bench check of run 32)
   * - R3
     - A separate walk for each Half row costs 12 x 3,131 cycles and breaks the
       cycle budget.
     - medium
     - One walk a word position with twelve accumulators; m[j] is generated
       once a walk.
     - model phase counts, and bench ``workload``, whose figure decode_cycles
       reads 38,412 against at most 45,000 (run 32, whole sign-off)
   * - R4
     - A parameter write for the next block during output, or a register reset
       during a decode, changes the tuples of the block in flight.
     - medium
     - Block context copied at the first beat and used until the last output
       beat.
     - bench ``context``: next parameters committed during output, reg_rst_n
       alone during back-substitution (bench check of run 32)
   * - R5
     - At K = 400 with 1,000 symbols a wrapped payload slot overwrites row 0.
     - medium
     - Admission limits rows to 768 and list entries to 12,288; other symbols
       are dropped and counted.
     - bench ``overflow``: K = 400 and K = 500 with 1,000 symbols (bench check
       of run 32)
   * - R6
     - A_DOUT's only arc starts at A_CLK, so a macro with A_BIST_CLK on its own
       gate is timed from the wrong pin in BIST.
     - medium
     - A_CLK and A_BIST_CLK of a macro on one gated net, opened for the unit or
       for BIST.
     - the floorplan check's query on all 23 macros (``make check-floorplan``,
       in CI), bench ``bist`` (bench check of run 32), and BIST on the final
       netlist (``make own-checks`` of run 32)
   * - R7
     - A chain passing between reg_clk and core_clk misses hold if the two are
       timed as asynchronous in shift.
     - medium
     - In shift and capture both clocks are one tester clock, timed together.
     - the sign-off's slack check in shift and capture at every corner, on the
       routed design (run 32, whole sign-off, 99 of 99 items)
   * - R8
     - The first floorplan could not hold the small macros, PAY6-7 and the
       array in the centre band.
     - high
     - Three-row macro groups at north and south, a centre band for the array.
     - floorplan script, and the region table against the placed density map of
       the first 62% floorplan (run place-40), which was not measured again.
       The 62% layout of run 32 routes with no router violation.
   * - R9
     - A 64-bit inactive-symbol store costs 4,096 flops that no region holds.
     - medium
     - 32-bit slices, eight passes.
     - synthesis area by unit (``make synth``). The block synthesizes
       to 134,936 cells (run 32, whole sign-off).
   * - R10
     - About 620 crossbar nets along the north channel fill 64 to 72% of its
       tracks.
     - medium
     - Long buses may run on Metal5 over the macro rows; Metal5 straps over a
       macro only where its supply pins need them.
     - global route after placement: Metal3 in both channels at 106 to 128%
       at 62% (run place-40). The 62% outline routes from run 24 on, and run 32
       ends detailed routing with no violation and 13,468 tracks of
       global-route overflow (T21, T22).
   * - R11
     - Held by case analysis in every mode, the fall of scan_en to its
       flip-flops is never timed.
     - medium
     - scan_en is a timed input with its 40% budget in shift and capture.
     - the early sign-off in CI, and scan_en's port budget in the sign-off's
       slack check in shift and capture (run 32, whole sign-off)
   * - R12
     - A VSS tap placed one strap pitch east of a VDD tap lands on the VDD
       strap.
     - low
     - Taps taken from the chip's TopMetal2 strap plan, each rail on its own
       strap.
     - grid script and the power sources of the sign-off configuration, and the
       sign-off's grid and drop checks (run 32, whole sign-off)
   * - S1
     - A stuck-at fault on a macro's functional input (PAY3 data bit 17, say)
       is seen neither by the March, which uses the BIST port, nor by scan,
       which ends at the macro.
     - high
     - After the March, BIST writes and reads patterns through the functional
       port, multiplexed ahead of the flops that drive its pins.
     - bench ``bist`` (bench check of run 32), the second bench run
       ``bist_faults`` (coverage and mutant checks of run 32), the BIST unit
       test with a fault on a functional data input (``tests/unit``, outside
       the sign-off), and BIST on the final netlist with stuck data, address
       and mask pins in LOG0, DEG2 and DEG0, each reported at its expected
       address (``make own-checks`` of run 32)
   * - S2
     - A block starting while the host is half-way through writing the next
       parameter set mixes old and new values.
     - high
     - ``COMMIT`` hands over the whole set and arms one block; ``in_ready``
       stays low at a block's start until a set waits.
     - bench ``context`` and ``registers`` (bench check of run 32)
   * - S3
     - A core reset during a table read can corrupt a tuple table while it
       stays marked valid.
     - high
     - A core reset clears ``TABLES_VALID``; the host reloads the tables.
     - bench ``resets`` (bench check of run 32)
   * - S4
     - After a core reset in mid-symbol, the stream stays misaligned and a cut
       block seems to continue into the next.
     - high
     - ``in_first`` and ``out_first``; after a core reset the intake discards
       beats until ``in_first``.
     - bench ``resets`` and ``stream`` (bench check of run 32)
   * - S5
     - BIST started during a block overwrites its memories while the decoder
       goes on and sends wrong data with good status.
     - high
     - The core takes a BIST start only with no block in flight and blocks new
       input in the same cycle; otherwise the start is refused.
     - bench ``registers`` (bench check of run 32), and the second bench run
       ``bist_race`` (coverage and mutant checks of run 32)
   * - S6
     - A synchronized release of tap_trst_n loses the first two TCK edges, so
       TMS = 0,1,1,0,0 after release does not reach Shift-IR.
     - medium
     - The TAP resets straight from tap_trst_n; its recovery check is excepted
       because TMS is high at release.
     - bench ``registers`` (bench check of run 32), the sign-off's exceptions
       check (run 32, whole sign-off), and the TAP unit test (``tests/unit``,
       outside the sign-off)

The changes made after the first layouts (the lower utilization, the
intake's clock between blocks and the wider power straps) were reviewed in the
same way. Its findings are the rows T1 to T8.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - With 26 um straps the worst static drop is still 21 mV at the decode
       load of the clock-tree database, 2.2% at 1.25 times it, because current
       reaches the west edge, 700 um from the nearest feed point, only through
       the Metal1 rails.
     - high
     - Closed. The project's own grid solve, which read 3.3% and 4.7% at 1.25
       times the decode load, is retired, and the drop is judged by the
       sign-off alone. With the 26 um straps in pairs from 28 um inside each
       edge of the core (T14), its drop check reads VDD 0.593% and VSS 0.608%
       at the decode load against 1.6% (run 32, whole sign-off), so no
       horizontal distribution was needed. Run 06 had read 0.72% and 0.90%.
     - the sign-off's drop check (run 32, whole sign-off), at the decode
       workload, which ``make ir-drop`` confirms as the heavier load (82.416 mW
       against 49.835 mW for BIST, ``make own-checks`` of run 32)
   * - T2
     - The starting utilization of 62% is replaced by 58%, leaving 0.03 mm2
       to the 7 mm2 die plan, and nothing checks the die area.
     - medium
     - Superseded by T13: the outline is 62% again. The floorplan check
       fails a die over 7 mm2, and the sign-off's outline goal one over
       6.7 mm2.
     - ``make check-floorplan`` (in CI), and the sign-off's goals check, which
       reads the die at 6,688,220 um2 (run 32, whole sign-off)
   * - T3
     - Clearing ``TABLES_VALID`` during intake drops ``in_ready`` and stalls
       the block in flight, although the interface says it completes.
     - medium
     - ``in_ready`` asks for valid tables only before a new block.
     - handshake bench run ``tables_cleared``, which fails on the earlier RTL
       (coverage and mutant checks of run 32)
   * - T4
     - ``in_ready`` follows the BIST lock and ``TABLES_VALID`` one cycle late,
       so a first beat taken in the cycle BIST is decided, or one or two
       cycles before it, is held in the intake through BIST, and the block's
       ``CYCLES`` then leaves out the wait. A first beat taken in the cycle
       ``TABLES_VALID`` falls, or one or two cycles before it, is held in the
       same way until the bit is set again.
     - low
     - A taken first beat commits its block. The BIST decision counts it as a
       block in flight from the cycle it is taken, so the start is refused and
       the block starts, and the block also starts if ``TABLES_VALID`` has
       been cleared since. The interface states both rules.
     - second bench run ``bist_first_beat``, which fails on the earlier RTL
       (coverage and mutant checks of run 32). The ``TABLES_VALID`` case is
       still covered by no bench run, so its coverage is open.
   * - T5
     - A beat offered right after the beat with ``in_last`` is taken while the
       block decodes.
     - low
     - ``in_ready`` falls in the cycle after the last beat is taken.
     - handshake bench run ``back_to_back``, which fails on the earlier RTL
       (coverage and mutant checks of run 32)
   * - T6
     - The straps sat 13 um west of the feed points, since the grid tool
       places a strap's centre at its offset, and the documented and
       configured feed points were those of the old grid.
     - low
     - Feed points taken from the grid step's report, now that of run 24
       at 62%. The straps centred on the quarter points were later replaced by
       pairs at an even pitch from 28 um inside each edge of the core (T14).
     - grid script, floorplan document, the sign-off's power sources, and its
       grid and drop checks (run 32, whole sign-off)
   * - T7
     - The layout's constraints gave the scan ports 12.6 ns where capture
       allows 11.4 ns.
     - low
     - Superseded by T12. The layout's own constraint set was removed, and
       every repair reads the five modes' constraints that the sign-off reads,
       in which the scan ports take 40% of the tester clock in shift and
       capture.
     - the sign-off's slack check in shift and capture (run 32, whole sign-off)
   * - T8
     - Figures in the documents were those of the 62% floorplan.
     - low
     - Documents corrected. Since the return to 62% (T13) the README gives the
       figures of run 32 and the floorplan document the outline of run 24, and
       the region table is marked as measured on the first 62% floorplan
       (run place-40).
     - README, floorplan document, run records
   * - T9
     - ``COMMIT`` takes any S >= 2, but a row's degree is held in 7 bits, so
       K = 86 with S = 2 (LDPC rows of 130 columns) decodes wrongly with good
       status; K = 84 (127 columns) decodes.
     - medium
     - ``COMMIT`` now also requires K <= 42 S, which bounds an LDPC row at
       3 ceil(K / S) + 1 <= 127 columns; the interface states the rule and
       its reason.
     - second bench run ``host_parameters`` (K = 86, S = 2 refused, no beat
       taken) in the coverage and mutant checks of run 32, and the register
       unit test (K = 85, 86, 127, 631 refused at the bound, 84, 126, 630
       accepted, outside the sign-off). Both fail on the earlier RTL.
   * - T10
     - A core reset clears the register bridge's acknowledge synchronizer at
       any time against reg_clk, so the bridge and the register file can
       sample ``done`` differently: with a 0.4 ns path difference the
       register port hung, and with the opposite difference a CONTROL write
       was acknowledged and lost.
     - medium
     - The core reset no longer reaches the register domain: the
       acknowledge synchronizer takes the register reset only, and the read
       data held for the register side has no reset. The interface rule
       changed with it: a transfer that the core had carried out before the
       reset is acknowledged within three reg_clk cycles of the fall, and one
       it had not is carried out after the reset, once either way.
     - the crossings check (run 32, whole sign-off), bench ``reset_sweep`` in
       core mode at the minimum and at a ten-cycle reset (bench check of
       run 32), and the register unit test's core-reset sweep, outside the
       sign-off. The bench run and the unit test fail on hand-made faulty
       bridges (a write done twice, a late or false acknowledge, a cut transfer
       never repeated).
   * - T11
     - ``request_held`` of the register side gates the core's access with no
       synchronizer, and a register reset clears it, the held address and
       data and the parameters at any time against core_clk: a register
       reset 0.2 ns before the access armed a block with J = 0 and the other
       parameters intact.
     - medium
     - The held address, data and parameter set are registers without
       reset, loaded with the transfer, and the access is no longer gated by
       ``request_held``, so an access cut by a register reset takes effect
       whole or not at all.
     - the crossings check, with the held data listed as qualified by the
       request synchronizer (run 32, whole sign-off), bench ``reset_sweep`` in
       register mode (bench check of run 32), and the register unit test's
       register-reset sweep, outside the sign-off
   * - T12
     - In shift and capture the tester drives core_clk and reg_clk from one
       source, but the reg_clk tree had 0.67 ns of insertion delay against
       1.3 to 2.4 ns for core_clk. The register port's crossing paths then
       needed hold buffers in those modes, and a hold pass that saw only the
       capture constraints put 1,773 of them on paths that func bounds at
       8 ns: setup -5.70 ns in func, mbist and tap (run 07).
     - high
     - The reg_clk root is delayed by a chain of buffers to the mean
       insertion delay of the core_clk registers it exchanges data with, and
       every repair (placement, clock tree, ECO) times all five modes at both
       corners at once, so no hold buffer can break another mode's bound.
     - clock-tree stage report (reg_clk against its partners, hold buffer
       count), and the sign-off's slack check in every mode at every corner
       (run 32, whole sign-off, 99 of 99 items). Run 11 was the first without
       the -5.70 ns of run 07.
   * - T13
     - The outline of 58% (6.97 mm2) misses the specification's outline goal
       of 6.7 mm2; at 62% with the rows of run 07 the N2 row's 575 um of
       passages carry six macros' buses and global routing stops at 237%.
     - high
     - Closed. With the strip fences released (T18) the 62% outline routes with
       no router violation (run 24), and releases 1.0 and 1.1 are built at 62%.
       The die of run 32 is 2,947.52 um x 2,269.10 um, 6,688,220 um2, inside
       the 6.7 mm2 goal (run 32, whole sign-off). The goal is no longer listed
       in ``signoff/pending``. While the strips were fenced, three floorplans
       at 62% overflowed, the best by 49,592 tracks after the clock tree
       (run 10).
     - the sign-off's goals check (run 32, whole sign-off), run 24, and the
       earlier attempts in ``runs/09_outline_62.rst``
   * - T14
     - The westmost VSS strap of the quarter-centred TopMetal1 pattern came
       out as pieces beside the south rows, so the cells in the west margin
       there reached VSS only along Metal1 rails: 2.238% against 1.6% in the
       sign-off's drop check (run 07).
     - medium
     - The strap pairs start 28 um inside each edge of the core at an even
       pitch, so both nets have full-height straps at both ends; the feed
       points take the nearest strap of their net.
     - the sign-off's drop check: VSS 0.66% on run 11, VDD 0.593% and VSS
       0.608% on run 32 (whole sign-off)
   * - T15
     - The reset and scan-enable trees were drawn before global placement,
       from where their loads stood then. Placement moved the loads, and the
       core reset's last leaf net reached 535 fF with a 6 ns slew: recovery
       -2.90 ns into the macros' strips, and scan_en 1.86 ns late in capture
       (run 11).
     - high
     - The trees are drawn again from the legal placement, by halving the
       loads' spread into groups of eight, each buffer at the load nearest
       its group's centre and sized by the group's span.
     - the sign-off's slack and electrical checks (run 32, whole sign-off, 99
       of 99 and 46 of 46 items), and the change's record
       ``runs/11_trees_macro_clocks_routed_eco.rst``
   * - T16
     - Each SRAM asks 0.36 to 0.41 ns of hold at its data, mask and address
       pins at the fast corner, against about 0.15 ns of clock-to-output of
       the strip flops that drive them. With the macro balanced with those
       flops, hold repair put about 2,800 delay cells at the macros' pin
       edges, where global routing was tightest (run 14a).
     - medium
     - The plan's clock latencies change: each macro is clocked by a buffer
       of its own at its clock gate, and the rest of its gated branch
       through a chain of buffers behind the gate, so that the registers
       driving the macro are clocked at least 0.4 ns after it at the fast
       corner. The read path gains the same time. Every register on a
       macro's gated clock, and the gate, stand in the macro's strip.
     - the flow's macro clock report and hold buffer count (1,523 at the clock
       tree on run 32), the sign-off's slack and clocks checks (run 32, whole
       sign-off), and the project's macro clock check (``make own-checks`` of
       run 32)
   * - T17
     - The flow timed wires with via cuts of 2 ohms, where the kit's LEF and
       the sign-off take 20, and before routing by fitted wire values that
       read the routed paths 1.9 ns better than the sign-off. The routed
       ECO then met its own reading and missed the sign-off's by 1.4 ns
       (run 16).
     - high
     - Every stage takes the LEF's cut resistance. Placement and tree repair
       time wires as the extraction rules forecast them at the slow corner's
       capacitance, and the ECO extracts every net exactly at that
       capacitance.
     - the sign-off's slack and electrical checks, first passed on run 23
       (``runs/12_extraction_and_strip_fences.rst``). After the ECO of run 32
       the router reads +0.306 ns of setup and the sign-off +0.344 ns (whole
       sign-off).
   * - T18
     - The capture strips were fenced, and legalization evicted every other
       cell from them, in some cases past the next macro row. Tree leaves,
       last gates and repair buffers of the strip registers then drove
       nets of up to 0.86 pF (run 17).
     - high
     - The strips hold their registers through global placement only. Their
       fences are released before legalization, which then moves each cell
       locally.
     - the sign-off's electrical, slack and clocks checks (run 32, whole
       sign-off). Clock slew, which failed on run 17 at evicted registers,
       passed from run 23 on.
   * - T19
     - The chains that clock each macro's strip registers after the macro
       (T16) also put those registers after the rest of core_clk's
       registers. In capture nearly every register is a port register, and
       the strip registers came up to 0.87 ns after the mean at the slow
       corner, against 0.6 ns (run 23; 0.609 ns on run 25).
     - medium
     - The plan's clock latencies change again: each macro's clock gate
       takes its clock from higher up the tree, by about its chain's delay,
       so that the strip registers return to the mean and the macro stays
       ahead of them. A gate takes the nearest net of that level below the
       fanout limit of 8, or a copy of the repeater of a full net that lies
       more than 250 um nearer (run 28 had loaded one net with 13 pins, and
       run 45 one net with seven gates across the die).
     - the sign-off's clocks and slack checks (runs 26 and 27), and its clocks,
       slack and electrical checks on release 1.1, with port skew in capture
       at 0.375 ns against 0.6 ns and no fanout miss (run 32, whole sign-off)
   * - T20
     - Placement put the port buffers among their logic, up to 880 um from
       the pins, and scan_en had none, since it is held by case analysis in
       the functional mode. Port nets of up to 0.54 pF then lay behind the
       pins, and a timing model, which sees such a net as one lumped load,
       read scan_en's setup 0.38 ns and its hold 0.24 ns away from flat
       timing (run 27).
     - medium
     - Each signal pin but the clocks' gets a buffer beside it after placement,
       so that a pin's net is a few um long and the buffer drives the wire
       inside the block. Input pins then load a driver with at most 0.054 pF
       (run 32, against 0.058 pF on run 28).
     - the hand-off's model comparison, with all 4,242 port slacks within
       100 ps, and the sign-off's slack and electrical checks (runs 28 and 32)
   * - T21
     - Global routing overflowed by 38,537 tracks at a 30% reserve on every
       layer, while detailed routing filled the same gcells to a median of
       70 to 91% of the tracks on Metal3 to Metal5 without a violation: the
       reserve did not describe what detailed routing can use where no pins
       are (run 27).
     - low
     - Placement keeps the 30% reserve, so that it spreads cells where routing
       would be tight. Global routing keeps 30% on Metal2, where the pins are
       reached, and 15% on Metal3 to Metal5. The remaining overflow, in the
       gaps of the north rows and along the south and north channels, is listed
       in ``signoff/pending`` with four attempts. It is not a sign-off item.
     - the routed checks' overflow figure, 13,468 tracks on run 32 (runs 28
       to 32)
   * - T22
     - The request selects in front of each macro's write registers are
       placed near their sources, up to 800 um from the macro's strip, so
       that every list macro draws its own copy of a write bus that the four
       share along the south channel, and the payload macros' selects stand
       behind the north rows. Global routing overflows by 13,468 tracks
       (run 32).
     - low
     - Open as a listed overflow, not as a sign-off item. Holding the selects
       and the BIST port's registers in the strips left 10,911 tracks and
       +0.318 ns of setup (run 34), but the sign-off's clocks check failed on
       the degree macros' gated branches (port skew 1.28 ns), which a weak tree
       repeater had slowed. The flow now strengthens such repeaters, which
       changes nothing on release 1.1's layout. With them the strip-select
       layout still missed one clock pin's slew (203 ps at the typical corner,
       run 41), and the flow has no step that splits that leaf. That miss
       belongs to the strip-select layout, which was not released, and release
       1.1 reads 77 ps (run 32). Moving PAY7 under PAY5 as well left
       10,108 tracks and +0.024 ns of setup (run 35). Neither change was taken,
       and the 13,468 tracks of run 32 stay listed.
     - the routed checks' overflow figure (run 32), and runs 34, 35 and 41
       (``runs/15_strip_selects_and_north_rows.rst``)

The clock-gating plan for idle power (the control, skid, core-register and
BIST gates in the specification's clock gating section) was reviewed before
its RTL was written, by working each gate's registers cycle by cycle through
the RTL of release 1.1. Its findings are the rows G1 to G10. The plan's text
in the specification is the one revised after this review.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The flow's gate step moves only gates named like
       ``u_fec_core.u_*_gate``, so the skid, register and BIST gates would be
       left where placement puts them, with the free trunk running to them in
       idle, and no error.
     - medium
     - The step lists the ten root gates by name and stops when one is
       missing. The specification says that a macro gate stays at its macro.
     - the gate step's log of run 44, which moved all ten gates, and the idle
       power by instance of run 43 (``make power-breakdown``)
   * - G2
     - The control gate must pass the edge after a first beat, so its enable
       must come from the first beat at the pins. An enable from what the
       intake sees, or from the set being taken, loses one or two counts, and
       the existing bench accepts CYCLES within 8 cycles. Clearing the counter
       at a block's end would also leave it unset after scan without a core
       reset.
     - medium
     - ``control_clk_en`` takes the first beat at the pins, and the counter
       is loaded with 1 at the gate's first open edge (``count_start``), so it
       sets itself up at every block.
     - bench ``cycles_exact``, which holds CYCLES exactly (coverage and
       mutant checks of run 44)
   * - G3
     - The result copies in the core registers load at the edge after a block
       ends. An enable that follows ``block_busy``'s new value would leave
       RESULT, DROPPED, RECEIVED and CYCLES at the previous block's values,
       which status polling during the end hides.
     - medium
     - ``regs_clk_en`` is a flop loaded from ``block_busy`` before the edge,
       so it is still open at that edge.
     - bench ``results_quiet``, which reads the results once after a quiet
       wait (coverage and mutant checks of run 44)
   * - G4
     - The plan said every gate takes its enable from a free flop, which is
       not so for the macro gates (group enable OR BIST group select, the
       select now from the BIST gate's flops).
     - low
     - Text corrected. The macro gates are unchanged, and their select flops
       change only while the BIST gate is open.
     - benches ``bist`` and ``registers``, and ``bist_faults``
   * - G5
     - The free list left out ``last_seen``, ``tap_request_seen``, the bridge's
       ``access`` and the core reset synchronizer. Behind the skid gate,
       ``last_seen`` would never clear and no later block would be taken.
     - low
     - The list names them, and none of them is gated.
     - bench ``back_to_back`` and ``bist_first_beat``
   * - G6
     - The intake's 80 pin data and ID registers stay free, although a gate
       opened by a copy of ``in_ready`` would be exact.
     - low
     - Taken. ``u_pin_gate`` is opened by ``pin_open``, a copy of
       ``in_ready`` with the same input, so the port's register drives no
       gate. ``in_ready`` is low throughout the workload's idle window, as no
       set waits there (release 1.1's idle activity), so the 82 pin registers
       stop.
     - bench ``stream`` (bench check of run 44), ``back_to_back`` and
       ``skid_bursts`` (coverage and mutant checks of run 44), and the idle
       power of run 44
   * - G7
     - The ``reg_clk`` and ``tap_tck`` domains stay free with no reason
       given, and after the change they are the largest idle load.
     - low
     - The reason is given in the specification: the register port and the
       TAP must answer at any time. Their share is reported by the idle
       breakdown.
     - the idle power by instance of run 43 (``make power-breakdown``):
       0.57 mW for ``reg_clk`` and 0.30 mW for ``tap_tck``
   * - G8
     - The table-write clock enable keeps TUP0 and TUP1 and their registers
       clocked whenever TABLES_VALID is clear and nothing runs, which a
       table write does not need.
     - low
     - Not changed. The tables are valid in the idle window, so this costs
       nothing there, and the term stays until a reason to change it is
       measured.
     - not applicable
   * - G9
     - The enable flops sit at the leaves and the gates at the root, so an
       enable path has the period less the insertion delay, and
       ``bist_lock`` also drives the intake and the arbitration.
     - low
     - The budget, about 5 ns, is stated in the specification, and the
       sign-off times every gate's enable in every mode.
     - the sign-off's slack check of run 44 (setup +0.347 ns in every mode
       at the slow corner)
   * - G10
     - The plan said gating changes no register at any edge, which the
       counter contradicts, and it gave no target.
     - low
     - Text corrected, and the target (idle under 6% of decode) stated.
     - the power check of run 44 (``make power``): 4.42% of decode
