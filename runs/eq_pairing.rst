Equivalence of the routed netlist
=================================

The proof compares the routed netlist of run 07 (commit 4453115, written
from the router's database after detailed routing, without the scan
outputs) with a reference written from the frozen RTL. Scan_en is held low
and the three resets for four ticks. Registers are free, so names pair them
only as a guide, and the 23 macros are compared at their pins. The stages
of the synthesis run that made the netlist guide the search. Until this
change the proof ended inconclusive with 514 registers without a partner,
and ``signoff/pending`` listed it as a miss.

Registers without a partner
---------------------------

Of the 514, 506 are register bits of the reference that synthesis removed.
The register record of the synthesis stages lists each of them as removed
and unused, and every other register bit of the reference (30,470) has a
flop of its own name in the netlist, the arrays of generate blocks
(``step_pair[3].value_q``) and the FIFO storage words included. Most of the
506 are bits that nothing reads: 40 of the payload engine's
``word_tag_place``, 32 of the output unit's ``look_column``, the upper bits
of the ``value_q`` stages in the tuple generator's reduction, and 30 of the
column builder's ``block_words`` (the lowest field, which the builder takes
from the log memory instead, and the two top bits of each 16-bit field).
Bit 6 of the payload engine's ``record_column`` is seen only by reads past
the end of the 56-entry ``record`` word.

The other 8 are the lockup latches that scan stitching puts where a chain
passes from one clock tree to another (``scan_lockup_5_0`` to
``scan_lockup_12_0``). Each drives only the scan data pin of the next flop
in its chain, which the low scan_en shuts.

None of these has a counterpart in the other design, so no name map can
pair them. They need none, because a free register that no output can see
drops out of the comparison.

Cause
-----

What held the proof back was the x of the reference, not the missing
partners. The reference names 16 sources of x. The RTL writes no x literal.
They come from reads at a run-time index, and the synthesis front end warns
that 19 of them can pass the end of their vector, among them ``record`` in
the elimination rows, ``storage`` in the payload FIFOs and ``entries`` in
the inactive store. Past the end, simulation gives x and synthesis may
give any value. Synthesis used that freedom, and dropping bit 6 of
``record_column`` is one result. The job, however, asked the netlist to
agree with the reference whatever each x holds. Under that demand the
ladder of synthesis stages, which leads the proof from the reference to the
netlist, ran out of its share undecided, and the search for a relation
between the registers used up its share at 878 s. A listing of the open
goals of the same job found 126,713 of 128,532 step goals proved and the
rest false or undecided. The first false goal fails in a state that the pairing allows
but no run from reset reaches, and the listing gave an x of the reference
as the reason.

Fix
---

The job now lets an x of the reference take any value, as synthesis does,
and the recipe prints the number of x sources (16) on each run. The rest is
as before: the same 102 output bits and 5,362 macro pin bits are compared,
no logic is treated as a black box, and scan_en is the only constant. The
budget goes from 900 s to 600 s, since the proof now takes 33 s at four
threads.

Note that this narrows the claim in one point. Where the RTL reads past the
end of a vector, the netlist may now give any value, and the proof does not
show whether such a read can happen after a reset. The stage hints are
needed as well: without them the same job ended inconclusive.

.. list-table::
   :header-rows: 1

   * - x of the reference
     - stage hints
     - verdict
     - wall time (4 threads)
   * - the netlist must agree with every value (before)
     - yes
     - inconclusive, 514 registers without a partner
     - 879 s
   * - the netlist must agree with every value, budget 3,600 s
     - yes
     - inconclusive, 514 registers without a partner
     - 2,514 s
   * - any value
     - no
     - inconclusive
     - 1,148 s
   * - any value (after)
     - yes
     - equivalent
     - 33 s, 3.4 GB

Each row is one run on the same reference and netlist. The first and last
are ``make THREADS=4 -o build/elmali_fec/route/elmali_fec.def equivalence``,
with the route DEF taken as built because the database was copied from run
07 and the flow was not rerun. The second is the first job with a longer
budget, and the third the last job with the hints left out. So a longer
budget does not make the stricter claim provable here, and whether the
netlist agrees with every value of each x stays undecided.

Faulty netlists
---------------

``make equivalence-selftest`` writes two copies of the routed netlist with
one planted fault each (``scripts/netlist/netlist_variant.py``, commands
``change-cell`` and ``swap-data``) and runs the same job on each. Both
ended not equivalent (exit 1) with a trace from reset, so the self-test
passed:

.. list-table::
   :header-rows: 1

   * - planted fault
     - verdict
     - first difference
     - wall time (4 threads)
   * - AND gate ``u_reg_file._0530_`` before read-data flop 20 made an OR
     - not equivalent
     - ``reg_rdata[20]`` after 12 frames
     - 477 s
   * - data inputs of read-data flops 8 and 9 swapped
     - not equivalent
     - ``reg_rdata[8]`` after 16 frames
     - 538 s
   * - NAND gate ``u_fec_core.u_output_unit._5356_`` before output flop
       ``out_data[18]`` made a NOR
     - inconclusive (exit 2)
     - none in the budget, the planted gate named as the one change that
       mends every difference
     - 587 s

The third fault is not part of the self-test. It did not pass either, but
the checker found no run from reset that shows it within the budget. The
output unit sends data only once a block is decoded, tens of thousands of
ticks after reset. The self-test therefore plants its faults in the register port, where a run of
a few ticks reaches them. Both self-test runs took most of the 600 s
budget. On a slower machine they can reach it and end inconclusive, and
the self-test then fails.

Not checked
-----------

The runs used four threads. CI runs the proof at eight, which was not
measured here. The netlist was the one of run 07's database, not one that
CI's flow wrote afresh, and the sign-off's own equivalence check was not
rerun.
