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
sign-off run top_rel12b, with the partitions shown as their abstracts.

## Release 1.2

Release 1.2 is declared with this README, on the layout built at commit
bab9f23. Release 1.1 (commit 7fd9a76) is the one before it. Four faults were found in 1.1:
a window close lost when one antenna runs ahead into the next slot,
midamble events from one antenna after the other stream stops, `aresetn`
clearing the transfer's write flag while the `clk` side may be taking the
write, and a `scan_en` that no mode timed (run record Faults after release
1.1). Each is mended at its cause, with a bench case or check that fails
on release 1.1, and both levels were laid out again.

The new layout gives SIGNOFF PASS in the whole sign-off runs of both levels
(part_rel12b with 29 checks, top_rel12b with 30) and in `signoff run
--release` at both levels (30 and 31 checks). It was made by `make
signoff` in a clean checkout, carried on from the stage that changed after
each fix, with the last run at commit bab9f23 (run record Sign-off of the
new layout). Every own check of that run passes. The first build of the
layout missed the flat clock skew (0.753 ns against 0.7 ns), and the
partition's ECO now balances its register tree against the gated branches
(run record Flat clock skew of the new layout). `make handoff` built and
read back the views of this layout, and `make handoff-compare` holds the
top's abstract to release 1.0's.

What changed since release 1.1:
- A carrier's midamble event and window close are judged slot by slot
  (Kaikoura-RXEQ specification, Capture). The interface states how far
  the two streams of a carrier may run apart (antenna 0 up to 64 sample
  periods ahead, antenna 1 up to 7) and what a stream that stops does.
  While a stream is two slots behind, the carrier's level is 0, so a half
  that waits for samples cannot read a later slot's.
- `xfer_write` has no reset, so `aresetn` no longer changes a field that
  the `clk` side reads between `aclk` edges.
- `shift` leaves `scan_en` free at both levels, so its 20 ns budget is
  timed in sign-off and in the flat check.
- The latency limit and the no-drop rule are stated for the feed that they
  hold for: the streams of each partition fed at one rate, each within 16
  samples of the others. A carrier fed much faster than the other carrier
  of its partition can have a burst dropped and counted in `DROP_COUNT`
  (Kaikoura-RXEQ interface, Sample stream).
- The top's grid stitch stops at the core's top edge, which the taller
  partition now meets (TopVia2 spacing).
- The partition's ECO delays its register tree at the root in its second
  round, so that the registers' clock arrival spreads by at most 0.6 ns
  inside the partition. It also steps down a hold delay cell that stands
  on a setup path while hold keeps 0.1 ns through it.

## Targets and results

The figures come from the last `make signoff` of the new layout at commit
bab9f23 (runs part_rel12b and top_rel12b in the run table, and the
sign-off figures table, both under runs/). Timing is at the slow corner (1.08 V,
125 C) with 5% OCV and 0.26 ns setup uncertainty, from extracted parasitics
of the routed layouts. These parasitics leave out the metal fill, whose
effect is bounded by `make fill-timing` (last row).

| target | specification | measured | source |
|---|---|---|---|
| core clock | 115 MHz (8.695 ns) | partition +0.118 ns; top +0.231 ns | part_rel12b, top_rel12b |
| hold | no miss at any corner | partition +0.054 ns; top +0.049 ns | part_rel12b, top_rel12b |
| burst latency after window close | at most 3,000 cycles, with the streams of each partition fed at one rate, each within 16 samples of the others | 1,361 cycles in the workload run, whose lagged-carrier phase runs at the fastest feed (8 lanes); 1,249 cycles with 16 lanes (`make bench-lanes16` on the RTL of release 1.2, and sign-off's extra bench run of top_rel12b); the lag sweep on the new RTL at most 1,370 at the bench rate and 1,302 at the down-converter's rate | bench, `make bench-lanes16`, `make bench-lag-sweep` |
| antenna skew | antenna 0 up to 64 sample periods ahead, antenna 1 up to 7 | every packet equal to the model and no drop, one carrier fed alone at the fastest rate, with antenna 1 ahead by 64 and 7 and antenna 0 ahead by 0, 15 and 64; the same with carriers 0 and 1 fed together and carrier 1's first half waiting behind carrier 0's, with antenna 0 ahead by 0 and 64 and antenna 1 by 7 on both (worst latency 632 cycles) | `test=paced,skew,stopped,resume_alone`, `make bench-capture` |
| scan enable timing | 20 ns in `shift` | flat worst slack from `scan_en`: setup +25.690 ns (slow), hold +0.391 ns (fast) | `make checks`, `slack` |
| soft bits against the reference model | every bit | equal in every bench run | `bench` (16 of 16 items) |
| mutants | 85% of 30, 70% of 20 in control | top draw 97% (29 of 30) and 75% (15 of 20); partition draw 87% (26 of 30) and 85% (17 of 20) | top_rel12b, part_rel12b |
| line and branch coverage | 90% each | 99.2% lines, 98.4% branches (top); 99.0% and 97.9% (partition) | top_rel12b, part_rel12b |
| partition cells | 17,000 planned, 34,000 locked ceiling | 34,780 synthesized (34,659 without buffers and ties, within the check's 51,000) | part_rel12b |
| partition utilization | 54% within 2 points, after routing | 55.3% (cells 651,123 um2, macros 399,182 um2, core 1,900,472 um2) | part_rel12b |
| partition die area | at most 2,120,000 um2 | 1,956,717 um2 (1,050 x 1,863.54 um) | part_rel12b |
| top die area | at most 10,200,000 um2 | 9,503,038 um2 (4,365.6 x 2,176.8 um, as in release 1.0) | top_rel12b |
| channels between partitions | under 40 um | 30 um | top_rel12b |
| routing | no overflow, no DRC | 0 router violations and DRC clean at both levels | part_rel12b, top_rel12b |
| metal density after fill | 35% to 60% (Metal1 to Metal5) | top: Metal1 40.5%, Metal2 39.7%, Metal3 38.6%, Metal4 44.0%, Metal5 36.3%; 0 markers | `make fill-check` on top_rel12b |
| metal fill pieces | the kit's MFil.a1 and MFil.b under both readings | at least 2.0 um wide and 0.65 um apart on Metal1 to Metal5 | `make check-fill-pieces` |
| IR drop | 0.8% | partition 0.084%, top 0.70% | part_rel12b, top_rel12b |
| decap | at least half the filler area | partition 79.9%, top 90.8% | `make check-shares` |
| spare cells | 1.5% of cell area, reach 150 um | partition 2.09%, 144.2 um; top 6.50%, 143.9 um beside the partitions and 145.0 um in the strip | `make check-shares` |
| clock tree | insertion within 5.1 ns flat, skew 0.7 ns | 3.677 ns and 0.557 ns at the slow corner over 15,489 registers (skew 0.385 ns at the fast corner) | `make checks` |
| scan chains | at most 600 flops | 434 (partition), 231 (top) | `make final-targets` |
| TopMetal2 wide-line spacing (TM2.bR) | 5 um | closest wide pair 6.09 um | `make check-tm2` |
| partition edge band | the kit's fill spacing | 0 pairs under MxFil.c or TM1Fil.c | `make check-edge` |
| metal fill in the timing | bounded | partition: grounded fill takes setup from +0.167 to +0.072 ns; top: from +0.239 to +0.186 ns; hold at the fast corner +0.062 ns with and without it (partition), and from +0.048 to +0.076 ns (top); both PASS | `make fill-timing` |

## Status

Closed:
- Specification, interface notes, design review and integration notes
  (doc/). The scheduling rule of release 1.1 and the faults found after
  it were reviewed like the plan, and the review table names the test for
  each finding.
- Full-size RTL of every unit, the reference model with its decode check,
  the generated cases and the self-checking testbench. The 12 bench runs of
  sign-off pass at 8 lanes, and the workload also passes at 16 lanes.
- The capture and transfer faults found after release 1.1, each with a
  bench case that fails on release 1.1's RTL and passes now (`make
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
- Sign-off of release 1.2: part_rel12b and top_rel12b give SIGNOFF PASS,
  and `signoff run --release` passes at both levels on the same build.
- The project's own checks on both final layouts, each seen to fail on its
  bad inputs and run by `make signoff`: flat timing with the scan enable,
  the shares, the routed utilization and floorplan targets, the gate-level
  shift, reset and BIST simulations, the kit's density rules, the fill
  pieces, TopMetal2 spacing, the partition-edge band, the stricter antenna
  deck and the fill bound at both levels. All of them pass on release
  1.2's layout.
- The hand-off views (`make handoff`) with their read-back: stand-alone
  SDCs read back where the sign-off command's files cannot be seen, LEFs
  with antenna figures, and the top's abstract held to release 1.0's
  (`make handoff-compare`).

Open:
- The partition holds 34,780 cells against 17,000 planned (8 lanes).
- Sign-off reads the partitions as black boxes at the top, so the spacing
  between the top's wires and the partitions' fill in the edge strips is
  held by `make check-edge` alone.
- Weaknesses found and not yet answered:
  - With every metal fill shape grounded, the partition keeps 0.072 ns of
    setup on its worst path (0.166 ns in the first build of this layout),
    although the fill keeps clear of that path's nets.
  - The tree builder's register tree alone spreads by 0.55 ns at the slow
    corner, and the balance against the gated branches is set only after
    routing, by the ECO's root delay.
  - The reference model applies the midamble event and window close as
    release 1.1 did, so the skew and stopped cases are generated with the
    streams in step and the bench applies the lead or the stop.
  - The run that leads one antenna with both carriers of a partition fed
    (`skew_pair`) runs in `make bench-capture` only, not in sign-off's
    bench, and only with carrier 1 one period behind carrier 0. It was
    added after the sign-off of release 1.2, on the same RTL.
  - The bound check on the transfer fields runs in `make bench-capture`
    only, because sign-off's bench may not bind into the design.
  - The top's timing abstract has no input-slew dependence and no on-chip
    variation split. Its `clk` insertion lies 0.07 ns below the flat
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
  - The twelve bench runs take about 31 to 45 s against sign-off's 40 s
    on this machine, depending on its load.
  - The stall run's check of a carrier B burst dropped at its next
    midamble covers carrier B alone, with carrier A unfed.

RTL freeze was declared at commit e77790f. Release 1.1 changed the RTL of
the scheduler (rxeq_seq, rxeq_corr, rxeq_part) for the lagged-carrier
miss, and the new layout changes rxeq_capture and rxeq_regs for the faults
above, with the review and run records named above.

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
