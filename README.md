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
stage (`flow/picture.tcl`) and copied from the layout of run r10.

## Status

**Signed off.** Both levels give **SIGNOFF PASS** on whole recorded runs,
in both modes at both corners, at commit 8221db2 (run r10): the shard with
28 checks passed, the top with 29. `signoff/pending` is empty. The own
checks of `make checks` pass on the same databases, flat timing of the top
with its eight shards included. The shard holds 300 spare cells for the
late change.

The RTL is frozen from commit 5c56e9e. From there on, an RTL change needs a
reason from a report, a review finding or a failing test, given in its
commit; the egress output buffer changed once since, for the top's
`synack_ready` budget (run r09).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1.0 ns | shard +65.7 ps, top +30.0 ps setup at SS | r10 |
| Hold | 0 ps | shard +7.1 ps, top +13.7 ps at FF | r10 |
| Flat timing, top with eight shards | met | setup +26.3 ps at SS, hold +2.6 ps at FF | r10 |
| Throughput | 1,000 descriptors per 1,000 cycles | 1,000 (`FIGURE rx_per_kcycle`) | r10 |
| Latency | at most 16 cycles | 14 (`FIGURE latency_cycles`) | r10 |
| Shard cells | at most 48,000 | 17,735 logic, 25,295 placed | r10 |
| Shard outline | at most 35,000 um2 | 34,956 um2 | r10 |
| Top logic cells | 1.5 x 32,000 in the netlist | 34,845 | r10 |
| Planned size | 228,000 cells | 175,741 logic cells, 336,749 placed (below) | r10 |
| IR drop | shard 1%, top 2% | shard 0.47%, top 1.28% on the bump model | r10 |
| Power | no target | 592.4 mW, shards included (TT, workload) | r10 |
| SLVT share | at most 28% | 0% (SLVT barred in the flow) | r10 |
| Port skew | at most 50 ps | shard 13.3 ps, top 34.5 ps | r10 |
| Coverage | 90% of lines and branches | top 98.8% and 97.1%, shard 100% | r10 |
| Mutants | 26 of 30, 14 of 20 in control | top 30 and 20, shard 30 and 19 | r10 |
| DRC | no marker | none on three draws of each level | r10 |

The placed cells by kind, from `make cells` on the run r10 databases. The
design column is the top plus eight shards; the plan's 228,000 cells are
logic cells (24,000 a shard and 36,000 at the top).

| Kind | Shard, each | Top alone | Design |
|---|---|---|---|
| Logic cells of the netlist | 17,570 | 35,181 | 175,741 |
| Clock tree buffers | 612 | 955 | 5,851 |
| Hold buffers | 4,245 | 9,429 | 43,389 |
| Slew and timing repair buffers | 1,772 | 28,564 | 42,740 |
| Port buffers | 701 | 393 | 6,001 |
| Spare cells and their ties | 375 | 0 | 3,000 |
| Tie cells | 20 | 60 | 220 |
| Tap cells | 5,038 | 19,503 | 59,807 |
| Placed cells, fill and macros aside | 30,333 | 94,085 | 336,749 |

Closed since run r09: the top's DRC (M7 strap width, V6 via spacing, and
the shard's M4 spacing at an SRAM pin edge, each fixed in the grid
scripts), the `synack_ready` and `promo_ready` budgets (the ready input now
reaches three flops of a two-entry output buffer), flat hold (from -0.5 to
+2.6 ps), the spare cells, and the DRC draws (default, `--seed 1` and
`--seed 2` of each level, all clean). `make signoff` now judges the top only on a
whole shard run of the current shard files. `runs/r10_closure.rst` holds
the record, with the DRC draws.

Open:

- Three mutants survive that, by reasoning not proof, change nothing at the
  ports or registers (shard #102 and #108, top #12; run r10 lists them).
- Flat hold is met by only 2.6 ps, on `rx_data` into the ingress
  registers, where the top's own timing reads +20.5 ps: flat, the port
  budgets count from a mean clock arrival that takes in the shards'
  registers.
- The top's slew repair keeps 20% of the limit in hand on global routes,
  which leaves 28,564 repair buffers beside 35,181 logic cells.
- The late change (specification, section 12) is specified and prepared as
  patches in `eco/` (`make eco-rtl`, `make eco-bench`); its review, its
  synthesis against the spare cells, the ECO on the closed shard and its
  sign-off are still to come.

## Hand-off

`make signoff` builds, for chip integration:

- the shard's LEF abstract and its Liberty views at the slow, typical and
  fast corners, each written in a session of its own from an SDC without a
  driving cell (`build/syncache_shard/views/`);
- for both levels the final netlist (`finish.v`), DEF, parasitics
  (`finish.spef`) and GDS (`build/LEVEL/`);
- the constraints of both levels in `constraints/`, with the mode chosen by
  `SDC_MODE` (func or shift);
- the top's bump model in `signoff/syncache.bumps.toml`, which the package
  must meet or better (specification, power grid).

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
    make cells                        # placed cells of each level by kind
    make eco-bench                    # late change: patched bench on the
                                      # patched RTL, in build/eco
    python3 scripts/bump_sources.py build/syncache/floorplan.def
                                      # the top's bump feed points, again
                                      # after the die or its M9 straps change

`build/` is a work folder. A stage is redone when the content of its inputs
changes, so `make signoff` from a clean checkout rebuilds every result.
