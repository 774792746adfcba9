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
stage (`flow/picture.tcl`) and copied from the layout of run r12 (release 1.0.1).

## Status

**Release 1.0.1** is commit 774298d. Its release run (run r12,
`runs/r12_release_1_0_1.rst`, section 5) followed the release procedure
below: `make release THREADS=8` in a clean clone of 774298d with an empty
build folder passed in 2 hours 10 minutes. All three configurations give
**SIGNOFF PASS** with `--release` on that build (the shard before the late
change with 29 checks, the changed shard and the top with 30, lock and
record included), flat timing and every own check pass, `make handoff`
collected 20 files, and every case of `make check-cases` passes. CI
(`.ci/run`) passed in a clean clone of 774298d with an empty HOME (30
minutes). Release 1.0 (commit f85fe4c, run r11) was judged in a build folder
that held files of earlier builds, and `make signoff` did not run from an
empty one; run r12 fixes that and every other read of a file that only
another build writes. The figures below come from the whole `--record`
runs of run r12, on a build whose files equal the release build's (GDS
date records aside), and the release runs gave the same figures. `signoff/pending` is empty.

Work toward release 1.1 (buffer and power recovery) has begun after
release 1.0.1 and is not released: run r13 orders each scan chain by clock
gate, which in the flow takes the shard from 4,245 hold buffers to 417 and
the top from 9,437 to 3,211, but leaves flat hold at the top's input ports
missed (-12.0 ps at FF) until the top's repair models the flat reference.
On the current commit, `make signoff` therefore fails its flat timing
check, and `make cells` fails the top's repair buffers (27,223 against
20,000) and the global-route overflow (2 and 426 edges). The figures of
the table below are those of release 1.0.1.

The RTL is frozen from commit 5c56e9e; the late change is the patch
`eco/late_change.patch`, which `make eco-rtl` applies to a copy of `rtl/`,
so the pre-change design stays buildable from committed files.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1.0 ns | shard +19.6 ps, top +27.8 ps setup at SS | r12 |
| Hold | 0 ps | shard +5.4 ps, top +13.1 ps at FF | r12 |
| Flat timing, top with eight shards | met | setup +3.2 ps at SS, hold +6.8 ps at FF | r12 |
| Throughput | 1,000 descriptors per 1,000 cycles | 1,000 (`FIGURE rx_per_kcycle`) | r12 |
| Latency | at most 16 cycles | 14 (`FIGURE latency_cycles`) | r12 |
| Shard cells | at most 48,000 | 18,065 logic, 30,863 placed | r12 |
| Shard outline | at most 35,000 um2 | 34,956 um2 | r12 |
| Top logic cells | 1.5 x 32,000 in the netlist | 35,439 synthesized | r12 |
| Planned size | 228,000 cells | 179,626 logic cells, 339,948 placed (below) | r12 |
| IR drop | shard 1%, top 2% | shard 0.45% / 0.46%; top 1.28% / 1.10% (VDD / VSS) | r12 |
| Power | no target | 592.7 mW, shards included (TT, workload) | r12 |
| SLVT share | at most 28% | 0% (SLVT barred in the flow) | r12 |
| Port skew | at most 50 ps | shard 11.6 ps; top 23.0 ps | r12 |
| Coverage | 90% of lines and branches | shard 100% and 100%; top 98.8% and 97.2% | r12 |
| Mutants | 26 of 30, 14 of 20 in control | shard 30 and 19; top 30 and 20 | r12 |
| DRC | no marker | shard, changed shard and top clean on their default draws | r12 |

The placed cells by kind, from `make cells` on the run r12 databases. The
design column is the top plus eight shards; the plan's 228,000 cells are
logic cells (24,000 a shard and 36,000 at the top). The shard's logic
cells include the 494 new cells of the patch.

| Kind | Shard, each | Top alone | Design |
|---|---|---|---|
| Logic cells of the netlist | 18,065 | 35,106 | 179,626 |
| Clock tree buffers | 612 | 976 | 5,872 |
| Hold buffers | 4,245 | 9,437 | 43,397 |
| Slew and timing repair buffers | 1,808 | 27,725 | 42,189 |
| Port buffers | 701 | 237 | 5,845 |
| Spare cells and their ties | 374 | 0 | 2,992 |
| Tie cells | 20 | 60 | 220 |
| Tap cells | 5,038 | 19,503 | 59,807 |
| Placed cells, fill and macros aside | 30,863 | 93,044 | 339,948 |

Closed in run r12: `make signoff` and `make handoff` run from a clean
checkout into an empty build folder (the top's picture, the hand-off's
constraints and three own checks read the shard only from `SHARD_DIR`, the
bump model is compared with the build, and the flat timing cases break the
shard that the top is built on); every top scan pin lies on the west edge,
as the interface gives it; the hand-off carries the finished databases of
both levels; `runs/signoff.csv` comes from whole `--record` runs of all
three configurations. Closed in run r11: the late change, with its review
(findings L2-1 to L2-11 in the design review) and a bench phase or a run
for each; `make eco-bench` passes all 12 runs on the changed RTL.

Open:

- The spares' mix held only 64 of the patch's 558 gates: it was chosen for
  the plan's first form of the change, and the patch needs 128 tag-word
  selects and a compare in each way. The other 494 are new cells placed
  with every start cell locked, so the patch is not metal-only.
- Shard setup fell from +65.7 to +19.6 ps and shard hold from +7.1 to
  +5.4 ps with the patch.
- Flat setup is met by 3.2 ps, on the `synack_data` output against its
  port budget; it was +9.2 ps before the scan pins moved (run r11).
- The top's link paths meet flat timing only through a repair pass with
  budgets tightened by 50 ps (setup) and 40 ps (hold), because flat, the
  port budgets count from a mean clock arrival that takes in the shards'
  registers.
- The shard's `req_` and `res_` pins interleave along the south edge
  rather than forming two halves; `doc/integration.rst` gives the pins as
  built. The shard's pins are frozen by the late change.
- Three mutants survive that, by reasoning not proof, change nothing at the
  ports or registers (shard #102 and #108, top #12; run r10 lists them).
- The top's slew repair leaves about 27,700 repair buffers beside 35,100
  logic cells.

## Hand-off

`make handoff` builds, from a clean checkout, `build/handoff/` for chip
integration: the finished database, GDS, DEF, netlist and SPEF of both
levels, the changed shard's
LEF and its Liberty at the slow, typical and fast corners (each written in
a run of its own from an SDC without a driving cell), the constraints of
both levels by mode (func and shift), the shard's port budgets and the
top's bump model, with `MANIFEST.json` naming each file's source, hash and
sign-off run (`runs/handoff_runs.toml`) and the version of the layout tool
that wrote the databases. `doc/integration.rst` is the integrator's
document.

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
    make release                      # the release procedure (below)
    make checks                       # own checks on the final databases
    make check-cases                  # own checks against broken inputs
    make cells                        # placed cells of each level by kind,
                                      # held against the buffer and
                                      # overflow targets
    make eco-bench                    # late change: patched bench on the
                                      # patched RTL, in build/eco
    make eco                          # late change on the routed shard,
                                      # in build/syncache_shard_eco
    make handoff                      # views for chip integration
    python3 scripts/bump_sources.py build/syncache/floorplan.def
                                      # the top's bump feed points, again
                                      # after the die or its M9 straps change

`build/` is a work folder. A stage is redone when the content of its inputs
changes, so `make signoff` from a clean checkout rebuilds every result, and
no stage reads a file that only an earlier or another build writes.

## Release procedure

A release is built and judged from committed files alone, in a fresh clone
of the commit that the README names and an empty build folder:

    git clone REPOSITORY asyut-sync && cd asyut-sync
    git checkout COMMIT
    mkdir -p /var/cache/asyut-release && ln -s /var/cache/asyut-release build
    make release THREADS=8

The link is optional (without it `build/` is made in the clone); its folder
must be empty. `make release` refuses a working tree with changes or a build
folder that holds anything. It then runs `make signoff
SIGNOFF_FLAGS=--release`, which builds both levels, the shard before and
after the late change, and the shard views, judges the three with
`signoff run --release` (the top only after the changed shard's run, whose
figures it reads), and runs the own checks; then `make handoff`, and
`make check-cases`. The layout tools run at 8 threads: a layout repeats
exactly only at a fixed thread count, and the record was made at 8.

The release runs compare their figures with `runs/signoff.csv`, which must
come from whole runs of the same files: after a change that moves them,
build the commit, run `make signoff SIGNOFF_FLAGS=--record THREADS=8`,
commit the file, and release the commit that holds it. The run of each
release is recorded under `runs/` with its command, thread count, commit,
wall time, verdicts, figures and own checks.
