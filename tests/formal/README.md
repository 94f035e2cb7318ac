# Elastic buffer occupancy proof

`tests/formal/run.sh` proves with SymbiYosys that the elastic buffer in front
of capture never holds more than its entries and never loses a dword, at
`EB_ENTRIES` 4 and 16. It covers DR2 of the design review. The last line of
its output is the verdict, and the exit status is non-zero unless every run
ends in PASS. A run that is undecided, stops at its 900 s limit, finds a tool
or file missing or ends in an error fails the check. Output goes to
`build/formal/`, one folder and one log per run.

## Harness

`eb_occupancy.sv` connects `elastic_buf` and `capture` as `lea_lane` does,
with `scan_en` low. The stripper's output, `ts_low`, the capture enable,
`CAP_CFG`, the trigger, the grants and the credits are free inputs, so readout
may stall in any pattern that `cap_tready` can cause. The reset is assumed on
the first clock edge and is free afterwards. The stripper's output is limited
to 8 dwords in any 15 consecutive cycles, which is the 128b/150b payload at
full duty, with bursts of any shape inside the window. The package takes the
depth from `LEA_EB_ENTRIES`, which each `.sby` file defines.

The harness counts the dwords offered to the buffer, less four for every entry
that capture takes, and compares the count with the buffer's own state.

| property | holds when |
|---|---|
| `p_occupancy` | full entries plus the one being filled are at most `EB_ENTRIES` |
| `p_threshold` | full entries plus the one being filled are at most `EB_ENTRIES/2` |
| `p_no_overflow` | `inc_eb_overflow` stays low |
| `p_account` | the harness count equals four per full entry plus the dwords of the one being filled |
| `p_offer` | `eb_valid` is high exactly when the count holds a whole entry |
| `p_pop` | capture pops only a full entry |

Two covers guard against assumptions that leave the arbitration nothing to
do. `c_half` reaches `EB_ENTRIES/2` full entries, and `c_readout_holds` has
readout holding the port while an entry waits with capture on.

## Runs

| job | task | engine | must end in |
|---|---|---|---|
| `eb4_proof`, `eb16_proof` | `proof` | `abc pdr`, unbounded | PASS |
| `eb4_reach`, `eb16_reach` | `reach` | `smtbmc yices`, 60 and 100 cycles | PASS, both covers reached |
| `eb4_bad` | `bad` | `abc bmc3`, 80 cycles | FAIL on `p_no_overflow` |
| `bad_cone/run` | `proof` | cone check | ERROR from the cone check |

The half-full cover is reached at cycle 24 at depth 4 and at cycle 80 at
depth 16, so the cover depths leave a margin over those traces.

## Models

The SRAM macros and the clock gate cell are read from `tb/models/` with
`read_verilog -lib`, which keeps their ports only, so they are black boxes with
free outputs. Before the model is built, a `select -assert-none` in each
`.sby` script fails the run if any black box lies in the input cone of a
property, cover or assumption. A register clocked through a gate would bring
its gate into that cone through the clock pin. Every register in the cone is
therefore clocked straight by `clk_core`, and the single-clock model of
SymbiYosys is exact for the properties. The gated registers hold only entry
data, times, flags and read data, which no property reads. A `multiclock on`
model with the gate's latch gives the same proofs, but its bounded runs are
too slow for the bad input.

## Bad inputs

`run.sh --bad` runs two inputs that must be refused, and its exit status is
non-zero if either passes.

- The `bad` task sets the harness parameter `HALF_ENTRIES` to 4 at depth 4,
  so capture takes the port from readout only when every entry is full. A
  dword that arrives then is lost, and the run must end in FAIL naming
  `p_no_overflow`. The RTL is not changed. At depth 16 the shortest such
  trace is longer than 160 cycles, beyond a bounded run within the time
  limit, so this input runs at depth 4 only.
- A copy of the harness with one property on `eb_time`, which comes from the
  gated entry registers, must stop at the cone check with "selection is not
  empty".
