Top clock distribution, revision A
==================================

Run T16 tried the top's new clock distribution (specification, Top clock
distribution) on T15's synthesized netlist, with the wire estimate set from
T15's extracted nets (``runs/estimate_a.rst``) and the partition of record
L10's views. Global and detailed placement ran once; the clock stage ran six
times on the same placement, each time with one fix, and the route stage
once as far as the balance on the global routes. Every run used 6 threads.

Placement
---------

With the new estimate, detailed placement reads -300.7 ps (T15: -81.0 ps on
the old estimate). Every path under 0 ps ends at a scan output or starts at a
scan input, which the flow times in ``func`` because it leaves ``scan_en``
free; sign-off holds ``scan_en`` at 0 there. The cross-trigger reset paths
that failed T15's sign-off by 147.9 ps read +0.7 to +12.5 ps.

Clock stage
-----------

The trunk has 25 buffers. 1,181 free registers and 112 clock gates fall into
the eight regions. Before balancing, the 128 groups (8 partitions, 8 free
trees, 112 gates) spread from 447 to 604 ps at SS on the placement estimate.

.. list-table::
   :header-rows: 1
   :widths: 8 40 14 14 12 12

   * - try
     - change
     - delay buffers
     - groups at SS (ps)
     - setup (ps)
     - hold FF (ps)
   * - v1
     - first version: target the latest group, measured before legalization
     - 630
     - 647.6 to 688.1
     - -87.8
     - +9.9
   * - v2
     - delay buffers measured on legal sites
     - 594
     - 644.4 to 663.7
     - -100.0
     - +9.7
   * - v3
     - target the latest group without delay buffers, late groups lose buffers
     - 341
     - 577.6 to 616.2
     - -91.3
     - +9.9
   * - v4, v5
     - step from the median of groups with two or more buffers, four passes,
       clock network held while delay buffers are legalized
     - 333 to 347
     - 579 to 625, oscillating
     - not run
     - not run
   * - v6
     - target fixed at the start of each balance
     - 561
     - 615.1 to 633.0
     - -88.0
     - +9.9

In v1 every pass raised all groups to the latest one, and a group that came
out late lifted the rest in the next pass, so the partitions' clock pins were
40 ps later than they needed to be. In v3 to v5 the target moved between
passes as groups gained and lost their last buffer, and the groups toggled by
one buffer. v6 fixes the target at the start of each balance and converges in
three passes::

    Clock: pass 1, target 603.9 ps, 316 delay buffers in all, groups from 570.4 to 629.1 ps, 17.1 ps a buffer
    Clock: pass 2, target 603.9 ps, 440 delay buffers in all, groups from 593.3 to 616.9 ps, 18.4 ps a buffer
    Clock: pass 3, target 603.9 ps, 430 delay buffers in all, groups from 594.8 to 613.1 ps, 18.4 ps a buffer
    Clock: pass 1, target 624.0 ps, 117 delay buffers in all, groups from 612.5 to 632.0 ps, 18.4 ps a buffer
    Clock: slow, top registers +17.7 ps from the partitions' registers
    Clock: fast, top registers +3.8 ps from the partitions' registers

The second balance is the one of design review DR17: it puts the top 12.9 ps
later than the partitions at SS, so that it is not early at FF. After the
stage the groups read 605.2 to 640.9 ps, because the last legalization moved
clock cells; the stage now holds the clock network in that legalization too.

After v6's timing repair the only functional paths under 0 ps at SS are 40
paths from ``cap_tready`` into the readout buffer's head, -88.0 ps::

    400.0 1073.5 ^ input external delay      (from the mean arrival, late derate)
     26.8 1101.8 ^ hold20688/Y (BUFx2_ASAP7_75t_R)
     34.5 1159.1 ^ u_cap_read/hold20689/Y (BUFx2_ASAP7_75t_R)
     39.8 1223.3 ^ u_cap_read/u_out_queue/hold20690/Y (BUFx2_ASAP7_75t_R)
     ...
    577.8 1466.6   clock network delay (propagated), capture

The input budget counts from the mean clock arrival, which takes the late
derate, and the capturing register the early one, so with about 640 ps of
insertion the derates take about 64 ps from both the setup and the hold side
of every top input. Hold then puts three buffers (101 ps) on the shared part
of this 13-level path with a 292-register fanout.

Route stage, balance on the global routes
-----------------------------------------

On the global routes the groups spread from 582.6 to 692.9 ps at SS, against
605 to 641 ps on the placement estimate: some branches were routed with
detours that the estimate does not see. The balance then raised every group to
the latest, with 218 more delay buffers, to 680.1 to 702.2 ps at SS and 421.6
to 456.9 ps at FF. The route stage now takes the latest group without delay
buffers of its own as the target, so that a late branch loses buffers instead.
The run was stopped in detailed routing to free its threads for run T17.

Not done here: detailed routing and sign-off of the new distribution, which
run T17 makes from the committed scripts.
