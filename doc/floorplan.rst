Floorplan
=========

The block is a rectangle of 1.3:1, wide along the west-to-east data flow.
Symbols enter on the west side, source symbols leave on the east side, the
register port is on the north side and the TAP and scan ports are on the
south side. The outline follows from the synthesized cell area: the core is
the macro area plus the cell area over 62% of the area beside the macros,
both sides rounded down to the site and row grid. This is the specification's
starting utilization, and the die of 6.685 mm2 lies inside its outline of
6.7 mm2. Three floorplans at 62% had overflowed in global routing while the
capture strips were fenced (``runs/09_outline_62.rst``), and the block was
built at 58% (6.98 mm2) until the fences were released; at 62% it then
routed without a violation (run 24, ``runs/12_extraction_and_strip_fences.rst``).

Outline
-------

The figures below come from the floorplan stage of run 47, release 1.3
(``make floorplan``, report ``floorplan_outline.txt``).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cell area
     - 2.505 mm2
   * - macro area
     - 2.547 mm2
   * - core
     - 2,926.08 um x 2,249.10 um, 6.581 mm2
   * - die
     - 2,946.08 um x 2,269.10 um, 6.685 mm2, within the 6.7 mm2 outline
   * - aspect ratio
     - 1.30
   * - utilization beside the macros
     - 62.10%

Regions
-------

The fourteen large macros stand in two groups of three rows at the north and
south edges, so every pin edge faces a channel or the centre band, and no pin
edge faces the back of another macro. The centre band holds the elimination
array, the intake and register file at the west end with the tuple tables and
the ripple memory, and the output unit at the east end. Densities are the
placed cell area over the free area of each region, read from the placed
design (``make congestion``). The heights and densities in the table were
measured on the first floorplan at 62% (run place-40). The released
floorplan (run 32) keeps the same rows and orientations at 62%, and its
densities were not measured again.

.. list-table::
   :header-rows: 1

   * - region
     - macros and orientation
     - y (um)
     - placed density
   * - N1, north edge
     - PAY0 PAY1 PAY2, R0, pins south
     - 2,063.9 to 2,256.7
     - 71.0%
   * - CN, north channel
     - none: crossbar, xor lanes, capture flops and collars of PAY0-5
     - 1,941.5 to 2,063.9
     - 64.0%
   * - N2 and N3, back to back
     - PAY3 PAY4 PAY5, MX, pins north; PAY6 PAY7, R0, pins south
     - 1,558.8 to 1,941.5
     - 79.2%
   * - centre band
     - RIP (MX) and TUP0 (R0) back to back, TUP1 (MX), at the west end
     - 707.8 to 1,558.8
     - 83.2%
   * - S2 and S3, back to back
     - LST2 LST3 DEG2 DEG3, R0, pins south; LOG0 LOG1 COL0 COL1, MX, pins
       north
     - 325.1 to 707.8
     - 72.3%
   * - CS, south channel
     - none: peeling engine, list engines, capture flops and collars
     - 202.7 to 325.1
     - 66.1%
   * - S1, south edge
     - LST0 LST1 DEG0 DEG1, MX, pins north
     - 11.3 to 202.7
     - 66.6%

The plan expected about 70% in the centre band and about 50% in the
channels. The centre band is at 83% and the north and south channels at 64
and 66%, because scan flops, buffers and timing repair add about a quarter
to the synthesized cell area. The channels are 122 um high. Macros keep a
halo of 4 um, and the gaps between macros in a row are kept free of cells
for the buses that cross the rows.

Each macro's write, address, mask and read registers, the registers on its
gated clock and its clock gate stand in a strip ten rows deep in front of its
pins, and the symbol port registers in 40 um strips at the west and east
edges. The strips are fenced during global placement only. Their fences are
released before legalization, since a fenced strip evicted every other cell,
in some cases past the next macro row (runs 17 and 20,
``runs/12_extraction_and_strip_fences.rst``).

The gaps are 120 um wide. With 40 um gaps the wires between the channels and
the centre band found too few vertical tracks near the middle of the rows,
since Metal2 and Metal4 cross a row only beside its macros: they ran round
the whole macro group, up to 8 mm for a 0.5 mm connection, and the routed
design had 1,524 slew and load misses and a setup slack of -7.5 ns at the
slow corner before the ECO stage. With 120 um gaps the passages move from
the core's edges to the middle of the rows, and a trial route of the same
netlist had 67 misses and -0.77 ns before the ECO stage, timed with the
functional constraints on extracted wires (run 07).

Channel tracks
--------------

A global route of the placed design gives the wires crossing each channel
against its tracks:

.. list-table::
   :header-rows: 1

   * - channel
     - Metal3 use
     - Metal5 use
   * - north, at 25%, 50%, 75% of the width
     - 128%, 119%, 121%
     - 91%, 73%, 88%
   * - south, at 25%, 50%, 75% of the width
     - 128%, 119%, 106%
     - 87%, 64%, 66%

These figures are from the first floorplan at 62%. Metal3 in both channels
was over its capacity, as the review of the plan feared. Taller channels did
not help, because the wires between a channel and the centre band must also
cross a macro row, which leaves 572 um of the core width on Metal2 and Metal4.
Wider gaps between the macros and the reserve that placement keeps widen
these passages and spread the cells, and the 62% outline of run 32 ends
detailed routing with no violation.

Power grid
----------

The grid has Metal1 rails under the cell rows and TopMetal1 straps across
the core, in pairs at an even pitch of 82.6 um that start 28 um inside each
edge of the core, so that both nets have a full-height strap beside the macro
rows at each end. A pattern centred on the quarter points left the westmost
VSS strap as pieces beside the south rows, and the drop there was 2.2% on VSS
(run 07); with the new pattern it is 0.66% (run 11). The straps are 26 um
wide, because the block is fed at only
five points a rail and the current must spread from them through TopMetal1.
This brings TopMetal1 to 60% of the die, inside the kit's density window of
25% to 70%. The rail vias under a strap are two cuts wide, so that Metal2 and
Metal4 stay open to signals across the rails. Where a strap crosses a macro's
edge, a rail's TopVia1 would land beside the macro strap's array, so that rail
is joined to the macro strap on Metal5 instead.
Over each macro, Metal5 strap pairs cross its VDD! band (the lowest 38.8 um)
and its VDDARRAY! band and reach its Metal4 supply pins; elsewhere Metal5 is
left to signals. The chip's TopMetal2 straps run west to east in VDD and VSS
pairs at a quarter, half and three quarters of the core height, VSS 20 um
north of VDD. Each rail is fed at five points on the nearest TopMetal1 strap of its net (grid step's report of run 24):

.. list-table::
   :header-rows: 1

   * - rail
     - feed points (x, y in um)
   * - VDD
     - (765.9, 572.7), (2,221.6, 572.7), (1,493.7, 1,134.0), (765.9, 1,695.3),
       (2,221.6, 1,695.3)
   * - VSS
     - (725.5, 592.7), (2,181.1, 592.7), (1,453.3, 1,154.0), (725.5, 1,715.3),
       (2,181.1, 1,715.3)

These ten points are the power sources of the sign-off configuration. On the
narrower die of release 1.3 (run 47) the straps lie 0.36 to 1.08 um west of
them, inside each 26 um strap.

Pins
----

Pins are placed by interface: ``core_clk``, ``core_rst_n`` and ``in_*`` on
the west side, ``out_*`` on the east side, ``reg_*`` with ``reg_clk`` and
``reg_rst_n`` on the north side, ``tap_*`` and ``scan_*`` on the south
side. Signals use Metal1 to Metal5 only.

Each signal pin but the clocks' has a buffer beside it, inside the core edge,
placed after global placement and legalized with the rest
(``flow/port_buffers.tcl``): the pin's net is a few um long, and the buffer
drives the wire to the logic (review T20).

Routing capacity
----------------

Placement reads a 30% reserve on Metal2 to Metal5 (``flow/fastroute.tcl``),
so that routability-driven placement spreads cells wherever routing would be
tight. Global routing reads the capacity that detailed routing was seen to
fill on run 27: 70% of the tracks on Metal2, where the cell pins are reached,
and 85% on Metal3 to Metal5 (``flow/global_route.tcl``, review T21). Against
that capacity the global route still overflows in the gaps of the north rows,
where the north channel's wires cross N2 and N3 to the centre band, and along
the south channel in front of LST0 and LST1; every gcell edge there keeps free
tracks, and detailed routing ends with no violation. The figure and the
attempts at it stand in ``signoff/pending``
(``runs/14_pin_buffers_and_route_capacity.rst`` and
``runs/15_strip_selects_and_north_rows.rst``). Holding each macro's request
selects in its strip cut the overflow by about a fifth, but that layout
missed the sign-off's clocks check, so the strips hold only the port
registers.
