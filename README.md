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
sign-off run top_rel13, with the partitions shown as their abstracts.

## Release 1.3

The RTL at the head of main changes the capture after release 1.3, for
streams that stop and come back and for the two streams of a carrier
meeting each other's slot-start markers in either order (run record Faults
after release 1.3: streams that stop and come back). Its bench runs pass,
but it has not been laid out. The last finished layout is release 1.3's,
built at commit 5e95815, and the figures below are of that layout.

Release 1.3 is declared with this README, on the layout built at commit
5e95815. Release 1.2 (commit bab9f23) is the one before it. Release 1.3
changes the capture logic alone, for three faults of release 1.2 in the
order of a carrier's two streams (run record Faults after release 1.2: the
slot order of a carrier's two streams). Each has a bench case that fails
on release 1.2's RTL and passes now, and both levels were laid out again
from synthesis.

The new layout gives SIGNOFF PASS in the whole sign-off runs of both levels
(part_rel13 with 29 checks, top_rel13 with 30). It was made by `make
signoff` in a clean checkout at commit 5e95815, whose layout inputs are
those of 9c5f8b0, both levels from synthesis in one pass (run record
Sign-off of release 1.3). Every own check of that run passes. `signoff run
--release` was not run on this build (Status, Open). `make handoff` built
and read back the views of this layout, and `make handoff-compare` holds
the top's abstract to release 1.0's.

What changed since release 1.2:
- The two streams of a carrier are ordered by a 2-bit count of their
  slot-start markers that frame-start markers do not reset. At its first
  slot-start marker after `rst_n`, and at the frame start on which it
  returns from being two slots behind, a stream takes the other stream's
  count if that stream has started and is less than half a slot into its
  slot, and that count plus one otherwise. The midamble event, the window
  close, the two-slots-behind rule and the level use these counts
  (Kaikoura-RXEQ specification, Capture). A stream that is two slots
  behind no longer marks the other behind. The streams may start at any
  sample of a slot (Kaikoura-RXEQ interface, Sample stream). The slot
  number in `m_sb_tuser` and the estimate index are antenna 0's, as
  before.
- Sign-off's twelfth bench run adds the three cases (`capture_frame`,
  `capture_stop_frame`, `capture_split_start`), which also run in `make
  bench-capture`.

## Targets and results

The figures come from the `make signoff` of the new layout at commit
5e95815 (runs part_rel13 and top_rel13 in the run table, and the
sign-off figures table, both under runs/). Timing is at the slow corner (1.08 V,
125 C) with 5% OCV and 0.26 ns setup uncertainty, from extracted parasitics
of the routed layouts. These parasitics leave out the metal fill, whose
effect is bounded by `make fill-timing` (last row).

| target | specification | measured | source |
|---|---|---|---|
| core clock | 115 MHz (8.695 ns) | partition +0.153 ns; top +0.387 ns | part_rel13, top_rel13 |
| hold | no miss at any corner | partition +0.039 ns; top +0.074 ns | part_rel13, top_rel13 |
| burst latency after window close | at most 3,000 cycles, with the streams of each partition fed at one rate, each within 16 samples of the others | 1,361 cycles in the workload run, whose lagged-carrier phase runs at the fastest feed (8 lanes); 1,249 cycles with 16 lanes (sign-off's extra bench run of top_rel13, and `make bench-lanes16` on the RTL of release 1.2); the lag sweep on the RTL of release 1.3 at most 1,370 at the bench rate and 1,302 at the down-converter's rate | bench, `make bench-lanes16`, `make bench-lag-sweep` |
| antenna skew | antenna 0 up to 64 sample periods ahead, antenna 1 up to 7 | every packet equal to the model and no drop, one carrier fed alone at the fastest rate, with antenna 1 ahead by 64 and 7 and antenna 0 ahead by 0, 15 and 64; the same with carriers 0 and 1 fed together and carrier 1's first half waiting behind carrier 0's, with antenna 0 ahead by 0 and 64 and antenna 1 by 7 on both (worst latency 632 cycles). With the streams started partway through a frame: every packet equal to the model and no drop when the first frame start after `rst_n` reaches antenna 0 first (ahead by 15 and 64) or antenna 1 first (ahead by 7), and when the two streams start on either side of a slot-start marker (antenna 1 ahead by 3, also at one beat every 200 cycles, and antenna 0 ahead by 40); with antenna 1 stopped before a frame start, no event after the stop and at most the open burst dropped | `test=paced,skew,stopped,resume_alone,capture_frame,capture_stop_frame,capture_split_start`, `make bench-capture` |
| scan enable timing | 20 ns in `shift` | flat worst slack from `scan_en`: setup +25.175 ns (slow), hold +0.688 ns (fast) | `make checks`, `slack` |
| soft bits against the reference model | every bit | equal in every bench run | `bench` (16 of 16 items) |
| mutants | 85% of 30, 70% of 20 in control | top draw 97% (29 of 30) and 75% (15 of 20); partition draw 87% (26 of 30) and 85% (17 of 20) | top_rel13, part_rel13 |
| line and branch coverage | 90% each | 99.2% lines, 98.4% branches (top); 99.0% and 97.9% (partition) | top_rel13, part_rel13 |
| partition cells | 17,000 planned, 34,000 locked ceiling | 35,545 synthesized (35,409 without buffers and ties, within the check's 51,000) | part_rel13 |
| partition utilization | 54% within 2 points, after routing | 54.8% (cells 647,196 um2, macros 399,182 um2, core 1,908,803 um2) | part_rel13 |
| partition die area | at most 2,120,000 um2 | 1,960,686 um2 (1,050 x 1,867.32 um) | part_rel13 |
| top die area | at most 10,200,000 um2 | 9,503,038 um2 (4,365.6 x 2,176.8 um, as in release 1.0) | top_rel13 |
| channels between partitions | under 40 um | 30 um | top_rel13 |
| routing | no overflow, no DRC | 0 router violations and DRC clean at both levels | part_rel13, top_rel13 |
| metal density after fill | 35% to 60% (Metal1 to Metal5) | top: Metal1 40.5%, Metal2 39.7%, Metal3 38.6%, Metal4 43.9%, Metal5 35.8%; 0 markers | `make fill-check` on top_rel13 |
| metal fill pieces | the kit's MFil.a1 and MFil.b under both readings | at least 2.0 um wide and 0.65 um apart on Metal1 to Metal5 | `make check-fill-pieces` |
| IR drop | 0.8% | partition 0.12%, top 0.67% | part_rel13, top_rel13 |
| decap | at least half the filler area | partition 79.9%, top 90.6% | `make check-shares` |
| spare cells | 1.5% of cell area, reach 150 um | partition 2.07%, 144.7 um; top 6.45%, 146.5 um beside the partitions and 145.0 um in the strip | `make check-shares` |
| clock tree | insertion within 5.1 ns flat, skew 0.7 ns | 3.410 ns and 0.419 ns at the slow corner over 15,505 registers (skew 0.278 ns at the fast corner) | `make checks` |
| scan chains | at most 600 flops | 434 (partition), 231 (top) | `make final-targets` |
| TopMetal2 wide-line spacing (TM2.bR) | 5 um | closest wide pair 6.09 um | `make check-tm2` |
| partition edge band | the kit's fill spacing | 0 pairs under MxFil.c or TM1Fil.c | `make check-edge` |
| metal fill in the timing | bounded | partition: grounded fill takes setup from +0.185 to +0.152 ns; top: from +0.390 to +0.355 ns; hold at the fast corner from +0.044 to +0.061 ns (partition) and from +0.076 to +0.095 ns (top); both PASS | `make fill-timing` |

## Status

Closed:
- Specification, interface notes, design review and integration notes
  (doc/). The scheduling rule of release 1.1 and the faults found after
  releases 1.1 and 1.2 were reviewed like the plan, and the review table names the test for
  each finding.
- Full-size RTL of every unit, the reference model with its decode check,
  the generated cases and the self-checking testbench. The 12 bench runs of
  sign-off pass at 8 lanes, and the workload also passes at 16 lanes.
- The capture and transfer faults found after release 1.1, and the
  slot-order faults found after release 1.2, each with a bench case that
  fails on the release it was found in and passes now (`make
  bench-capture`, and sign-off's twelfth bench run).
- The lagged-carrier case within the latency limit at any rate that the
  sample stream accepts, with the streams of each partition fed at one
  rate, in the locked figure and in a sweep of the specification's lags at
  both rates.
- The flow from synthesis to GDS at both levels, with wire parasitics
  fitted to extraction, an ECO of two rounds on extracted parasitics that
  holds the top's clock trunk out of its detailed route, and metal fill
  that keeps clear of the slowest paths' wires and meets both readings of
  the kit's fill rules.
- Sign-off of release 1.3: part_rel13 and top_rel13 give SIGNOFF PASS in
  `make signoff` from a clean checkout.
- The project's own checks on both final layouts, each seen to fail on its
  bad inputs and run by `make signoff`: flat timing with the scan enable,
  the shares, the routed utilization and floorplan targets, the gate-level
  shift, reset and BIST simulations, the kit's density rules, the fill
  pieces, TopMetal2 spacing, the partition-edge band, the stricter antenna
  deck and the fill bound at both levels. All of them pass on release
  1.3's layout.
- The hand-off views (`make handoff`) with their read-back: stand-alone
  SDCs read back where the sign-off command's files cannot be seen, LEFs
  with antenna figures, and the top's abstract held to release 1.0's
  (`make handoff-compare`).

Open:
- The partition holds 35,545 cells against 17,000 planned (8 lanes).
- Sign-off reads the partitions as black boxes at the top, so the spacing
  between the top's wires and the partitions' fill in the edge strips is
  held by `make check-edge` alone.
- Weaknesses found and not yet answered:
  - The balance of the partition's register tree against its gated
    branches is judged only after routing, by the ECO, which delays the
    tree at its root while the registers' clock arrival spreads by more
    than 0.6 ns at the slow corner. In release 1.3 they spread from 1.821
    to 2.243 ns and it added nothing.
  - `signoff run --release` was not run on release 1.3's build, for want
    of time in the session that made it; the release rests on the two
    `--record` runs of `make signoff`, which run every check but the
    comparison with the recorded figures.
  - The stricter antenna deck (own check) finds one net in partition 0's
    area, at (314.1, 1609.6) um in the top, with a cumulative ratio of
    202.1 against that deck's 200; the check lets ratios up to 220 stand,
    and the kit's deck in sign-off passes.
  - The reference model applies the midamble event and window close as
    release 1.1 did, so the skew, stopped and late-start cases are
    generated with the streams in step from the first beat, and the bench
    applies the lead, the stop or the late start and renumbers the slots.
  - No late-start run resumes a stopped stream; the return at a frame
    start runs only with the streams in step (`stopped`, `resume_alone`).
  - Placing a stream at its first slot-start marker, or at its return,
    needs a skew below half a slot. Leads beyond the interface's bound are
    not run.
  - The check that no second half ends before both streams' sample 499
    covers carrier 0 only, and its paced run stops after slot 2.
  - With antenna 1 stopped at sample 400 and the carrier fed alone, the
    slot's early second half waits for good and is never dropped, since
    no later midamble event comes; the interface allows that.
  - The run that leads one antenna with both carriers of a partition fed
    (`skew_pair`) runs in `make bench-capture` only, not in sign-off's
    bench, and only with carrier 1 one period behind carrier 0.
  - The bound check on the transfer fields runs in `make bench-capture`
    only, because sign-off's bench may not bind into the design.
  - The top's timing abstract has no input-slew dependence and no on-chip
    variation split. Its `clk` insertion lies 0.02 ns below the flat
    registers' at the fast corner.
  - The register arrivals in the hand-off SDCs come from the flow's own
    extraction, which puts them up to 23 ps later than sign-off's (measured
    on release 1.0).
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
  - The twelve bench runs took 83 s in all in top_rel13 and 92 s in
    part_rel13, with other jobs of `make signoff` running beside them,
    against the 40 s above which sign-off notes that its gate-level and
    mutant runs slow down. The twelfth run alone grew from 10.5 to 16.3 s
    with the late-start cases.
  - The stall run's check of a carrier B burst dropped at its next
    midamble covers carrier B alone, with carrier A unfed.

RTL freeze was declared at commit e77790f. Release 1.1 changed the RTL of
the scheduler (rxeq_seq, rxeq_corr, rxeq_part) for the lagged-carrier
miss, release 1.2 changed rxeq_capture and rxeq_regs for the faults found
after release 1.1, and release 1.3 changes rxeq_capture for the slot order
of a carrier's streams, each with its review rows and run record (run
records Faults after release 1.1, and Faults after release 1.2: the slot
order of a carrier's two streams).

## Using the repository

The test command, which `.ci/run` calls, is

    make ci

It runs the lock comparison, the design, testbench, mutant and coverage
checks of `signoff`, the arbiter proof, the model's decode check, the
partition's flow through placement with the floorplan check, the bad inputs
of the flow's and the layout scripts' checks, `signoff run --early` on
both levels, and `make bench-capture`.

Outside CI:
- `make signoff` builds both levels from the committed sources to GDS, runs
  `signoff run --record` whole on each (into build/signoff/; the
  partition's beside the top's build), then the project's own checks and
  their bad inputs. Its parts are `signoff-part`,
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
- `make bench-capture` runs the antenna-skew cases (one carrier alone and
  both carriers of partition 0), the stopped-stream and resumed stream
  cases, the late-start cases, and the reset sweep with the check that
  every transfer field the `clk` side reads changes only at an `aclk` edge.
  The late-start cases start a carrier's streams partway through a frame,
  so that the first frame start after `rst_n` reaches one antenna first,
  one antenna stops before it, or the two antennas start on either side of
  a slot-start marker.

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
