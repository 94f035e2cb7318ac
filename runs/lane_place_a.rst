Partition placement, revision A
===============================

Runs L1 and L2 took ``lea_lane`` from ORFS synthesis through our floorplan,
scan swap, global placement with stitching and detailed placement with repair
(``make lane-place``, 8 threads).

L1: first synthesis
-------------------

With ``EB_ENTRIES`` at 8 the partition synthesized to 18,151 cells. The only
setup misses at SS were the paths from ``scan_en`` to the scan flops' SE pins
in the functional mode::

    slack levels  start -> end
    -20.0      9  scan_en -> u_err_tag/sequence_number[14]$_SDFFE_PN0P_/SE
    -19.8      9  scan_en -> u_err_tag/run_frame[1]$_DFF_P_/SE

``scan_en`` is constant in each mode, so it is now held by case analysis (0 in
``func``, 1 in ``shift``) in the constraints, while the flow leaves it free so
that the shift paths get hold repair. The cell count set ``EB_ENTRIES``: the
elastic buffer costs about 490 cells an entry, so 16 entries, the top of the
accepted range, come nearest the planned 24,000 cells.

L2: ``EB_ENTRIES`` = 16
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - L1
     - L2
   * - cells from synthesis
     - 18,151
     - 21,618
   * - die (um)
     - 107 x 104.22
     - 107 x 116.91
   * - utilization (scan-inserted cells)
     -
     - 49.87%
   * - setup WNS at SS
     - -20.0 ps
     - +49.6 ps
   * - hold WNS at FF, ideal clocks
     - -11.3 ps
     - -9.0 ps
   * - SLVT share after placement
     -
     - 27.6%

The run met the placement target (WNS of -44 ps or better). Its deepest
listed path is 12 logic levels with +199 ps. Hold is not repaired before the
clock tree. Not met: the SLVT share is over the 25% target, because synthesis
picks those cells and the flow does no threshold-voltage recovery yet. Scan:
16 chains of 363 or 364 flip-flops, all in ``clk_core``, and the scan shift
simulation passes through all of them (``make scan-lane``).

.. image:: lane_place_a.png
