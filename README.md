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
stage (`flow/picture.tcl`) and copied from the layout of run r09.

## Status

**Not signed off.** Both levels are routed without violations and have
their GDS. The shard gives **SIGNOFF PASS** on its recorded whole run. The
top passes 28 of its 29 checks that apply and fails DRC, which stands in
`signoff/pending` with its figures (run r09). The own checks of `make
checks` pass at both levels except the flat timing of the whole design,
which misses hold by 0.5 ps on one endpoint.

The RTL is frozen from commit 5c56e9e. From there on, an RTL change needs a
reason from a report, a review finding or a failing test, given in its
commit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1.0 ns | shard +117.8 ps, top +1.9 ps setup at SS | r05, r09 |
| Hold | 0 ps | shard +8.2 ps, top +14.1 ps at FF | r05, r09 |
| Flat timing, top with eight shards | met | setup +1.7 ps at SS; hold -0.5 ps at FF on one endpoint | r09 |
| Throughput | 1,000 descriptors per 1,000 cycles | 1,000 (`FIGURE rx_per_kcycle`) | bench |
| Latency | at most 16 cycles | 14 (`FIGURE latency_cycles`) | bench |
| Shard cells | at most 48,000 | 25,126 placed | r05 |
| Top logic cells | 1.5 x 32,000 in the netlist | 37,381 | r09 |
| Cells placed, all levels | about 208,000 | 281,067 (top 80,059, eight shards of 25,126) | r09 |
| IR drop | shard 1%, top 2% | shard 0.34%, top 1.20% on the bump model | r05, r09 |
| SLVT share | at most 28% | 0% (SLVT barred in the flow) | r09 |
| Shard utilization at placement | 52% within one point | 52.6% | CI |
| Coverage | 90% of lines and branches | top 98.8% and 97.1%, shard 100% | r09, r05 |
| Mutants | 26 of 30, 14 of 20 in control | both levels pass | r09, r05 |

The shard figures come from its recorded whole run; its layout has not
changed since run r05. The top's figures come from run r09. Both were made
at commit a76f5fb; `runs/signoff.csv` holds the recorded figures of both
levels.

Closed at the top: lock, design, bench, gate simulation, coverage,
mutants, size, structure, equivalence of the final netlist, crossings,
placement, macros, grid, routing, power, IR drop on the bump model, LVS,
corners, parasitics, slack, clocks, electrical, the constraint checks,
goals and levels. The shard passes every check that applies to it.

Open:

- Top DRC (run r09, sampled windows): the 2 um M7 straps astride each
  shard's middle break the 0.64 um maximum M7 width (M7.W.2); the core
  grid's stacked vias from M2 to M7 break the 45 nm V6 spacing (V6.S.1-2-3,
  136,789 markers), which a wider cut pitch on that connection answers; and
  70 M4 spacing markers (M4.S.2) lie inside the shard's own layout, where an
  M4-M5 via's M4 enclosure ends 36 nm from an M4 wire (40 nm needed) at
  about (125.56, 75.46) um in the shard. The shard's own DRC samples 76 of
  its 378 windows and did not draw that one, so its pass does not cover
  it. The middle straps are what bring the
  static drop from 3.92% to within 2% (run r08); narrower straps, several
  side by side, must keep that.
- Flat timing of the top with its eight shards: hold -0.5 ps at FF from
  `synack_ready` to `u_synack_egress.output_data[70]`, where the top's own
  timing reads +19.2 ps. Flat, the port budget counts from the mean clock
  arrival over every register, the shards' included, which lie earlier on
  the tree; the same port has 1.7 ps of setup left flat (run r09).
- Top setup at SS is met by 1.9 ps, on the `synack_ready` paths into the
  SYN-ACK egress registers, whose 550 ps budget outside leaves the least.
- The design holds 281,067 placed cells against the plan's 208,000: the
  top's buffers, hold cells and port buffers take it to 80,059 cells beside
  37,381 logic cells.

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
    python3 scripts/bump_sources.py build/syncache/floorplan.def
                                      # the top's bump feed points, again
                                      # after the die or its M9 straps change

`build/` is a work folder. A stage is redone when the content of its inputs
changes, so `make signoff` from a clean checkout rebuilds every result.
