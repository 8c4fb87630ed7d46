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

![Partition after routing: the two ring buffers at the north, burst buffer and survivor store stacked at the west, logic in the south half](runs/rxeq_part_final.png)

The pictures are drawn by `flow/picture.py` from the routed top (top_grid,
commit 38efda2; partitions shown as their abstracts) and the routed
partition (part_eco, commit 3713bbb), both named in runs/runs.csv.

## Targets and results

Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and 0.26 ns setup
uncertainty, from extracted parasitics of the routed layouts. The figures
are from the whole sign-off runs of the partition (part_fill2) and of the
top built on it (top_fill2), both recorded in runs/signoff.csv, and from the
project's own checks on those layouts (runs/top_grid.rst, runs/top_fill.rst).
These runs keep the databases of part_eco (commit 3713bbb) and top_grid
(commit 38efda2 for its flow and 5460201 for its spares) and refill their
GDS files (commit 8d4d0bb).

| target | specification | measured | run |
|---|---|---|---|
| core clock | 115 MHz (8.695 ns) | partition +0.098 ns; top +0.116 ns; flat across both levels +0.098 ns | part_eco, top_grid |
| hold | no miss at any corner | partition +0.051 ns; top +0.020 ns; flat +0.054 ns | part_eco, top_grid |
| burst latency after window close | at most 3,000 cycles | 312 cycles (8 lanes), 201 (16 lanes) | bench `+test=workload`, `make bench-lanes16` |
| soft bits against the reference model | every bit | equal in every bench run | `signoff --only bench` (16 of 16 items) |
| mutants | 85% of 30, 70% of 20 in control | top draw 93% (28 of 30) and 75% (15 of 20); the partition's own draw 87% (26 of 30) and 85% (17 of 20) | top_fill2, part_fill2 |
| line and branch coverage | 90% each | 99.1% lines, 98.5% branches | top_grid (runs/coverage.rst) |
| partition cells | 17,000 planned, 34,000 locked ceiling | 36,521 (8 lanes) | part_eco |
| top cells | 11,000 planned, 22,000 locked ceiling | 9,380 | top_grid |
| partition utilization | 54% | 52.9% placed, 57.9% routed (tree, repair, SRAM output buffers, spares) | part_eco |
| routing | no overflow, no DRC | 0 overflow and 0 router violations at both levels; DRC clean at both levels | part_fill2, top_fill2 |
| metal density after fill | 35% to 60% (Metal1 to Metal5) | top: Metal2 37.3%, Metal3 37.2%, Metal4 43.4%, Metal5 39.5%; no window marker | top_fill2 |
| IR drop | 0.8% | partition 0.064%; top 0.70% (VSS) | part_eco, top_grid |
| clock tree | insertion within 5.1 ns flat, skew 0.7 ns | 3.48 ns and 0.659 ns at the slow corner over 15,413 registers of both levels | top_grid |
| decap | at least half the filler area | 77.8% (partition), 89.2% (top) | part_eco, top_grid |
| spare cells | 1.5% of cell area, reach 150 um | partition 1.92%, 144.6 um; top 7.0%, 147.9 um in the strip and 148.3 um beside the partitions | part_eco, top_grid |
| outline | about 2:1 | 4,365.6 x 2,116.3 um (2.06:1) | top_grid |
| channels between partitions | under 40 um | 30 um | top_grid |
| scan chains | at most 600 flops | 432 (partition), 231 (top); every chain shifts at gate level | part_eco, top_grid |
| TopMetal2 wide-line spacing (TM2.bR) | 5 um | closest wide pair 6.09 um, no violation | top_grid |
| antennas, stricter deck | ratio 220 | 0 markers on the top's GDS | top_grid |
| merge bounded wait | proved | proved by k-induction; a broken copy fails | `formal/run.sh` |

## Status

Closed:
- Specification, interface notes and design review (doc/).
- Full-size RTL of every unit, the reference model with its decode check,
  the generated cases, and the self-checking testbench. All 12 bench runs
  pass at 8 lanes, and the workload also passes at 16 lanes. Mutants (top
  draw) and coverage are over their bars and run in CI.
- The flow from synthesis to GDS at both levels: scan, the partition's tree
  and the top's H-tree trunk, global and detailed routing, a two-round ECO
  that upsizes on extracted parasitics, decap, fill cells, density fill,
  merged GDS, extraction at three corners and timing views written one
  corner a session.
- The partition's whole `signoff run` (part_fill2): SIGNOFF PASS, with 28
  checks passing (runs/top_fill.rst).
- The top's whole `signoff run` on that partition (top_fill2): SIGNOFF PASS,
  with 30 checks passing, among them drc with the kit's density rules, lvs,
  rtl, equiv, IR, gate-level simulation, mutants, slack and levels
  (runs/top_fill.rst). Both levels are signed off.
- The project's own checks on both final layouts, each seen to fail on its
  bad inputs and run by `make signoff`: flat timing and the flat clock tree
  in every mode, gate-level shift, reset and BIST simulations, TopMetal2
  spacing and the stricter antenna deck (0 markers on the final top GDS)
  pass. The kit's density rules pass inside the top's sign-off drc.

Open (the first item stands in signoff/pending with its figure):
- The partition is about twice its planned 17,000 cells at 8 lanes, and its
  utilization after routing is 57.9% against the plan's 54%.
- The parasitics come from the routed databases, which hold no fill. The
  fill between wires lies 0.65 um from them along much of their length, so
  its coupling is not in the timing figures. The partition's setup margin
  is 0.098 ns, and 10% more capacitance in its SPEF turns it to -0.186 ns
  (runs/top_fill.rst).
- The specification leaves open whether a second half must start before its
  window closes (runs/mutants.rst). Whether a pass may start while a
  stalled packet's last words wait is now specified (Kaikoura-RXEQ
  interface, Soft-bit stream).

RTL freeze is declared at commit e77790f. The RTL has not changed since
commit 9bff5ed, and the partition meets timing without an RTL change. From
here an RTL change needs a reason from a report, a review or a failing
test, written in its commit and in runs/.

## Using the repository

The test command, which `.ci/run` calls, is

    make ci

It runs the lock comparison, the design, testbench, mutant and coverage
checks of `signoff`, the arbiter proof, the model's decode check, the
partition's flow through global placement with the floorplan check, the bad
inputs of the flow's and the layout scripts' checks, and `signoff run --early`
on both levels.

Outside CI, `make signoff` builds both levels from the committed sources to
GDS, runs `signoff run` whole on each (into build/signoff/), then the
project's own checks and their bad inputs. Its failures are the next work.

Tools the project needs, all used where they are installed:

| tool | use |
|---|---|
| `signoff` | the project's sign-off (`signoff help`); only SIGNOFF PASS is signed off |
| Yosys with `read_slang` | synthesis |
| OpenROAD and OpenSTA | floorplan, placement, clock tree, routing, timing |
| Verilator | testbench, through `signoff` and `make bench-lanes16` |
| Icarus Verilog | gate-level scan, reset and BIST simulation |
| SymbiYosys with Z3 | the merge arbiter proof |
| Python 3 with NumPy | the reference model and the test-case generator |
| KLayout | GDS merge, density fill, TopMetal2 and antenna checks, the layout picture |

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
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface notes, design review |
| `runs/` | run table and run records |
