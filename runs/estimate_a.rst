Wire estimate against extracted wires, revision A
=================================================

Placement, the clock tree and every repair before routing see the wires only
through the flow's estimate (``set_estimate_rc`` in each level's settings).
We compared it, net by net, with the extracted wires that sign-off wrote for
the partition of record (run L10) and the top of record (run T15).

``flow/estimate_compare.tcl`` loads a final database at SS, once with the
flow's estimate and once with sign-off's SPEF, and writes for every clock net
and every signal net whose pins span at least 20 um (partition) or 50 um
(top) the stage delay from the driver cell's latest input (a register's
clock pin) to its latest load, the wire delay from the driver's output to
that load, and the clock arrival at the driver. ``flow/estimate_table.py``
joins the two tables by net and gives the medians by class and span, the
median ratio of extracted to estimated stage delay, and the share of nets
within 10%. Nets with a die pin are left out, since ports carry no arrival
property.

Before
------

The partition's estimate (the kit's signal values, clocks on M5) holds up.
The top's (M6 and M7 values for signals, M7 for clocks) does not::

    group             nets  wire_est  wire_ext  stage_est  stage_ext  ratio  within 10%
    L10 clock          808     1.0       1.6       26.4       26.7     1.01     96%
    L10 20-50 um       793     5.2       6.8       60.4       64.5     1.03     79%
    L10 50-100 um      602    16.0      19.2      248.4      247.8     1.02     76%
    L10 100-200 um      22    40.1      48.3       91.5      113.2     1.18     41%
    T15 clock         1665     0.8       1.1       27.6       28.6     1.05     72%
    T15 50-100 um     3083     7.9      21.5      106.5      145.9     1.28     18%
    T15 100-200 um    1251    15.3      42.2      159.6      216.1     1.36     13%
    T15 200-400 um       9    86.6     161.5      195.5      242.8     1.24     11%

    T15 clock driver arrival, extracted less estimated: median 164.4 ps, max 211.0 ps

The top's long nets are routed 1.3 to 1.9 times their pin span, partly on M4
and M5 (``clk_trunk_net``: 227 um of span, 346 um of wire, 52 um of it on M4
and 53 um on M5), and the extraction rules give about twice the M6 and M7
resistance that the estimate used. Per micron of pin span, T15's extracted
two-pin nets have a median of 0.25 fF and 21 to 24 ohm (signal, 50 to 200
um), against the estimate's 0.16 fF and 12 ohm. Every repair and the clock
balance of the top were therefore made on stages about a third too short,
and on a clock about 160 ps too early.

Fix
---

The top's estimate is set from those medians: 22 ohm and 0.25 fF per micron
for signal wires, 25 ohm and 0.25 fF per micron for clock wires. The same
comparison on T15 then gives::

    group             nets  wire_est  wire_ext  stage_est  stage_ext  ratio  within 10%
    T15 clock         1665     0.5       1.1       28.3       28.6     1.00     94%
    T15 50-100 um     3083    17.4      21.5      145.3      145.9     1.00     76%
    T15 100-200 um    1251    35.5      42.2      226.5      216.1     1.01     70%
    T15 200-400 um       9   202.3     161.5      338.7      242.8     0.80     44%

    T15 clock driver arrival, extracted less estimated: median 18.4 ps, max 84.3 ps, min -63.4 ps

The median stage delay of every group but the nine longest nets is within 1%
of the extracted one. Single nets still scatter with their detours, so a
quarter of the long nets stay outside 10%. The partition's estimate stays as
it was.

After: runs placed and routed with the estimate
------------------------------------------------

The same comparison on the top of run T17, placed, clocked, repaired and
routed with the new estimate, and on the partition of run L12::

    group             nets  wire_est  wire_ext  stage_est  stage_ext  ratio  within 10%
    T17 clock         2062     0.4       0.8       27.7       27.6     1.00     96%
    T17 50-100 um     2479    16.0      20.2       81.2       88.9     1.03     62%
    T17 100-200 um     299    36.6      40.8      188.8      154.0     0.98     73%
    T17 200-400 um       2   184.1     210.9      229.1      242.4     1.06    100%
    L12 clock          809     1.0       1.6       26.5       27.0     1.01     97%
    L12 20-50 um       813     5.2       6.6       64.0       67.2     1.04     83%
    L12 50-100 um      608    15.7      18.7      248.4      248.2     1.02     76%
    L12 100-200 um      23    35.9      42.4       87.2       93.7     1.09     48%

    T17 clock driver arrival, extracted less estimated: median 49.9 ps, max 101.0 ps, min -11.2 ps
    L12 clock driver arrival, extracted less estimated: median -16.6 ps, max 10.0 ps, min -24.8 ps

Every group's median stage delay is within 10% of the extracted one at both
levels, and the top's repair now splits its long nets (2,780 nets over 50 um
against 4,343 in T15). The clock at the top's clock drivers still comes 50 ps
later extracted than estimated in the median (164 ps in T15), because some
clock branches are routed with detours (``runs/top_clock_a.rst``); the route
stage balances the groups again on the global routes for that reason. A third
of the top's 50 to 100 um nets stay outside 10% one by one.
