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
stage (`flow/picture.tcl`) and copied from the layout of run r14.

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
date records aside), and the release runs gave the same figures. `signoff/pending` was empty at release 1.0.1.

Work toward **release 1.1** (buffer and power recovery at both levels:
the same function, RTL, outline, pins and targets with fewer cells spent
on hold and repair) is not released. Runs r13 and r14 are its change sets
(`runs/r13_scan_order_by_gate.rst`, `runs/r14_recovery.rst`). The build of
run r14 gives **SIGNOFF PASS** at all three configurations in whole
`--record` runs (commit fede5bf, built again into an empty folder at eight
threads, gives the same DEF of all three, byte for byte), and flat
timing, every own check and two extra DRC draws at each configuration pass. It meets
the hold and repair buffer targets and models flat timing's reference
instead of buying it with margins, but it misses five of the recovery's
targets, listed in `signoff/pending` with their best figures and limits:
global routing ends 429 edges over capacity at the top and 1 in the shard,
and setup stands below release 1.0's at the top (+12.2 against +40.9 ps),
at the changed shard (+17.6 against +19.6 ps) and in flat timing (+9.1
against +9.2 ps). The top's setup is also below release 1.0.1's +27.8 ps:
its input paths now carry the hold delay that flat timing's earlier
reference needs, where run r12 kept a 50 ps setup margin on them.

| Figure | Release 1.0.1 (r12) | Run r14 | Recovery target |
|---|---|---|---|
| Hold buffers, shard | 4,245 | 586 | at most 2,000 |
| Hold buffers, top | 9,437 | 2,344 | at most 5,000 |
| Slew and timing repair buffers, top | 27,725 | 18,546 | at most 20,000 |
| Global-route overflow, shard / top (edges) | 2 / 461 | 1 / 429 | 0 / 0 (missed) |
| Setup at SS, shard / changed shard / top (ps) | +65.7 / +19.6 / +27.8 | +101.5 / +17.6 / +12.2 | changed shard +19.6, top +40.9 (missed) |
| Hold at FF, shard / changed shard / top (ps) | +7.1 / +5.4 / +13.1 | +10.5 / +10.3 / +2.2 | met |
| Flat timing, setup / hold (ps) | +3.2 / +6.8 | +9.1 / +2.3 | +9.2 (missed) / met |
| Power, shard / changed shard / top with shards (mW, TT, workload) | 71.74 / 71.77 / 592.68 | 71.87 / 71.89 / 592.76 | reported |
| IR drop, shard / top (VDD) | 0.45% / 1.28% | 0.35% / 1.29% | 1% / 2% |
| Port skew, shard / top (ps) | 11.6 / 23.0 | 11.1 / 26.7 | at most 50 |
| Cell area, top alone (um2) | 9,349 | 8,099 | reported |
| Placed cells, design, fill and macros aside | 339,948 | 295,429 | reported |
| DRC | default draws clean | clean on the default draw and draws 1 and 2 of the shard, the changed shard and the top | clean on default and two draws a level |

The run r14 figures come from its sign-off reports (`build/signoff/*/report.json`),
`make cells` and the flat timing check; power is sign-off's workload
figure at TT. CI (`.ci/run`) passed in a clean clone of 00dc648 with an
empty HOME (32 minutes). The figures of the table below are those of
release 1.0.1.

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

Open (the first five are in `signoff/pending`):

- Global routing ends over its adjusted capacity: 429 edges at the top
  (best 373), nearly all horizontal in the spine at the merge and the
  egress, and 1 edge in the shard beside the wheel SRAM's pins. The router
  stops once each such edge keeps free tracks beyond the reserve, and
  detailed routing leaves no violation at either level. Run r14 section 8
  lists the attempts.
- Top setup at sign-off is +12.2 ps (release 1.0: +40.9, release 1.0.1:
  +27.8), on input paths (`rx_valid` to the ingress head gate's enable,
  `synack_ready` to the egress registers) that carry hold delay for flat
  timing's earlier reference, which the top alone does not credit.
- The changed shard's setup is +17.6 ps against release 1.0's +19.6 ps;
  a 20 ps aim for the late change's routed repair reached +21.2 ps in the
  flow but moved the top built on its views (run r14, section 8).
- Flat setup is +9.1 ps against +9.2 ps, on the changed shard's
  `forward_tag` to `back_tag` path inside `u_shard7`.
- Top hold at sign-off is +2.2 ps (shift, FF), against +13.1 ps in release
  1.0.1.
- laypnr's crosstalk cures are off at the top (`tools/pnr_settings.tcl`):
  no limit or sign-off check asks for them, and nothing guards the top's
  nets into and over the shards against switching neighbours.
- The flat reference is modelled from the shard's register count and mean
  clock arrival in its views; the count there (7,179) is 10 below flat
  timing's own (7,189 a shard), and the model read 2 to 6 ps more offset
  than flat timing measured. The floorplan check's rule for `scan_mode`
  through inverter pairs has no case of its own; scan shift's has one.
- The spares' mix held only 64 of the patch's 558 gates: it was chosen for
  the plan's first form of the change, and the patch needs 128 tag-word
  selects and a compare in each way. The other 494 are new cells placed
  with every start cell locked, so the patch is not metal-only.
- The shard's `req_` and `res_` pins interleave along the south edge
  rather than forming two halves; `doc/integration.rst` gives the pins as
  built. The shard's pins are frozen by the late change.
- Three mutants survive that, by reasoning not proof, change nothing at the
  ports or registers (shard #102 and #108, top #12; run r10 lists them).
- Release 1.1 is not built: `make release` has not run on the run r14
  commits. Whether `signoff run --release` counts the project's own rows of
  `signoff/pending` as open was not tried.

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
