# Asyut-SYNC

Asyut-SYNC is the hardware SYN cache of a DPU's TCP listener front end. It
takes parsed SYN and ACK descriptors from the parser link, keeps each
half-open connection in one of eight shards chosen by a keyed Toeplitz hash,
answers a SYN with a SYN-ACK record, promotes a matching ACK to the
connection table, and retransmits and expires entries from a timer wheel. It
is built in ASAP7 at 1.0 GHz as a top level and eight identical hardened
shard partitions, each with ten SRAMs.

![Routed top level](doc/images/syncache.png)

The routed top (1,151.8 x 390.2 um) with its eight shards in two rows, the
spine of merge buffers and stations between them, and the 50 x 50 um
keep-out at the southeast corner. The picture is written by the finishing
stage (`flow/picture.tcl`) and copied from run r07.

## Status

**Not signed off.** Both levels are routed without violations and the shard
has its GDS. Each level has a whole sign-off run on record (runs r05 and
r07), and neither gives SIGNOFF PASS. Every miss stands in `signoff/pending` with its figure. The
figures below come from those runs, made at commit 70ac08a.

The RTL is frozen from commit 5c56e9e. From there on, an RTL change needs a
reason from a report, a review finding or a failing test, given in its
commit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1.0 ns | shard +117.8 ps, top +17.5 ps setup at SS | r05, r07 |
| Hold | 0 ps | shard +8.2 ps; top -5.7 ps at FF on 4 endpoints | r05, r07 |
| Throughput | 1,000 descriptors per 1,000 cycles | 1,000 (`FIGURE rx_per_kcycle`) | bench |
| Latency | at most 16 cycles | 14 (`FIGURE latency_cycles`) | bench |
| Shard cells | at most 48,000 | 25,126 placed | r05 |
| Top logic cells | 1.5 x 32,000 in the netlist | 37,381 | r07 |
| IR drop | shard 1%, top 2% | shard 0.34%, top 3.92% | r05, r07 |
| SLVT share | at most 28% | 0% (SLVT barred in the flow) | r04, r05 |
| Shard utilization at placement | 52% within one point | 52.6% | CI |
| Coverage | 90% of lines and branches | top 98.8% and 97.1%, shard 100% | r07, r05 |
| Mutants | 26 of 30, 14 of 20 in control | top 30 and 20, shard 30 and 19 | r07, r05 |

Closed at both levels: bench, coverage, mutants, size, equivalence of the
final netlist, crossings, placement, macros, grid, routing, power, corners,
parasitics, clocks and the constraint checks. The top also passes antenna,
which has nothing to judge in the shard. The shard also passes slack,
electrical, IR drop, DRC and LVS.

Open:

- gatesim at both levels: the testbench judges port activity before the core
  reset has taken effect from random start states.
- Top: static IR drop of 3.92% against 2%; hold at FF of -5.7 ps on four
  parser-link endpoints; 24 slew misses and four ports without a port
  buffer; no GDS, because the merge did not find the shard abstract, so DRC
  and LVS have not run; no `[[allow]]` entries for the reserved bits of the
  link ports.
- Shard: the `[[allow]]` entry for `scan_mode` is not yet judged by a run.
- No run is recorded in `runs/signoff.csv` yet.
- The own checks of `make checks` (scan shift, four-state reset, floorplan,
  threshold mix and keep-out, flat timing) have not run on these databases.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and derived
  sizes.
- `doc/interface.rst`: ports, formats, registers and ordering rules of both
  levels.
- `doc/design_review.rst`: the review findings with their fixes and tests.
- `doc/models.rst`: the protocol models and what they settled.
- `runs/index.rst`: the table of deciding runs and their records.

## Build and test

The project needs the sign-off command `signoff`, the ASAP7 platform of the
flow at `/opt/orfs/flow/platforms/asap7`, and the synthesis, layout,
simulation and equivalence tools listed in `tools/README.rst`, with
Verilator, Python 3 and KLayout. `tools/` holds everything that
names those tools.

The test command, which CI runs through `.ci/run`:

    make -k ci THREADS=4

It runs sign-off's lock, design, bench, coverage and mutant checks at both
levels, the shard's flow through placement, equivalence of that netlist
with the RTL, early sign-off runs of both levels, and the floorplan and
scan check of the placed shard.

Other targets:

    make model                        # protocol models (needs rumur)
    make bench                        # testbench in the four-state simulator
    make finish DESIGN=syncache       # every stage of a level, with its views
    make signoff                      # both levels to GDS, sign-off, own checks
    make checks                       # own checks on the final databases
    make check-cases                  # own checks against broken inputs

`build/` is a work folder. A stage is redone when the content of its inputs
changes, so `make signoff` from a clean checkout rebuilds every result.
