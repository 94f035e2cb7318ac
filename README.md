# Merzig-LEA

Merzig-LEA is the SAS/SATA link error analyzer of a protocol-analyzer ASIC. It
traces both directions of one x4 wide port as eight lane-direction partitions
(`lea_lane`, hardened once and placed eight times) under a top level
(`lea_top`), on ASAP7 at 1.125 GHz. Each partition aligns and decodes one lane
(8b/10b or 128b/150b with RS(30,26)), strips primitives, captures the surviving
dwords in SRAM and tags every code, disparity and FEC error. The top holds the
timestamp, the cross-triggers, a time-ordered merge of error records and the
capture upload.

This is revision A in progress: nothing is signed off yet.

## Targets

| target | specification | measured | run, commit |
|---|---|---|---|
| clock period | 888.8 ps at SS | not measured yet | |
| cross-trigger latency | at most 8 cycles | not measured yet | |
| line rate, sustained workload | 100% | not measured yet | |
| partition utilization | 50% (A), 55% (B) | not measured yet | |
| SLVT share | at most 25% of cells | not measured yet | |
| static IR drop | 3% per rail | not measured yet | |

## Status

Closed:
- specification, interface and design review table (`doc/`)

Open:
- everything else; see `signoff/pending` and `tb/pending`

## Tools

The project needs the `signoff` command installed on this machine, which is
the project's sign-off. Only its SIGNOFF PASS is signed off. It also needs
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys, Verilator,
Icarus Verilog and Python 3.

## Test command

    make ci

`.ci/run` calls it on a clean checkout.
