# Scan shift test

`tests/scan/run.sh --final LEVEL` flushes every scan chain of a level's
handed-off netlist, `build/LEVEL/final.v`, which `make` writes from the
level's final database with every buffer of placement, clock tree, routing,
Vt and ECO stages. It fails when a chain is broken, crosses into another
chain or leaves a flip-flop out. LEVEL is `lea_lane` or `lea_top`, and
`--revision B` takes revision B's final netlists from `build/LEVEL_b/`.
`make signoff` runs it on both levels of both revisions (`make
scan-final-lane`, `scan-final-top`, `scan-final-lane-b`, `scan-final-top-b`).

Without `--final` it flushes the netlists of record that global placement
(`build/lea_lane/results/3_scan.v`) and the top's clock stage
(`build/lea_top/results/5_scan.v`) write, which is what CI's flow reaches
(`make scan-lane`, `scan-top`).

The last line of its output is the verdict, and the exit status is non-zero
on any failure, missing tool or file, or a step over its time limit (600 s,
or `SCAN_STEP_LIMIT`). Output goes to `build/scanshift/STAGE/LEVEL/`, with
the per-chain table in `chains.txt`.

## Checks

| check | what fails it |
|---|---|
| trace | a scan input that does not reach its own `scan_out` through SI and the flop outputs, a net that feeds two scan inputs, a loop, a chain with no flop or with two clock ports |
| coverage | a scan flop on no chain, a register without scan, an SE pin or a partition's `scan_en` not driven from `scan_en` |
| chain report | a chain whose domain, length, first or last flop differs from the chain report of revision A's netlist of record (`build/LEVEL/reports/scan_chains.txt`, and `scan_chains_clock.txt` for the top) |
| flush | a `scan_out` that does not show its own `scan_in` pattern, delayed by the traced length and with the traced inversion |

The trace follows buffers and inverters between a flop and the next scan input
and counts their inversions. Whether a flop's output shows its scan input
straight or inverted is read from the flop's Liberty function, so the
inversion of a chain comes from the netlist and the kit.

The flush drives a pseudo-random sequence into every `scan_in`, a different one
for each chain, with `scan_en` high and one clock on every clock port. It runs
for the longest chain plus a pattern 64 bits longer than that chain, and
compares every `scan_out` bit from the ninth pattern bit on. The first bits are
skipped because a clock gate's latch opens only on the first low phase of the
clock.

## Models

The cell models are written at run time by `yosys read_liberty` from the kit's
TT views. `liberty.py` writes the clock gates from their Liberty statetables,
which `read_liberty` leaves out. The SRAMs use the models in `tb/models`.

## Top level

The top's netlist holds the partitions as black boxes. The partition's
netlist of the same stage (placed or final) is traced
and checked first, and the top then flushes each partition as one shift
register a chain, of the length and inversion that the partition's trace gave.
The top's own chains are flushed through its cells. A partition that fails
fails the top.

## Bad inputs

`run.sh --bad LEVEL` swaps the SI nets of the middle flops of two chains of
equal length, so both keep their length and only the patterns differ.
`run.sh --cut LEVEL` disconnects one SI. Both must end in FAIL. `make
signoff` runs the swap on the final netlists of revision A's partition and
top (`make scan-final-lane-bad`, `scan-final-top-bad`), and CI on the
partition's placed netlist (`make scan-lane-bad`).
