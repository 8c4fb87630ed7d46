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
sign-off of record (top_held), with the partitions shown as their
abstracts.

## Release 1.0

Release 1.0 is declared at commit 9aac22b, the commit of the sign-off of
record below. Both levels give SIGNOFF PASS in their whole runs
(part_clean and top_held), and `signoff run --release` on the same build
gives SIGNOFF PASS at both levels (30 checks for the partition, 31 for the
top). Every own check of `make signoff` passes on that build, and `make
handoff` built and read back the views from it at commit fefab91, which
differs from 9aac22b only in the hand-off rule and the sign-off figures'
record.
One listed miss remains, so the release is not signed off against it:
in the lagged-carrier case a burst finishes 6,565 cycles after its window
closes at the testbench's fastest feed, against the specification's 3,000
(1,300 cycles at the down-converter's rate), and `make bench-lag` fails on
it (see Open).

## Targets and results

The figures come from the sign-off of record: `make signoff` from a clean
checkout with an empty build folder, started at commit f08e98b and carried
on from the stage that changed after each fix, up to commit 655b186 for
the top's flow and 9aac22b for its sign-off run (run record Sign-off of record).
Its runs are part_clean and top_held in the run table, and its sign-off
figures are in the sign-off figures table, both under runs/. Timing is at the slow corner
(1.08 V, 125 C) with 5% OCV and 0.26 ns setup uncertainty, from extracted
parasitics of the routed layouts. These parasitics leave out the metal fill,
whose effect is bounded by the run `make fill-timing` (last rows).

| target | specification | measured | source |
|---|---|---|---|
| core clock | 115 MHz (8.695 ns) | partition +0.227 ns; top +0.107 ns | part_clean, top_held |
| hold | no miss at any corner | partition +0.060 ns; top +0.136 ns | part_clean, top_held |
| burst latency after window close | at most 3,000 cycles | 312 cycles (workload, 8 lanes); the lagged-carrier case takes 1,300 at the down-converter's rate and 6,565 at the bench's faster rate, open | bench, `make bench-lag` |
| soft bits against the reference model | every bit | equal in every bench run | `bench` (16 of 16 items) |
| mutants | 85% of 30, 70% of 20 in control | top draw 93% (28 of 30) and 75% (15 of 20); partition draw 87% (26 of 30) and 85% (17 of 20) | top_held, part_clean |
| line and branch coverage | 90% each | 99.1% lines, 98.6% branches (top); 98.9% and 98.1% (partition) | top_held, part_clean |
| partition cells | 17,000 planned, 34,000 locked ceiling | 36,521 synthesized (36,398 without buffers and ties, within the check's 51,000) | part_clean |
| partition utilization | 54% within 2 points, after routing | 54.4% (cells 641,537 um2, macros 399,182 um2, core 1,913,590 um2) | part_clean, `make final-targets` |
| partition die area | at most 2,120,000 um2 | 1,964,655 um2 (1,050 x 1,871.1 um) | part_clean |
| top die area | at most 10,200,000 um2 | 9,503,000 um2 (4,365.6 x 2,176.8 um, 2.01:1) | top_held |
| channels between partitions | under 40 um | 30 um | top_held |
| routing | no overflow, no DRC | 0 router violations and DRC clean at both levels | part_clean, top_held |
| metal density after fill | 35% to 60% (Metal1 to Metal5) | top: Metal1 41.1%, Metal2 37.0%, Metal3 36.9%, Metal4 43.3%, Metal5 39.9%; 0 markers | `make fill-check` on top_held |
| IR drop | 0.8% | partition 0.061%, top 0.71% | part_clean, top_held |
| decap | at least half the filler area | partition 79.6%, top 88.2% | `make check-shares` |
| spare cells | 1.5% of cell area, reach 150 um | partition 1.98%, 148.8 um; top 6.17%, 148.3 um beside the partitions and 145.0 um in the strip | `make check-shares` |
| clock tree | insertion within 5.1 ns flat, skew 0.7 ns | 3.59 ns and 0.538 ns at the slow corner over 15,413 registers | `make checks` |
| scan chains | at most 600 flops | 432 (partition), 231 (top) | `make final-targets` |
| TopMetal2 wide-line spacing (TM2.bR) | 5 um | closest wide pair 6.09 um | `make check-tm2` |
| partition edge band | the kit's fill spacing | 0 pairs under MxFil.c or TM1Fil.c | `make check-edge` |
| metal fill in the timing | bounded | partition: grounded fill takes setup from +0.216 to +0.206 ns; top: from +0.088 to +0.051 ns, and hold at the fast corner from +0.139 to +0.151 ns; both PASS | `make fill-timing` |

## Status

Closed:
- Specification, interface notes, design review and integration notes
  (doc/).
- Full-size RTL of every unit, the reference model with its decode check,
  the generated cases and the self-checking testbench. The 12 bench runs of
  sign-off pass at 8 lanes, and the workload also passes at 16 lanes.
- The flow from synthesis to GDS at both levels, with wire parasitics
  fitted to extraction (run record Partition cell growth and wire parasitics), an ECO of two rounds on
  extracted parasitics that holds the top's clock trunk out of its
  detailed route (run record Sign-off of record), and metal fill that keeps clear
  of the slowest paths' wires (run record Metal fill in the timing).
- The sign-off of record from a clean checkout: the partition's whole run
  (part_clean) gives SIGNOFF PASS with 29 checks passing, and the top's
  (top_held) SIGNOFF PASS with 30.
- The project's own checks on both final layouts, each seen to fail on its
  bad inputs and run by `make signoff`, pass on that build: flat timing and
  the flat clock tree of both levels, the shares, the routed utilization
  and floorplan targets, the gate-level shift, reset and BIST simulations
  on both final netlists (the BIST fault case fails as it must), the
  kit's density rules, TopMetal2 spacing, the partition-edge band, the
  stricter antenna deck (30 markers, all with a ratio under 220) and the
  fill bound at both levels.
- The hand-off views (`make handoff`) with their read-back, HANDOFF CHECK
  PASS with the largest port difference 51 ps, and its three bad inputs
  (run record Hand-off views).

Open:
- The lagged-carrier case: when the other carrier of a partition reaches
  its midamble event just before a window closes, its first half runs
  first. At the down-converter's rate the burst still finishes within
  1,300 cycles, but at the bench's fastest feed it takes 6,565 cycles
  against 3,000 (Kaikoura-RXEQ specification, Lagged carriers). `make
  bench-lag` fails on it, it stands in signoff/pending, and the RTL is
  unchanged.
- The partition holds 36,521 cells against 17,000 planned (8 lanes).
- The top's setup margin is +0.107 ns (+0.051 ns with grounded fill). Its
  worst path runs along the strip through 14 repeaters, and the ECO's
  reroute took about 0.12 ns from it.
- Sign-off reads the partitions as black boxes at the top, so the spacing
  between the top's wires and the partitions' fill in the edge strips is
  held by `make check-edge` alone.
- Weaknesses found and not yet answered:
  - The constraints source the sign-off command's own `sdc.tcl` for the
    mean register arrival, which the chip team needs beside them.
  - The kit's rule table gives 2.0 um and 0.6 um for MFil_a1 and MFil_b,
    while its decks check 1.0 um and 0.42 um. Our fill pieces rely on the
    decks' values.
  - The top's timing abstract has no input-slew dependence and no on-chip
    variation split.
  - The plan gives `m_sb_tuser` 4 bits, where the interface notes and the
    design have 7.
  - The ECO holds each minimum-area patch of a held net as the layer's
    width 0.57 um either side of its point, because Tcl cannot read a
    patch's extent. Sign-off's routing and DRC checks found nothing beside
    those patches in top_held.

RTL freeze is declared at commit e77790f, and the RTL has not changed since
commit 9bff5ed. From here an RTL change needs a reason from a report, a
review or a failing test, written in its commit and in runs/.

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
  rate and at the down-converter's rate. It fails while the first misses.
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
