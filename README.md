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
stage (`flow/picture.tcl`) and copied from the layout of run r11, with the changed shards.

## Status

**Release 1.0**, at commit f85fe4c (run r11): both levels give **SIGNOFF
PASS** with `--release` on the changed build, the shard with 30 checks and
the top with 30. CI passed in a clean clone of 8ed2ff3 with an empty HOME
(32 minutes). The shard carries the late
change (specification, section 12) as a patch on its closed, routed
database (run r11): the changed shard gives **SIGNOFF PASS** with
`--release` (30 checks, at commit a3ea197), with equivalence to the changed
RTL as synthesized and with its ports, pins, pin order, outline and the
place of every start cell frozen. The top, rebuilt on the changed shard's
views, gives SIGNOFF PASS with `--release` at commit f85fe4c. `signoff/pending` is empty. The own checks of
`make checks` pass on the changed build, flat timing of the top with its
eight changed shards included.

The RTL is frozen from commit 5c56e9e; the late change is the patch
`eco/late_change.patch`, which `make eco-rtl` applies to a copy of `rtl/`,
so the pre-change design stays buildable from committed files.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1.0 ns | shard +19.6 ps, top +40.9 ps setup at SS | r11 |
| Hold | 0 ps | shard +5.4 ps, top +12.8 ps at FF | r11 |
| Flat timing, top with eight shards | met | setup +9.2 ps at SS, hold +2.6 ps at FF | r11 |
| Throughput | 1,000 descriptors per 1,000 cycles | 1,000 (`FIGURE rx_per_kcycle`) | r11 |
| Latency | at most 16 cycles | 14 (`FIGURE latency_cycles`) | r11 |
| Shard cells | at most 48,000 | 18,065 logic, 30,863 placed | r11 |
| Shard outline | at most 35,000 um2 | 34,956 um2 | r11 |
| Top logic cells | 1.5 x 32,000 in the netlist | 35,439 synthesized | r11 |
| Planned size | 228,000 cells | 179,720 logic cells, 340,552 placed (below) | r11 |
| IR drop | shard 1%, top 2% | shard 0.46%; top 1.28% at r10, r11 pending | r11, r10 |
| Power | no target | 592.4 mW, shards included (TT, workload) | r11 |
| SLVT share | at most 28% | 0% (SLVT barred in the flow) | r11 |
| Port skew | at most 50 ps | shard 11.6 ps; top 34.5 ps at r10 | r11, r10 |
| Coverage | 90% of lines and branches | shard 100% and 100%; top 98.8% and 97.1% at r10 | r11, r10 |
| Mutants | 26 of 30, 14 of 20 in control | shard 30 and 19; top 30 and 20 at r10 | r11, r10 |
| DRC | no marker | changed shard clean; top three draws clean at r10 | r11, r10 |

The placed cells by kind, from `make cells` on the run r11 databases. The
design column is the top plus eight shards; the plan's 228,000 cells are
logic cells (24,000 a shard and 36,000 at the top). The shard's logic
cells include the 494 new cells of the patch.

| Kind | Shard, each | Top alone | Design |
|---|---|---|---|
| Logic cells of the netlist | 18,065 | 35,200 | 179,720 |
| Clock tree buffers | 612 | 1,012 | 5,908 |
| Hold buffers | 4,245 | 10,008 | 43,968 |
| Slew and timing repair buffers | 1,808 | 27,665 | 42,129 |
| Port buffers | 701 | 200 | 5,808 |
| Spare cells and their ties | 374 | 0 | 2,992 |
| Tie cells | 20 | 60 | 220 |
| Tap cells | 5,038 | 19,503 | 59,807 |
| Placed cells, fill and macros aside | 30,863 | 93,648 | 340,552 |

Closed since run r10: the late change. Its review (findings L2-1 to L2-11
in the design review) is recorded with a bench phase or a run for each;
`make eco-bench` passes all 12 runs on the changed RTL. The ECO stage
(`make eco`) builds 558 patch gates, 64 of them from spares and 494 new,
and the renewal register from a spare scan flop (`runs/r11_late_change.rst`).
`make handoff` collects the views with a manifest.

Open:

- The spares' mix held only 64 of the patch's 558 gates: it was chosen for
  the plan's first form of the change, and the patch needs 128 tag-word
  selects and a compare in each way. The other 494 are new cells placed
  with every start cell locked, so the patch is not metal-only.
- Shard setup fell from +65.7 to +19.6 ps and shard hold from +7.1 to
  +5.4 ps with the patch; flat hold is met by 2.6 ps on `rx_data`.
- The top's link paths meet flat timing only through a repair pass with
  budgets tightened by 50 ps (setup) and 40 ps (hold), because flat, the
  port budgets count from a mean clock arrival that takes in the shards'
  registers.
- Six of the top's scan pins (`scan_in[3]`, `scan_in[7]`, `scan_out[2]`,
  `scan_out[3]`, `scan_out[6]`, `scan_out[7]`) lie on the east edge, where
  the interface puts every scan pin on the west; and the shard's `req_`
  and `res_` pins interleave along the south edge rather than forming two
  halves. `doc/integration.rst` gives the pins as built.
- Three mutants survive that, by reasoning not proof, change nothing at the
  ports or registers (shard #102 and #108, top #12; run r10 lists them).
- The top's slew repair leaves about 27,700 repair buffers beside 35,200
  logic cells.

## Hand-off

`make handoff` builds, from a clean checkout, `build/handoff/` for chip
integration: GDS, DEF, netlist and SPEF of both levels, the changed shard's
LEF and its Liberty at the slow, typical and fast corners (each written in
a run of its own from an SDC without a driving cell), the constraints of
both levels by mode (func and shift), the shard's port budgets and the
top's bump model, with `MANIFEST.json` naming each file's source, hash and
sign-off run (`runs/handoff_runs.toml`). `doc/integration.rst` is the
integrator's document.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and derived
  sizes.
- `doc/interface.rst`: ports, formats, registers and ordering rules of both
  levels.
- `doc/design_review.rst`: the review findings with their fixes and tests.
- `doc/integration.rst`: what chip integration needs of both levels.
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
    make eco                          # late change on the routed shard,
                                      # in build/syncache_shard_eco
    make handoff                      # views for chip integration
    python3 scripts/bump_sources.py build/syncache/floorplan.def
                                      # the top's bump feed points, again
                                      # after the die or its M9 straps change

`build/` is a work folder. A stage is redone when the content of its inputs
changes, so `make signoff` from a clean checkout rebuilds every result.
