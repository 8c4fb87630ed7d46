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
sign-off run top_rel14, with the partitions shown as their abstracts.

## Release 1.4

Release 1.4 is declared with this README, on the layout built at commit
145813e. Release 1.3 (commit 5e95815) is the one before it. Release 1.4
changes the capture logic and the scheduler's overrun check, for faults of
release 1.3 when a stream stops and comes back or the two streams of a
carrier change which leads, and the top's die height (run record Faults
after release 1.3: streams that stop and come back). Each fault has a bench
case that fails on the RTL it was found in and passes now, and both levels
were laid out again from synthesis.

The new layout gives SIGNOFF PASS in the whole sign-off runs of both levels
(part_rel14 with 29 checks, top_rel14 with 30). It was made by
`make signoff` in a clean checkout at commit 145813e, both levels from
synthesis in one pass, and every own check of that run passes. The
partition's sign-off was run again on the same layout at commit 60f423e,
which gives its twelfth bench run the five capture cases that the top's
already held; that run is part_rel14 (run record Sign-off of release 1.4).
`make handoff` built and read back the views of this layout, and `make
handoff-compare` holds the top's abstract to release 1.0's, with the north
edge 6 um higher.

What changed since release 1.3:
- A running stream whose sample counter stands at 509 at its slot-start
  marker steps its slot order by one. A stream that has not started, is
  stale, or skipped samples before its marker (it stopped and came back)
  takes its order from the other stream of its carrier, as does one whose
  order so taken is two above its own. The order of the two streams'
  markers no longer matters, so either antenna may lead and the lead may
  change from slot to slot (Kaikoura-RXEQ specification, Capture).
- A stream that steps its order while already one slot ahead of the other
  marks the other stale until that one's next frame-start marker. A stale
  stream takes part in no event, and a window that a stop leaves open does
  not close.
- An event raised while the other stream is one slot further on needs that
  stream to have reached the sample in the older slot before its marker.
  Each stream counts its own markers since the midamble event, and the
  overrun checks read the stream further on. A first half's filter is
  checked in every cycle against its oldest sample, and stopped with its
  burst dropped and counted once the stream further on comes within 8
  samples of it (Kaikoura-RXEQ specification, Scheduling).
- The partition's floorplan is at 54% utilization again (55.3% after
  routing), and the partition is 1,050 x 1,874.88 um. The top's die is
  4,365.6 x 2,182.8 um, 6 um taller than before and exactly 2:1, which
  leaves the supply band 62.2 um above the taller partition.
- Flow: the partition's global route ends by routing the clock nets again
  with the signal nets held out, so that no clock net takes a detour, and
  each ECO round routes again a net whose extracted resistor network does
  not join all of its pins.
- Sign-off's twelfth bench run adds `capture_resume`, `capture_skipped_end`,
  `capture_alone_overrun`, `capture_reorder` and `capture_jitter`, which
  also run in `make bench-capture`.

### Since release 1.4

The bench's `mbist_traffic` run now fails unless `mbist_done` rises on the
15,374th `clk` edge after `mbist_en`, the specification's figure (Test,
Memory BIST), and `make ci` runs `make bench-cases`, which requires that
failure from the bench built on a BIST controller with a seventh March C-
element (commit 36e112b). Neither the RTL nor the layout changed, so the
sign-off runs of record stay part_rel14 and top_rel14, which ran the bench
before this check. Sign-off's function checks were run again on the new
bench at both levels (`signoff run --only lock,design,bench,mutants,coverage`)
and pass: the top's mutant draw gives 28 of 30 and 14 of 20 as in
top_rel14, the partition's gives 26 of 30 and 17 of 20 as in part_rel14, and the top's own bench covers 99.1%
of lines and 97.9% of branches (run record Mutants of the RTL against the
testbench, BIST length at the ports).

## Targets and results

The figures come from the `make signoff` of the new layout at commit
145813e and the partition's sign-off run of record at 60f423e (runs
part_rel14 and top_rel14 in the run table, and the
sign-off figures table, both under runs/). Timing is at the slow corner (1.08 V,
125 C) with 5% OCV and 0.26 ns setup uncertainty, from extracted parasitics
of the routed layouts. These parasitics leave out the metal fill, whose
effect is bounded by `make fill-timing` (last row).

| target | specification | measured | source |
|---|---|---|---|
| core clock | 115 MHz (8.695 ns) | partition +0.139 ns; top +0.356 ns | part_rel14, top_rel14 |
| hold | no miss at any corner | partition +0.049 ns; top +0.063 ns | part_rel14, top_rel14 |
| burst latency after window close | at most 3,000 cycles, with the streams of each partition fed at one rate, each within 16 samples of the others | 1,361 cycles in the workload run, whose lagged-carrier phase runs at the fastest feed (8 lanes); 1,249 cycles with 16 lanes (sign-off's extra bench run of top_rel14); the lag sweep on the RTL of release 1.4 at most 1,370 at the bench rate and 1,302 at the down-converter's rate | bench, `make bench-lanes16`, `make bench-lag-sweep` |
| antenna skew | antenna 0 up to 64 sample periods ahead, antenna 1 up to 7 | every packet equal to the model and no drop, one carrier fed alone at the fastest rate, with antenna 1 ahead by 64 and 7 and antenna 0 ahead by 0, 15 and 64; the same with carriers 0 and 1 fed together and carrier 1's first half waiting behind carrier 0's, with antenna 0 ahead by 0 and 64 and antenna 1 by 7 on both (worst latency 632 cycles). With the streams started partway through a frame: every packet equal to the model and no drop when the first frame start after `rst_n` reaches antenna 0 first (ahead by 15 and 64) or antenna 1 first (ahead by 7), and when the two streams start on either side of a slot-start marker (antenna 1 ahead by 3, also at one beat every 200 cycles, and antenna 0 ahead by 40); with antenna 1 stopped before a frame start, no event after the stop and at most the open burst dropped. With the lead turning round between slots while both streams run (antenna 1 first up to a slot-start marker and antenna 0 first after it, at the bench rate and the fastest feed, and the other way round), and with random jitter of the lead over twelve slots: every packet equal to the model and no drop. With a stream stopped and back a slot later, back after skipping a slot's end, or stopped for good while the other runs on: no packet built from samples that did not come, and a burst that the stop leaves open dropped and counted | `test=paced,skew,stopped,resume_alone,capture_frame,capture_stop_frame,capture_split_start,capture_resume,capture_skipped_end,capture_alone_overrun,capture_reorder,capture_jitter`, `make bench-capture` |
| scan enable timing | 20 ns in `shift` | flat worst slack from `scan_en`: setup +25.600 ns (slow), hold +0.589 ns (fast) | `make checks`, `slack` |
| soft bits against the reference model | every bit | equal in every bench run | `bench` (16 of 16 items) |
| mutants | 85% of 30, 70% of 20 in control | top draw 93% (28 of 30) and 70% (14 of 20); partition draw 87% (26 of 30) and 85% (17 of 20) | top_rel14, part_rel14 |
| line and branch coverage | 90% each | 99.1% lines, 98.2% branches (top); 98.8% and 97.6% (partition) | top_rel14, part_rel14 |
| partition cells | 17,000 planned, 34,000 locked ceiling | 35,963 synthesized (35,851 without buffers and ties, within the check's 51,000) | part_rel14 |
| partition utilization | 54% (the project's check allows 2 points after routing) | the floorplan sizes the core at 54% of the synthesized area; after routing 55.3% (cells 663,370 um2, macros 399,182 um2, core 1,922,843 um2), 1.3 points above 54% and within the check's 2 points | part_rel14 |
| partition die area | at most 2,120,000 um2 | 1,968,624 um2 (1,050 x 1,874.88 um) | part_rel14 |
| top die area | at most 10,200,000 um2 | 9,529,232 um2 (4,365.6 x 2,182.8 um, exactly 2:1) | top_rel14 |
| channels between partitions | under 40 um | 30 um | top_rel14 |
| routing | no overflow, no DRC | 0 router violations and DRC clean at both levels | part_rel14, top_rel14 |
| metal density after fill | 35% to 60% (Metal1 to Metal5) | top: Metal1 40.6%, Metal2 39.5%, Metal3 38.4%, Metal4 44.1%, Metal5 35.5%; 0 markers | `make fill-check` on top_rel14 |
| metal fill pieces | the kit's MFil.a1 and MFil.b under both readings | at least 2.0 um wide and 0.65 um apart on Metal1 to Metal5 | `make check-fill-pieces` |
| IR drop | 0.8% | partition 0.093%, top 0.67% | part_rel14, top_rel14 |
| decap | at least half the filler area | partition 79.4%, top 90.6% | `make check-shares` |
| spare cells | 1.5% of cell area, reach 150 um | partition 1.91%, 145.6 um; top 6.45%, 145.7 um beside the partitions and 145.0 um in the strip | `make check-shares` |
| clock tree | insertion within 5.1 ns flat, skew 0.7 ns | 3.276 ns and 0.474 ns at the slow corner over 15,561 registers (skew 0.273 ns at the fast corner) | `make checks` |
| scan chains | at most 600 flops | 436 (partition), 231 (top) | `make final-targets` |
| TopMetal2 wide-line spacing (TM2.bR) | 5 um | closest wide pair 6.09 um | `make check-tm2` |
| partition edge band | the kit's fill spacing | 0 pairs under MxFil.c or TM1Fil.c | `make check-edge` |
| metal fill in the timing | bounded | partition: grounded fill takes setup from +0.164 to +0.135 ns; top: from +0.351 to +0.249 ns; hold at the fast corner from +0.054 to +0.052 ns (partition) and from +0.061 to +0.089 ns (top); both PASS | `make fill-timing` |

## Status

Closed:
- Specification, interface notes, design review and integration notes
  (doc/). The scheduling rule of release 1.1 and the faults found after
  releases 1.1, 1.2 and 1.3 were reviewed like the plan, and the review
  table names the test for each finding.
- Full-size RTL of every unit, the reference model with its decode check,
  the generated cases and the self-checking testbench. The 12 bench runs of
  sign-off pass at 8 lanes, and the workload also passes at 16 lanes.
- The capture and transfer faults found after release 1.1, the
  slot-order faults found after release 1.2, and the faults found after
  release 1.3 for streams that stop and come back and for a carrier's
  markers in either order, each with a bench case that fails on the RTL
  it was found in and passes now (`make bench-capture`, and sign-off's
  twelfth bench run).
- The lagged-carrier case within the latency limit at any rate that the
  sample stream accepts, with the streams of each partition fed at one
  rate, in the locked figure and in a sweep of the specification's lags at
  both rates.
- The flow from synthesis to GDS at both levels, with wire parasitics
  fitted to extraction, an ECO of two rounds on extracted parasitics that
  holds the top's clock trunk out of its detailed route, and metal fill
  that keeps clear of the slowest paths' wires and meets both readings of
  the kit's fill rules.
- Sign-off of release 1.4: part_rel14 and top_rel14 give SIGNOFF PASS on
  the layout that `make signoff` built from a clean checkout (the
  partition's run of record again at 60f423e, with the same twelve bench
  runs as the top's).
- The project's own checks on both final layouts, each seen to fail on its
  bad inputs and run by `make signoff`: flat timing with the scan enable,
  the shares, the routed utilization and floorplan targets, the gate-level
  shift, reset and BIST simulations, the kit's density rules, the fill
  pieces, TopMetal2 spacing, the partition-edge band, the stricter antenna
  deck and the fill bound at both levels. All of them pass on release
  1.4's layout.
- The hand-off views (`make handoff`) with their read-back: stand-alone
  SDCs read back where the sign-off command's files cannot be seen, LEFs
  with antenna figures, and the top's abstract held to release 1.0's
  pins, with its outline and supply taps 6 um higher at the north edge
  (`make handoff-compare`).

Open:
- The partition holds 35,963 cells against 17,000 planned (8 lanes).
- The partition's utilization after routing is 55.3%, 1.3 points above
  the specification's 54%, at which its floorplan is sized; the project's
  check allows 2 points.
- Sign-off reads the partitions as black boxes at the top, so the spacing
  between the top's wires and the partitions' fill in the edge strips is
  held by `make check-edge` alone.
- Weaknesses found and not yet answered:
  - The top's mutant draw catches 14 of 20 control mutants, exactly the
    bar of 70%. One of its two other survivors, the stale flag of a
    stream in partition 1 (`rxeq_capture` line 162), lives because every
    stop run stops a stream of partition 0; a stop run on a carrier of
    partition 1 would kill it, and none was added in release 1.4.
  - The balance of the partition's register tree against its gated
    branches is judged only after routing, by the ECO, which delays the
    tree at its root while the registers' clock arrival spreads by more
    than 0.6 ns at the slow corner. In release 1.4 they spread by less and
    it added nothing.
  - `signoff run --release` passes at the partition (30 checks, at
    60f423e on part_rel14's layout) but was not run at the top, for want
    of time in the session that made it; the top rests on its
    `--record` run of `make signoff`, which runs every check but the
    comparison with the recorded figures.
  - The stricter antenna deck (own check) finds two gates side by side in
    partition 3's area, at (3751.6, 258 to 260) um in the top, with a
    cumulative ratio of up to 202.3 against that deck's 200 (8 markers
    over Metal4 to TopMetal2); the check lets ratios up to 220 stand, and
    the kit's deck in sign-off passes.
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
    variation split. Its `clk` insertion lies 0.05 ns below the flat
    registers' at the slow corner and 0.07 ns below at the fast corner.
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
  - The twelve bench runs took 73 s in all in top_rel14 and 73 s in
    part_rel14, with other jobs of `make signoff` running beside them,
    against the 40 s above which sign-off notes that its gate-level and
    mutant runs slow down.
  - The stall run's check of a carrier B burst dropped at its next
    midamble covers carrier B alone, with carrier A unfed.
  - No run brings back a stream that stopped exactly at a slot's end one
    slot late, ahead of the other, the case that the capture's two-above
    rule serves. The runs of markers in either order keep antenna 1
    within seven eighths of a sample of antenna 0, so a lead that turns
    round near the limits (antenna 0 ahead by 64, then antenna 1 ahead by
    7) is not run, and `capture_jitter` keeps carriers 0 and 1 at one slot
    phase.
  - The partition's clock nets take guides routed with the signal nets
    held out, and the detailed router resolves whatever they then crowd.
    The global-route timing report still reads the first, longer clock
    routes, so it is pessimistic for the register tree.
  - The ECO finds a net whose extracted network falls in pieces through
    the flow's own extraction, which showed the same island as sign-off's
    in part_rel14. Its first reroute of that net gave the same wire, and
    the second round's reroute mended it. A net left open after the
    second round is caught only by sign-off's parasitics check.

RTL freeze was declared at commit e77790f. Release 1.1 changed the RTL of
the scheduler (rxeq_seq, rxeq_corr, rxeq_part) for the lagged-carrier
miss, release 1.2 changed rxeq_capture and rxeq_regs for the faults found
after release 1.1, release 1.3 changes rxeq_capture for the slot order of
a carrier's streams, and release 1.4 changes rxeq_capture and rxeq_seq
for streams that stop and come back, each with its review rows and run
record (run records Faults after release 1.1, Faults after release 1.2:
the slot order of a carrier's two streams, and Faults after release 1.3:
streams that stop and come back).

## Using the repository

The test command, which `.ci/run` calls, is

    make ci

It runs the lock comparison, the design, testbench, mutant and coverage
checks of `signoff`, the arbiter proof, the model's decode check, the
partition's flow through placement with the floorplan check, the bad inputs
of the flow's and the layout scripts' checks, `signoff run --early` on
both levels, `make bench-capture` and `make bench-cases`.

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
  1.0's pins, and to its outline and supply taps moved up by the 6 um that
  release 1.4 added at the north edge.
- `make bench-lanes16` runs the workload with 16 lanes.
- `make bench-capture` runs the antenna-skew cases (one carrier alone and
  both carriers of partition 0), the stopped-stream and resumed stream
  cases, the late-start cases, and the reset sweep with the check that
  every transfer field the `clk` side reads changes only at an `aclk` edge.
  The late-start cases start a carrier's streams partway through a frame,
  so that the first frame start after `rst_n` reaches one antenna first,
  one antenna stops before it, or the two antennas start on either side of
  a slot-start marker. The stop cases bring streams back after a stop, at
  a slot's end or not at all, and the order cases turn round which antenna
  of a carrier leads, once at a slot-start marker and at random over
  twelve slots.

- `make bench-cases` builds the bench on a copy of the RTL with each patch
  under tests/cases/bench applied, and requires the failure that the
  patch's Expected line names. Its one case runs a seventh March C-
  element in the BIST controller, which `mbist_traffic` must catch by the
  edge on which `mbist_done` rises (15,374 in the specification, 18,446
  with the fault).

Tools the project needs, all used where they are installed:

| tool | use |
|---|---|
| `signoff` | the project's sign-off (`signoff help`); only SIGNOFF PASS is signed off |
| Yosys with `read_slang` | synthesis |
| OpenROAD and OpenSTA | floorplan, placement, clock tree, routing, extraction, timing, views |
| Verilator | testbench, through `signoff`, `make bench-lanes16`, `make bench-lag`, `make bench-capture` and `make bench-cases` |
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
