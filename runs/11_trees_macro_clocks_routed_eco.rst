Trees after placement, macro clocks and the routed ECO: runs 12 to 16
====================================================================

These runs take the netlist of run 11 (the frozen RTL with the review T4
fix) at the 58% outline (3,008.96 um x 2,318.24 um) through the changes
that answer the misses of run 11's sign-off subset
(``runs/10_every_mode.rst``). Each change names its cause; the runs are
ordered as made. All timing lines are the flow's own, on placement
estimates up to the clock-tree stage and on the router's extraction after
routing, with every mode as a scene at both corners.

Causes read on run 11
---------------------

The routed database of run 11 was timed again with the sign-off's slow
parasitics (its own ``parasitics/slow_1p08V_125C.spef``) and with the
router's extraction:

- setup to ``pay_wdata[60]``: -3.453 ns on the sign-off's parasitics, -1.579 ns
  on the router's extraction. The same path, the same cells; the nets are
  about 11% heavier at the sign-off's slow corner, and two of them are
  0.68 to 1.0 pF behind a ``buf_2`` and a ``buf_4``, where the slew turns
  that into 2 ns. The ECO of run 11 had repaired on global-route estimates,
  in which these nets were short.
- recovery to ``u_pay4.din_q[29]/RESET_B`` (-2.90 ns): the reset tree was
  drawn before global placement, from where its loads stood then; its last
  leaf net was 535 fF with a 6 ns slew.
- port skew in shift and capture (2.03 ns at ``u_pay3.addr_q[2]``): PAY3's
  memory-enable flop ``men_q`` drives the macro through a gate
  (``men_q & ~scan_en``), so it was not in the strip. It stood at y = 1,554
  um, 450 um south of the strip, and the tree of PAY3's gated clock went
  down to it and back, through nets of 0.23 to 0.35 pF, 2 ns after the mean.

Changes
-------

1. Reset and scan-enable trees are rebuilt after legalization
   (``flow/buffer_tree.tcl``, ``flow/place_repair.tcl``): the loads are
   halved along the longer side of their spread until groups of eight
   remain, each buffer stands at the load nearest its group's centre, and
   buffers grow with the span of their group. Where repair had split the
   net above a tree into several nets of the same signal, the loads are
   shared among them by place. On run 12's placement the recovery path to
   ``u_pay4.din_q[29]`` met by +4.5 ns on placement estimates.
2. Every register on a macro's gated clock, and the clock gate, join the
   macro's strip (``flow/capture_flops.tcl``: 4,109 flops, against 3,773).
3. The ECO repairs on the router's extraction of the routed wires, in
   rounds that route their changes, extract again and are undone if they
   lose (``tools/eco.tcl``), with margins of 0.3 ns (setup) and 0.15 ns
   (hold) for the sign-off's slow and fast wire corners. On run 11's routed
   database it reached -0.453 ns setup, +0.038 ns hold at the fast corner
   and 16 limit misses, against -1.579 ns, -0.053 ns and 114 for the old
   ECO, in 7 minutes instead of 28.
4. Each macro's clock pins get a buffer of their own at its clock gate, and
   the rest of the gated branch a chain of buffers behind the gate, until
   the registers that drive the macro's inputs are clocked at least 0.4 ns
   after it at the fast corner (``flow/macro_clocks.tcl``). The SRAM asks
   0.36 to 0.41 ns of hold at its data, mask and address pins at the fast
   corner (its Liberty), against about 0.15 ns of clock-to-output of the
   strip flops.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - changes
     - after the tree repair, setup slow / hold fast (ns)
     - hold buffers
     - global-route overflow
     - routed, before the ECO (ns)
     - after the ECO, setup slow / hold fast (ns)
   * - 12
     - 1, 2, 3; wires over 500 um buffered in placement and tree repair
     - +0.163 / +0.100
     - 3,755
     - 66,222, stopped
     - not routed
     - not reached
   * - 13
     - 1, 2, 3; macro clock pins on a buffer at the gate, no delay
     - stopped in the tree stage
     -
     -
     -
     -
   * - 14a
     - 1, 2, 3
     - -1.141 / +0.085
     - 3,754
     - 28,667
     - -2.132
     - -2.191 / +0.036
   * - 14
     - 1, 2, 3, 4 with the lead judged at the slow corner
     - +0.149 / +0.038
     - 1,725
     - 42,918
     - -5.477
     - stopped after two rounds at -5.477
   * - 15
     - as 14, and wires over 1,400 um buffered in placement repair
     - +0.354 / +0.027
     - 806
     - 30,893
     - -1.923
     - -0.829 / +0.081
   * - 15a
     - 1, 2, 3, 4 (lead at the fast corner), six threads
     - +0.234 / +0.100
     - 2,377
     - 33,343
     - -2.171
     - -0.522 / +0.061, no slew or load miss
   * - 16
     - as 15a at eight threads
     - +0.234 / +0.100
     - 2,377
     - 33,343
     - -2.171
     - -0.522 (tap) and -0.415 (func) / +0.061

Runs 14a, 15a and 16 share run 13's placement. Run 13 was stopped in the
tree stage: the first form of change 4 moved each macro's clock pins to a
buffer on its gate's output, which made the macros 0.1 to 0.2 ns later, not
earlier, because each macro already sat one or two levels below its gate.
Run 14 judged the lead at the slow corner, where every macro already led
its registers by 0.6 to 0.9 ns, so no branch was delayed; the own buffer
alone halved the hold buffers. In run 15a, judged at the fast corner, each
branch got 3 to 6 delay buffers, and no hold buffer stands at a macro pin
(run 14a: 1,282 at ``A_DIN``, 1,250 at ``A_BM``, 152 at ``A_BIST_ADDR``, 89
at ``A_ADDR``); the hold fixes moved to the strip registers' inputs (1,198
scan-data and 845 data pins). Runs 14a and 15a were made at six threads in
a build folder of their own beside runs 14 and 15; run 16 repeats 15a at the
eight threads that CI uses.

The wire-length limit: 500 um (run 12) added 9,738 buffers in placement and
7,458 after the tree, which setup repair then removed and resized (28,541
cells resized in placement), and global routing overflowed by 66,222
tracks, 47,332 of them already on the placement (channel report); 1,400 um
(run 15) routed 0.4 ns worse after the ECO than no limit (run 15a). The
limit is off.

Runs 15 and 15a both ended their ECO repair with the results above and then
stopped on a counting fault in the ECO script (a count of zero limit misses
made its ``grep -c`` fail), so neither wrote a database; the script now
counts in Tcl.

Remaining paths after the ECO
-----------------------------

Of run 14a's 26 failing endpoints after the ECO, 17 are ``pay_wdata`` bits
and 9 the output ports and their registers. Each ``pay_wdata`` bit feeds one
payload macro's write register, so the register stands at that macro's strip
while its 64-to-1 selection cone starts in the centre band: on
``pay_wdata[239]`` (PAY3) a ``nand4_1`` drove 0.10 pF with a 1.8 ns slew and
a ``nand2b_1`` 0.23 pF, and the last inverter 0.41 pF to the register, 2 mm
away. The routed repair changes few cells a round in the crowded north
channel.
