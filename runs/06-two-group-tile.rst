The two-group tile
==================

Run 11 takes the tile with the two-group tagging rule (commit 97870c2) from its
first synthesis to the final database, and through the layout and timing checks
of sign-off. The rule adds a second seed search, a second pass of every
arithmetic unit in the idle half of its cycle pair, registers that carry each
group's operands, and three guard entries.

Window depth
------------

The first synthesis was run at five depths. Depth 39 lies nearest the estimate
of 25,000 cells, but its tile at 58% utilization needs 121.770 x 62.100 um
(7,562 um2), over the outline of the RTL freeze (7,489 um2). Depth 38 fits with
120.204 x 61.560 um (7,400 um2).

.. list-table::
   :header-rows: 1

   * - depth
     - cells
     - cell area (um2)
     - placed setup / hold
   * - 48
     - 28,873
     - 4,330.6
     -
   * - 42
     - 26,227
     - 3,930.3
     -
   * - 40
     - 25,599
     - 3,818.5
     -
   * - 39
     - 25,356
     - 3,762.2
     - +33.6 / +18.3 ps, die over the outline
   * - 38
     - 24,630
     - 3,677.2
     - +33.7 / +17.9 ps

The worst placed endpoints are the first division step (``u_divide.u_stage_8``)
and the sums (``u_merge.u_sums``), as with one group. The selects in front of
the shared units did not reach the critical paths.

Clock slew
----------

The first pass through the final stage stopped at clock slew: 64.3 ps at the
input of a leaf buffer, against the 60 ps that the finish stage holds at the
worst corner. The net is the output of the clock gate of the register that keeps
every entry's marks and differences for group B's search (``u_seed.u_keep``).
Its 411 registers sit beside their entries across the whole tile, and the
builder hung 22 leaf buffers over 214 um of wire straight on the gate. A larger
gate (ICGx4) left 63.1 ps, so the wire, not the driver, set the slew. Letting
the builder copy clock gates (332 copies) moved the miss to a copy's input
(64.1 ps). With at most 20 um between cells of the tree the worst clock input
is 50.2 ps. The tree is deeper for it: the registers sit 216 to 245 ps after the
clock pin at SS (168 to 181 ps before), which the top's tree now reads from the
tile's clock report.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
     - note
   * - final, flow
     - +33.7 ps
     - +6.0 ps
     - clock slew 50.2 ps; router markers 0; 2,064 hold buffers at the tree
       stage, 336 at routing
   * - sign-off, layout and timing checks
     - +39.0 ps
     - +6.1 ps
     - the 18 layout, timing and deck checks pass;
       24,620 synthesized cells, die 7,399.8 um2

Hold at the tile's boundary is 6.1 ps in sign-off, against 10.1 ps for the
one-group tile, so the flat check at the top has less room inside the tiles.
