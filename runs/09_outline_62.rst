The 62% outline
===============

The specification's limits hold the die to 6,700,000 um2, the outline that
the starting utilization of 62% gives with the frozen netlist. Runs 02 and 04
had found that outline unroutable with 40 um row gaps. Three floorplans at
62% (die 2,947.52 um x 2,272.88 um, 6.699 mm2) were judged at placement and
global route, each with the layout changes of this closure (every mode as a
scene in the repairs, write and port flops in strips at their pins, the
reg_clk tree balanced to core_clk). Figures marked "channel report" come from
``make congestion`` (a global route of the legal placement, before the clock
tree); the others from the flow's own global route after the tree.

Attempt 1: the floorplan of run 07 at 62%
-----------------------------------------

Netlist of commit e89e189 (RTL with the review T4 fix), flow of commit
383aa98 at 62%. The clock tree and its repair closed every scene (setup at
least +0.031 ns, hold at least +0.023 ns, 1,126 hold buffers), but global
routing stopped::

   Metal2   13375 / Metal3 8294 / Metal4 25048 / Metal5 14482 tracks over
   Total          3851299       2149609           55.82%            13 / 14 / 61199
   [INFO GRT-9011] Tightest area (1080.0, 1828.8) (1108.8, 1857.6) um: 237% of what detailed routing can fill; 9.8% of the die is above 100%.
   [ERROR GRT-0116] Global routing finished with congestion.

The overflow summed over 150 um tiles shows where it lies: the vertical
passages of the N2 row (the gaps between PAY3, PAY4 and PAY5, 265 to 277, and
the two margins), the north channel, and the west half of the south channel.
The centre band was 87.7% full (channel report). The N2 row's passages, 575 um
of free width in all, carry the buses of the six macros around the north
channel, N1 and N2, down to the centre band.

Attempt 2: a channel of its own for each north row
--------------------------------------------------

N2 turned to face south, with 90 um channels below N1 and N2, so that the
passages of N2 carry the buses of N1 alone. Channel report: overflow 55,059
tracks, 8% of the die over, up to 210% at (1,814, 1,786) um, the mouth of
the second channel at the gap between PAY4 and PAY5. The second channel took
the height that the centre band needed (88.3% full), and the two narrow
channels overflowed at their ends. Not pursued.

Attempt 3: PAY7 below the free east slot
----------------------------------------

N2 holds PAY3 and PAY4, N3 holds PAY5 and PAY6, and PAY7 stands below the
east slot that both rows now leave free, facing the centre band. The buses of
the north channel come down through that 784 um slot as well as through the
gaps and margins, and the free slots add placement area beside the north
channel. Channel report: overflow 35,993 tracks, 5.2% of the die over, up to
198% at (1,829, 1,570) um, where the wires from the slot turn round PAY7;
centre band 87.2%, N2 and N3 band 81.3%. For comparison, the 58% floorplan
of run 09 gives 38,927 tracks, 4.8% over and up to 142% in the same report,
and routes. Attempt 3 was taken to the full flow as run 10.

.. list-table::
   :header-rows: 1

   * - floorplan
     - overflow (channel report)
     - die over 100%
     - worst gcell
     - centre band
   * - 58%, run 07 rows (run 09)
     - 38,927
     - 4.8%
     - 142%
     - 81.4%
   * - 62%, run 07 rows (attempt 1)
     - 53,264
     - 8%
     - 200%
     - 87.7%
   * - 62%, a channel per north row (attempt 2)
     - 55,059
     - 8%
     - 210%
     - 88.3%
   * - 62%, PAY7 below the free slot (attempt 3)
     - 35,993
     - 5.2%
     - 198%
     - 87.2%

A bound on the core_clk tree's skew was also tried on attempt 1
(``-max_skew 0.3``). The tree builder reported 984 ps of skew as within the
bound, moved the core_clk latency to 2.32 to 3.31 ns, and left the macros'
clocks up to 0.8 ns after their write flops, so that hold repair wanted 3,948
fixes at the macros' data and mask pins. The bound was dropped.

Run 10: attempt 3 through the clock tree
----------------------------------------

Commit 92b3cd9 (outline rounded down to the grid: 2,947.52 um x 2,269.10 um,
6,688,290 um2, 62.14%; grid with full straps at both edges). The clock tree
and its repair closed every scene (setup at least +0.077 ns, hold at least
+0.035 ns, 1,214 hold buffers; reg_clk delayed by 17 buffers to 2.400 ns
against its partners' 2.351 ns). Global routing stopped again::

   Metal2 6425 / Metal3 11162 / Metal4 15072 / Metal5 16933 tracks over
   Total          3835084       2113568           55.11%            14 / 14 / 49592
   [INFO GRT-9011] Tightest area (1828.8, 1569.6) (1857.6, 1598.4) um: 202% of what detailed routing can fill; 7.7% of the die is above 100%.
   [ERROR GRT-0116] Global routing finished with congestion.

The overflow by 150 um tiles shows the free east slot of N2 and N3 empty of
overflow and the column just west of PAY7 (x 1,800 to 1,950 um) at the
worst: PAY7 stands directly below the slot, so the slot is a dead end for
wires that must reach the centre band, and they squeeze past PAY7's west
edge and through the PAY3 to PAY4 gap as before. The clock and hold buffers
of the tree stage raise the overflow from the channel report's 35,993 to
49,592 tracks.

Outcome
-------

No floorplan at 62% has routed. The outline goal stays open in
``signoff/pending`` with the best figure (attempt 3, 49,592 tracks over the
derated capacity after the clock tree, 202% at the worst gcell), and closure
goes on at 58%, the smallest outline that routed (run 09: 38,525 tracks, no
router violations). A fourth arrangement that keeps a straight passage from
the north channel to the centre band, with PAY7 beside the RIP and TUP column
instead of below the free slot, was not tried.
