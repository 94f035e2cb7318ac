Top clock tree and routing, revision A
======================================

Runs T8 to T10 took ``lea_top`` from its placement through the clock tree to
global routing, with the partition views of run L8 (``lea_lane.lef`` and one
Liberty view a corner), 6 threads.

Scan order along the tree (T8)
------------------------------

T7 had put 14,754 hold buffers into the strip, most of them on scan inputs.
The chains were stitched by location after global placement, so nearly every
link ran from one clock branch to another, and the branches' arrivals spread
over 128 ps. The clock stage now keeps each chain's flops and ports and
re-stitches them in the order of their leaf nets, west to east, once the tree
is built (``flow/scan_restitch.tcl``). A synchronizer's stages stay together
and never end a chain. The restitched netlist is written as ``5_scan.v``, the
top's scan-inserted netlist of record, with its chain list, and the scan shift
simulation reads those::

  Scan restitch: 10043 flops in 16 chains, links across leaf nets 8757 before and 1170 after, 67 scan buffers removed
  [INFO RSZ-0046] Found 2029 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 3255 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure, after the clock stage
     - T7
     - T8
   * - hold buffers
     - 14,754
     - 3,255
   * - setup WNS at SS
     - -274.9 ps
     - -77.6 ps
   * - hold WNS at FF
     - -48.1 ps
     - -5.9 ps

The worst setup paths of T8 were the merge root's order register (16 levels,
-77.6 ps), ``err_tready`` and ``cap_tready`` to the enables of the clock gates
that they feed (-76.4 and -37.8 ps), lane 1's error record into the first
merge leaf (19 levels, -47.0 ps) and lane 3's read data into the register
chain (-37.3 ps).

Global routing of T8 did not converge. A run cut to two extra iterations gave
the congestion that the full run was working through::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              360059        289222           80.33%            36 /  3 / 124003
  M4              481446        412310           85.64%            39 /  1 / 160565
  M6              855040        833275           97.45%            64 /  2 / 528778
  Total          4681907       2595263           55.43%            145 / 75 / 1067130

Over the partitions M6 is the only horizontal layer. The grid's M6 straps and
the 0.3 routing reserve took 45% of it (21% with the straps alone), and the overflow
lay in the band between 91 and 117 um, over the partitions' north part, where
the strip's horizontal wiring spills down. With a reserve of 0.05 on M6 and M7
the overflow was still 923,029 (M6 549,280). The strip itself held 7,431 um2
of cells on 11,064 um2, over 90% in its densest 46 um, because the top is 2.5
times its planned size. The full run was stopped at its 17th extra iteration.

Clock cells kept from repair (T9)
---------------------------------

After T8's clock stage the top's registers stood 41.7 ps ahead of the
partitions' registers at SS, although the balance had left them 16.6 ps
ahead. A copy of the stage that measured the offset after each step found the
change in setup repair, which resizes cells of the balanced clock network::

  Probe after_design: offset -16.6 slow -3.2 fast
  Probe after_setup: offset -44.2 slow -11.3 fast

The clock buffers and gates are now kept from repair (``setDoNotTouch``) and
held in place (``FIRM``) while the repair buffers are legalized. With the
cells held in place only, hold after the stage went from -5.9 to +7.7 ps.

Taller strip (T10)
------------------

The strip is now 24 um tall (design review DR15), so the die is 922 x 142.83
um. East and west pins keep their window from the south edge, and the bump
feed points of ``signoff/lea_top.toml`` came out unchanged.
