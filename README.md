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
stage (`flow/picture.tcl`) and copied from the layout of run r17.

## Status

**Run r17** (`runs/r17_top_density.rst`) lays out and signs off commit
4f67113: run r16's RTL and constraints (the dirty flag's clear mended,
scan_en timed in mode shift, the scan ports at the specification's 4 ns
outside the die in shift), with the top placed at a density target of
0.40 instead of 0.60 and its setup repair allowed more area for slack.
`make signoff THREADS=8 SIGNOFF_FLAGS=--record` in a clean clone with an
empty build folder built both levels, the shard before and after the late
change and the shard views, and gave **SIGNOFF PASS** at all three
configurations (the shard with 28 checks, the changed shard with 29, the
top with 29; the record check only writes figures in a `--record` run);
flat timing and every own check pass. `runs/signoff.csv` holds that run's
figures. DRC draws 1 and 2 (`--seed`) passed at all three configurations:
the changed shard's and the top's on the delivered build (the top's at 4
jobs each, 928 of 4,640 windows, 8,650 and 8,719 s), the shard's on a build
whose shard finish DEF has the same sha256. CI (`.ci/run`) passed with an
empty HOME in clean clones of 4f67113 (28 minutes) and of f7f9b8c, which
holds the run's record, figures and pending rows (35 minutes); the commits
after it change only this README, the run record and one sentence of the
interface's section 4.7 (a held tick also waits while a tick operation is
in flight, as the shard and specification 3.4 have it). On the run r17
build `make handoff` (at commit
f5872e8) collected 20 files naming run r17, and every case of `make
check-cases` was caught. Run r17
is not a release run: **release 1.1** is still commit 70a3baf (run r15,
`runs/r15_release_1_1.rst`, section 7), whose release run passed from a
clean clone in 2 hours 30 minutes.

Both shard configurations are byte for byte run r16's (finish DEFs,
views), with the same sign-off figures as in run r15. The top's netlist
changed with run r16's RTL mend; run r17's layout of it is above release
1.1's figures: sign-off setup +33.4 ps (release 1.1: +18.8 ps, run r16:
+15.2 ps) and global routing 136 edges over its adjusted capacity
(release 1.1: 437, run r16: 1,194), with no violation after detailed
routing.

Release 1.1 is the buffer and power recovery at both levels: the same
function, RTL, outline, pins and targets as release 1.0.1, with fewer cells
spent on hold and repair. Runs r13 to r15 are its change sets
(`runs/r13_scan_order_by_gate.rst`, `runs/r14_recovery.rst`,
`runs/r15_release_1_1.rst`). It met the hold and repair buffer targets,
kept the changed shard's and flat timing's setup above release 1.0's, and
held hold everywhere. It missed three of the recovery's targets, which
stand in `signoff/pending` with their best figures, causes and attempts,
and under Open below: global
routing over capacity at both levels, and the top's setup at sign-off
below release 1.0's +40.9 ps. DRC is clean on the default draw at each
level, and release 1.1 was also clean on two `--seed` draws a level.

| Figure | Release 1.0.1 (r12) | Release 1.1 (r15) | Run r17 | Recovery target |
|---|---|---|---|---|
| Hold buffers, shard | 4,245 | 586 | 586 | at most 2,000 |
| Hold buffers, top | 9,437 | 2,770 | 2,719 | at most 5,000 |
| Slew and timing repair buffers, top | 27,725 | 18,207 | 18,303 | at most 20,000 |
| Global-route overflow, shard / top (edges) | 2 / 461 | 1 / 437 | 1 / 136 | 0 / 0 (missed) |
| Setup at SS, shard / changed shard / top (ps, estimate) | +65.7 / +19.6 / +27.8 | +101.5 / +26.1 / +18.8 | +101.5 / +26.1 / +33.4 | changed shard +19.6 (met), top +40.9 (missed) |
| Hold at FF, shard / changed shard / top (ps, estimate) | +7.1 / +5.4 / +13.1 | +10.5 / +10.1 / +12.0 | +10.5 / +10.1 / +16.5 | met |
| Flat timing, setup at SS / hold at FF (ps, estimate) | +3.2 / +6.8 | +16.4 / +2.7 | +20.0 / +5.9 | +9.2 (met) / met |
| Power, shard / changed shard / top with shards (mW, TT, workload) | 71.74 / 71.77 / 592.68 | 71.87 / 71.89 / 593.24 | 71.87 / 71.89 / 592.82 | reported |
| IR drop, shard / top (VDD) | 0.45% / 1.28% | 0.35% / 1.29% | 0.35% / 1.29% | 1% / 2% |
| Port skew in func, changed shard / top (ps) | 11.6 / 23.0 | 11.5 / 30.3 | 11.5 / 23.6 | at most 50 |
| Cell area, top alone (um2) | 9,349 | 8,374 | 8,225 | reported |
| Placed cells, design, fill and macros aside | 339,948 | 295,723 | 296,822 | reported |
| DRC | default draws clean | clean on the default draw and draws 1 and 2 of the shard, the changed shard and the top (met) | clean on the default draw and draws 1 and 2 of the shard, the changed shard and the top (met) | clean on default and two draws a level |

Setup, hold and flat timing figures are estimates, because the SRAMs'
timing models are typical only (Asyut-SYNC specification, section 3.1).

The run r17 figures come from the sign-off reports of that run
(`build/signoff/*/report.json`), `make cells` and the flat timing check of
its build; the release 1.1 figures from those of the first release run,
whose finish DEFs equal the release commit's build. Power is sign-off's
workload figure at TT. The release 1.0.1 figures are those of run r12.
The top's hold figure in run r17 is the same in modes func and shift at FF.
Port skew is mode func's, whose limit is 50 ps; shift's limit is 500 ps.

The RTL is frozen from commit 5c56e9e; the late change is the patch
`eco/late_change.patch`, which `make eco-rtl` applies to a copy of `rtl/`,
so the pre-change design stays buildable from committed files.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1.0 ns | changed shard +26.1 ps, top +33.4 ps setup at SS (estimate) | r17 |
| Hold | 0 ps | changed shard +10.1 ps, top +16.5 ps at FF (estimate) | r17 |
| Flat timing, top with eight shards | met | setup +20.0 ps at SS, hold +5.9 ps at FF (estimate) | r17 |
| Scan ports and scan_en in shift | 4 ns outside the die | timed at 4 ns; top shift setup +390.9 ps at SS, hold +16.5 ps at FF (estimate) | r17 |
| Throughput | 1,000 descriptors per 1,000 cycles | 1,000 (`FIGURE rx_per_kcycle`) | r17 |
| Latency | at most 16 cycles | 14 (`FIGURE latency_cycles`) | r17 |
| Shard cells | at most 48,000 | 18,057 logic, 27,349 placed | r17 |
| Shard outline | at most 35,000 um2 | 34,956 um2 | r17 |
| Top logic cells | 1.5 x 32,000 in the netlist | 36,211 synthesized | r17 |
| Planned size | 228,000 cells | 180,151 logic cells, 296,822 placed (below) | r17 |
| IR drop | shard 1%, top 2% | changed shard 0.35% / 0.32%; top 1.29% / 1.10% (VDD / VSS) | r17 |
| Power | no target | 592.8 mW, shards included (TT, workload) | r17 |
| SLVT share | at most 28% | 0% (SLVT barred in the flow) | r17 |
| Port skew | at most 50 ps | changed shard 11.5 ps; top 23.6 ps (func) | r17 |
| Coverage | 90% of lines and branches | shard 100% and 100%; top 99.7% and 98.8% | r17 |
| Mutants | 26 of 30, 14 of 20 in control | shard 30 and 19; top 30 and 20 | r17 |
| DRC | no marker | shard, changed shard and top clean on their default draws and on draws 1 and 2 | r17 |

The placed cells by kind, from `make cells` on the run r17 build. The
design column is the top plus eight shards; the plan's 228,000 cells are
logic cells (24,000 a shard and 36,000 at the top). The shard column is
the changed shard, whose logic cells include the new cells of the patch.

| Kind | Shard, each | Top alone | Design |
|---|---|---|---|
| Logic cells of the netlist | 18,057 | 35,695 | 180,151 |
| Clock tree buffers | 649 | 1,065 | 6,257 |
| Hold buffers | 586 | 2,719 | 7,407 |
| Slew and timing repair buffers | 1,924 | 18,303 | 33,695 |
| Port buffers | 701 | 685 | 6,293 |
| Spare cells and their ties | 374 | 0 | 2,992 |
| Tie cells | 20 | 60 | 220 |
| Tap cells | 5,038 | 19,503 | 59,807 |
| Placed cells, fill and macros aside | 27,349 | 78,030 | 296,822 |

`make cells` fails while a level is over the buffer or overflow targets,
and does so on the run r17 build (overflow 1 and 136 edges).

Closed in run r17: the top's layout of run r16's netlist is back above
release 1.1's figures (sign-off setup +33.4 against +18.8 ps, global
routing 136 against 437 edges over capacity), by a placement density of
0.40 that spreads the merge buffers and a setup repair allowed more area
for slack; DRC draws 1 and 2 at all three configurations, each clean
(the shard's on a build with the delivered finish DEF); the pipeline model and the
specification's and models document's issue rules hold a tick while a
sweep operation is in flight, as the shard does (specification 3.4,
models document rules 5 and 7).
Closed in run r16: the dirty flag is cleared by every copy that raised
ACTIVE, also when ENABLE falls as ACTIVE rises, and the locked bench's dr4
disable race passes (specification 4.1, interface 5.3); scan_en is timed
in mode shift at both levels, in sign-off, flat timing and the hand-off
constraints, so the layout exceptions' reasons on it hold; the scan ports,
scan_en and scan_mode have the specification's 4 ns outside the die in
shift (top SDC, sign-off budgets, integration section 3.1); the scan
checks follow a chain through a clock inverter.
Closed in runs r13 to r15: the hold and repair buffer targets at both
levels (scan chains ordered by clock gate, the routed repairs' hold
margins set from a model of flat timing's reference instead of bought with
buffers, wires priced at the layers that global routing assigns, the
egress port buffers in their zone); the changed shard's setup above
release 1.0's (+26.1 against +19.6 ps, the late change's routed repair
aiming at 20 ps); flat setup above release 1.0's (+16.4 against +9.2 ps,
the link pass moving the inputs' setup for a later flat reference); the
top's slow-enable clock gates (ICGx5 LVT); the floorplan check's rule for
`scan_mode` through the port's first buffers, with a case of its own; the
case runners of the floorplan, scan shift and target checks count a catch
only on a judged `FAIL` line (run by hand, the floorplan runner had counted
the top cases' missing `SHARD_DIR` as catches); DRC draws 1 and 2 at
all three configurations, the top's run alone at 14 jobs on the release
1.1 build after its release run (928 of 4,640 windows each, 3,216 and
3,263 s).
Closed in run r12: `make signoff` and `make handoff` run from a clean
checkout into an empty build folder, and the hand-off carries the
finished databases of both levels. Closed in run r11: the late change,
with its review (findings L2-1 to L2-11 in the design review) and a bench
phase or a run for each.

Open (the first two are missed targets of the recovery, listed in
`signoff/pending` with their figures, causes and attempts):

- Global routing ends over its adjusted capacity: 136 edges at the top in
  run r17 (release 1.1: 437; run r16: 1,194), 122 of them at the egress
  zone's west edge and 14 in and beside the merge, and 1 edge in the
  shard beside the wheel SRAM's pins. Every such edge keeps free tracks,
  and detailed routing leaves no violation at either level. Runs r14
  (section 8), r15 and r17 (section 3) list the attempts.
- Top setup at sign-off is +33.4 ps in run r17 (release 1.0: +40.9,
  release 1.1: +18.8), on `synack_ready` into
  `u_synack_egress.output_valid`: the link inputs carry the hold delay
  that flat timing's earlier reference at FF needs (here three hold cells,
  176 ps at SS), and sign-off reads such padded port paths below the flow
  (+45.1 ps). Runs r14, r15 and r17 list the change sets that were tried.
- Flat hold is +5.9 ps at FF in both modes (`rx_data` into the ingress
  skid and head registers), the narrowest hold figure of the design. The
  top's own narrowest is +16.5 ps at FF in both modes,
  `u_ingress.skid_descriptor` into `u_ingress.head_descriptor`.
- The router's crosstalk cures are off at the top (`tools/pnr_settings.tcl`):
  no limit or sign-off check asks for them, and nothing guards the top's
  nets into and over the shards against switching neighbours.
- The flat reference is modelled from the shard's register count and its
  mean clock arrival by clock-pin transition in its views; the count there
  (7,179) is 10 below flat timing's own (7,189 a shard), and on run r15's
  build the model read 1 to 2 ps less offset than a probe of the flat
  design measured (4.0 against 5.9 ps at SS, 16.5 against 17.7 ps at FF).
- The spares' mix held only 64 of the patch's 558 gates: it was chosen for
  the plan's first form of the change, and the patch needs 128 tag-word
  selects and a compare in each way. The other 494 are new cells placed
  with every start cell locked, so the patch is not metal-only.
- The shard's `req_` and `res_` pins interleave along the south edge
  rather than forming two halves; `doc/integration.rst` gives the pins as
  built. The shard's pins are frozen by the late change.
- One control mutant survives at each shard configuration of the run r17
  build, as in release 1.1, the same edit in both: bit 5 of the constant `6'd0` inverted
  in the sweep's `now_next` (shard #102, changed shard #103). It is argued,
  not proved, to change nothing at the ports (run r10: the slot pointer
  restarts at 32 after a clear, and all slot arithmetic wraps at 64). The bench is locked, so no test was added; no
  mutant survives at the top.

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
