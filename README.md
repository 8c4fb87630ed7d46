# Kaikoura-RXEQ

Kaikoura-RXEQ equalizes the uplink of eight TETRA carriers received on two
diversity antennas. It filters the 16 sample streams from the digital
down-converter, finds each burst's timing and channel from its training
sequence, runs a 16-state sequence estimator outward from the midamble over
both halves of every burst and sends 6-bit soft bits on one AXI4-Stream port.
Channel estimates, timing and power are readable over AXI4-Lite. It is built
in IHP SG13G2 at 115 MHz as a top level (`rxeq_top`) holding four copies of
one hardened partition (`rxeq_part`) and 18 SRAMs.

![Top level after routing: four partitions under the north supply band, the strip with its logic and two SRAMs along the south edge](runs/rxeq_top_final.png)

The picture is drawn by `flow/picture.py` from the routed top of the
sign-off of record (top_rel11), with the partitions shown as their
abstracts.

## Release 1.1

Release 1.1 is declared at commit 7fd9a76, the commit of the sign-off of
record below. Both levels give SIGNOFF PASS in their whole runs
(part_rel11 and top_rel11), and `signoff run --release` on the same build
gives SIGNOFF PASS at both levels (30 checks for the partition, 31 for the
top). Every own check of `make signoff` passes on that build, and `make
handoff` built and read back the views from it. Nothing is pending.

What changed since release 1.0 (commit 9aac22b, which still builds it):
- The burst scheduler lets a closed second half preempt the other
  carrier's first half (Kaikoura-RXEQ specification, Scheduling). The
  lagged-carrier case at the bench's fastest feed takes 1,361 cycles
  after its window closes, where 1.0 took 6,565 against the 3,000 limit.
  It now runs in the workload run, so the locked latency figure covers it,
  and a sweep of the specification's lags passes at both feed rates (run
  record Lagged-carrier sweep).
- The latency budget was restated from the RTL's unit times: the filter
  takes 675 cycles, not 232, and both carriers closing together take
  2,572 cycles with 8 lanes.
- The top's global placement is denser, so the sample path stays west of
  the estimate store and the top's worst setup path no longer detours
  round the partitions (run record Top: the sample path's placement in the
  strip). Top setup went from +0.107 to +0.427 ns at sign-off.
- Metal fill meets both readings of the kit's MFil.a1 and MFil.b (2.0 um
  wide, 0.65 um apart), checked by `make check-fill-pieces` (run record
  Metal fill under both readings of the kit's fill rules).
- The hand-off SDCs stand alone, with the register arrivals as figures,
  and are read back where the sign-off command's files cannot be seen.
  Both abstracts carry antenna figures on their signal pins (run record
  Antenna figures on the abstract pins).
- The top keeps 1.0's outline, pins and supply taps (`make
  handoff-compare`). The partition came out 11.34 um shorter, so the top's
  supply band is that much taller.

## Targets and results

The figures come from the sign-off of record of release 1.1: `make
signoff` from a clean checkout with an empty build folder, started at
commit 0edc2f2 and carried on from the stage that changed after each fix,
with a last `make signoff` at commit 7fd9a76 that redid no flow stage (run
record Sign-off of record of release 1.1). Its runs are part_rel11 and
top_rel11 in the run table, and its sign-off figures are in the sign-off
figures table, both under runs/. Timing is at the slow corner (1.08 V,
125 C) with 5% OCV and 0.26 ns setup uncertainty, from extracted parasitics
of the routed layouts. These parasitics leave out the metal fill, whose
effect is bounded by `make fill-timing` (last row).

| target | specification | measured | source |
|---|---|---|---|
| core clock | 115 MHz (8.695 ns) | partition +0.167 ns; top +0.427 ns | part_rel11, top_rel11 |
| hold | no miss at any corner | partition +0.077 ns; top +0.072 ns | part_rel11, top_rel11 |
| burst latency after window close | at most 3,000 cycles | 1,361 cycles in the workload run, whose lagged-carrier phase runs at the fastest feed (8 lanes); 1,249 with 16 lanes; the lag sweep at most 1,370 at the bench rate and 1,302 at the down-converter's rate | bench, `make bench-lanes16`, `make bench-lag-sweep` |
| soft bits against the reference model | every bit | equal in every bench run | `bench` (16 of 16 items) |
| mutants | 85% of 30, 70% of 20 in control | top draw 97% (29 of 30) and 75% (15 of 20); partition draw 87% (26 of 30) and 85% (17 of 20) | top_rel11, part_rel11 |
| line and branch coverage | 90% each | 99.0% lines, 98.3% branches (top); 98.7% and 97.7% (partition) | top_rel11, part_rel11 |
| partition cells | 17,000 planned, 34,000 locked ceiling | 34,983 synthesized (34,866 without buffers and ties, within the check's 51,000) | part_rel11 |
| partition utilization | 54% within 2 points, after routing | 55.3% (cells 648,681 um2, macros 399,182 um2, core 1,895,700 um2) | part_rel11 |
| partition die area | at most 2,120,000 um2 | 1,952,748 um2 (1,050 x 1,859.76 um) | part_rel11 |
| top die area | at most 10,200,000 um2 | 9,503,038 um2 (4,365.6 x 2,176.8 um, as in release 1.0) | top_rel11 |
| channels between partitions | under 40 um | 30 um | top_rel11 |
| routing | no overflow, no DRC | 0 router violations and DRC clean at both levels | part_rel11, top_rel11 |
| metal density after fill | 35% to 60% (Metal1 to Metal5) | top: Metal1 40.4%, Metal2 39.7%, Metal3 38.2%, Metal4 43.7%, Metal5 35.6%; 0 markers | `make fill-check` on top_rel11 |
| metal fill pieces | the kit's MFil.a1 and MFil.b under both readings | at least 2.0 um wide and 0.65 um apart on Metal1 to Metal5 | `make check-fill-pieces` |
| IR drop | 0.8% | partition 0.122%, top 0.69% | part_rel11, top_rel11 |
| decap | at least half the filler area | partition 79.7%, top 90.7% | `make check-shares` |
| spare cells | 1.5% of cell area, reach 150 um | partition 2.01%, 146.7 um; top 6.45%, 147.9 um beside the partitions and 145.0 um in the strip | `make check-shares` |
| clock tree | insertion within 5.1 ns flat, skew 0.7 ns | 3.58 ns and 0.511 ns at the slow corner over 15,457 registers | `make checks` |
| scan chains | at most 600 flops | 433 (partition), 231 (top) | `make final-targets` |
| TopMetal2 wide-line spacing (TM2.bR) | 5 um | closest wide pair 6.09 um | `make check-tm2` |
| partition edge band | the kit's fill spacing | 0 pairs under MxFil.c or TM1Fil.c | `make check-edge` |
| metal fill in the timing | bounded | partition: grounded fill takes setup from +0.206 to +0.157 ns; top: from +0.433 to +0.228 ns; hold at the fast corner from +0.087 to +0.073 ns (partition) and from +0.074 to +0.093 ns (top); both PASS | `make fill-timing` |

## Status

Closed:
- Specification, interface notes, design review and integration notes
  (doc/). The scheduling rule of release 1.1 was reviewed like the plan,
  and the review table names the test for each finding.
- Full-size RTL of every unit, the reference model with its decode check,
  the generated cases and the self-checking testbench. The 12 bench runs of
  sign-off pass at 8 lanes, and the workload also passes at 16 lanes.
- The lagged-carrier case within the latency limit at every feed, in the
  locked figure and in a sweep of the specification's lags at both rates.
- The flow from synthesis to GDS at both levels, with wire parasitics
  fitted to extraction, an ECO of two rounds on extracted parasitics that
  holds the top's clock trunk out of its detailed route, and metal fill
  that keeps clear of the slowest paths' wires and meets both readings of
  the kit's fill rules.
- The sign-off of record from a clean checkout: part_rel11 and top_rel11
  give SIGNOFF PASS, and `--release` gives SIGNOFF PASS at both levels.
- The project's own checks on both final layouts, each seen to fail on its
  bad inputs and run by `make signoff`: flat timing and the flat clock
  tree, the shares, the routed utilization and floorplan targets, the
  gate-level shift, reset and BIST simulations, the kit's density rules,
  the fill pieces, TopMetal2 spacing, the partition-edge band, the
  stricter antenna deck and the fill bound at both levels.
- The hand-off views (`make handoff`) with their read-back: stand-alone
  SDCs read back where the sign-off command's files cannot be seen, LEFs
  with antenna figures, and the top's abstract held to release 1.0's
  (`make handoff-compare`).

Open:
- The partition holds 34,983 cells against 17,000 planned (8 lanes).
- Sign-off reads the partitions as black boxes at the top, so the spacing
  between the top's wires and the partitions' fill in the edge strips is
  held by `make check-edge` alone.
- Weaknesses found and not yet answered:
  - The top's timing abstract has no input-slew dependence and no on-chip
    variation split.
  - The register arrivals in the hand-off SDCs come from the flow's own
    extraction, which puts them up to 23 ps later than sign-off's.
  - The plan gives `m_sb_tuser` 4 bits, where the interface notes and the
    design have 7.
  - The ECO holds each minimum-area patch of a held net as the layer's
    width 0.57 um either side of its point, because Tcl cannot read a
    patch's extent.
  - The top's placement density of 0.45 is a fixed figure for today's
    netlist, and nothing warns if the sample path spreads over the
    estimate store again.
  - The bench's preemption phases rest on lags chosen for today's RTL
    timing. The bench cannot see inside the design, so a change in timing
    could leave a phase without a preemption and without a failure.
  - The twelve bench runs take about 31 to 37 s of their 40 s on this
    machine.
  - The stall run's check of a carrier B burst dropped at its next
    midamble covers carrier B alone, with carrier A unfed.

RTL freeze was declared at commit e77790f. Release 1.1 changed the RTL of
the scheduler (rxeq_seq, rxeq_corr, rxeq_part) for the lagged-carrier
miss, with the review and run records named above.

## Using the repository

The test command, which `.ci/run` calls, is

    make ci

It runs the lock comparison, the design, testbench, mutant and coverage
checks of `signoff`, the arbiter proof, the model's decode check, the
partition's flow through placement with the floorplan check, the bad inputs
of the flow's and the layout scripts' checks, and `signoff run --early` on
both levels.

Outside CI:
- `make signoff` builds both levels from the committed sources to GDS, runs
  `signoff run --record` whole on each (into build/signoff/), then the
  project's own checks and their bad inputs. Its parts are `signoff-part`,
  `signoff-top` and `signoff-checks`. A stage is redone when the content of
  one of its inputs changes.
- `make handoff` writes the hand-off views of the signed-off build to
  build/handoff with a manifest, and reads them back in fresh sessions
  (`make handoff-cases` runs its bad inputs).
- `make bench-lag` runs the lagged-carrier latency case at the bench's feed
  rate and at the down-converter's rate, and `make bench-lag-sweep` runs
  the specification's lags at both and writes the sweep's run record.
- `make handoff-compare` holds the handed-off top abstract to release
  1.0's outline, pins and supply taps.
- `make bench-lanes16` runs the workload with 16 lanes.

Tools the project needs, all used where they are installed:

| tool | use |
|---|---|
| `signoff` | the project's sign-off (`signoff help`); only SIGNOFF PASS is signed off |
| Yosys with `read_slang` | synthesis |
| OpenROAD and OpenSTA | floorplan, placement, clock tree, routing, extraction, timing, views |
| Verilator | testbench, through `signoff`, `make bench-lanes16` and `make bench-lag` |
| Icarus Verilog | gate-level scan, reset and BIST simulation |
| SymbiYosys with Z3 | the merge arbiter proof |
| Python 3 with NumPy | the reference model, the test-case generator and the wire RC fit |
| KLayout | GDS merge, density fill, TopMetal2, edge band and antenna checks, the layout picture |

The IHP SG13G2 PDK and the platform files of the installed OpenROAD flow
scripts (LEF, Liberty, layer maps) are read where they lie; nothing of them is
copied here. `build/` holds every result and can be a link to a scratch disk.

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-accurate reference model, case generator, decode check, constant tables |
| `tests/cases/` | generated test vectors and the project's own bad inputs |
| `tb/` | self-checking testbench of `rxeq_top` |
| `formal/` | proof of the merge arbiter's bounded wait |
| `constraints/` | SDC per level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks and the hand-off |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface notes, design review, integration notes |
| `runs/` | run table and run records |
