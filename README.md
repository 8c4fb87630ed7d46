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

The pictures are drawn by `flow/picture.py` from the routed top (top_final,
commit 65e8b3d; partitions shown as their abstracts) and the routed
partition (part_eco, commit 3713bbb), both named in runs/runs.csv.

## Targets and results

Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and 0.26 ns setup
uncertainty, from extracted parasitics of the routed layouts. The
partition's figures are from its whole sign-off run (build/signoff/rxeq_part,
part_eco, recorded in runs/signoff.csv); the top's from its own (top_final),
which times the partitions through their views.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 115 MHz (8.695 ns) | partition +0.098 ns; top +1.006 ns | part_eco, top_final |
| hold | no miss at any corner | partition +0.051 ns; top +0.028 ns (fast) | part_eco, top_final |
| burst latency after window close | at most 3,000 cycles | 312 cycles (8 lanes), 201 (16 lanes) | bench `+test=workload`, `make bench-lanes16` |
| soft bits against the reference model | every bit | equal in every bench run | `signoff --only bench` (16 of 16 items) |
| mutants | 85% of 30, 70% of 20 in control | top draw 93% (28 of 30) and 75% (15 of 20) in CI; the partition's own draw 83% (25 of 30) and 85% (17 of 20) | CI, part_eco |
| line and branch coverage | 90% each | 99.1% lines, 98.1% branches | CI (runs/coverage.rst) |
| partition cells | 17,000 planned, 34,000 locked ceiling | 36,521 (8 lanes) | part_final |
| top cells | 11,000 planned, 22,000 locked ceiling | 9,386 | top_final |
| partition utilization | 54% | 52.9% placed, 57.9% routed (tree, repair, SRAM output buffers, spares) | part_eco |
| routing | no overflow, no DRC | 0 overflow and 0 router markers at both levels; the partition passes sign-off's routing and DRC checks | part_eco, top_final |
| clock tree | insertion within 5.1 ns flat, skew 0.7 ns | 3.58 ns and 0.67 ns at the slow corner, partition registers included | top_final |
| decap | at least half the filler area | 77.8% (partition), 89.2% (top) | part_eco, top_final |
| spare cells | 1.5% of cell area, reach 150 um | partition 1.92%, 144.6 um; top 3.98%, 151.5 um in the strip | part_eco, top_final |
| outline | about 2:1 | 4,365.6 x 2,116.3 um (2.06:1) | top_final |
| channels between partitions | under 40 um | 30 um | top_final |
| scan chains | at most 600 flops | 432 (partition), 231 (top); every partition chain shifts at gate level | part_final, top_final |
| TopMetal2 wide-line spacing (TM2.bR) | 5 um | closest pair 20 um, no violation | top_final |
| merge bounded wait | proved | proved by k-induction; a broken copy fails | `formal/run.sh` |

## Status

Closed:
- Specification, interface notes and design review (doc/).
- Full-size RTL of every unit, the reference model with its decode check,
  the generated cases, and the self-checking testbench. All 12 bench runs
  pass at 8 lanes, and the workload also passes at 16 lanes. Mutants (top
  draw) and coverage are over their bars and run in CI.
- The flow from synthesis to GDS at both levels: scan, the partition's tree
  and the top's H-tree trunk, global and detailed routing, ECO, decap, fill
  cells, density fill, merged GDS, extraction at three corners and timing
  views written one corner a session.
- A whole `signoff run` of the partition (part_eco), recorded in runs/ and
  runs/signoff.csv: SIGNOFF OPEN, with 27 checks passing and only the
  mutant draw open. Setup is met by 0.098 ns and hold by 0.051 ns, with no
  slew miss, no router violation and no DRC marker (runs/part_eco.rst).
- The project's own checks outside sign-off, each seen to fail on its bad
  inputs and run by `make signoff`.

Open (signoff/pending lists each with its figure):
- The design is not signed off. The top's whole run (top_final) passes
  slack, electrical and clocks, but could not read its final netlist,
  because the clock-tree stage named each delay pad and its net alike, and
  its grid check found 150 supply pins of trunk buffers and pads on no net.
  Both are fixed in the clock-tree stage (commit 6f7fd9d) and the top has
  not been rebuilt since. The top's DRC, LVS, routing, gate-level and
  mutant checks had not finished when the run was stopped, so they have no
  verdict yet.
- The partition's own mutant draw catches 25 of 30 (83%, bar 85%). Four
  survivors change no output and one changes only the order in which
  packets leave after a stall, which the specification leaves open
  (runs/mutants.rst), so no test that follows the specification is known
  to catch them.
- The partition is about twice its planned 17,000 cells at 8 lanes, and its
  utilization after routing is 57.9% against the plan's 54%.
- The own checks ran on the final layouts in part only: floorplan shares
  (partition utilization and the top's spare reach fail), TopMetal2 spacing
  (passes) and the partition's gate-level shift (passes). Flat timing and
  the top's gate-level simulations wait for the top's netlist fix, and the
  strict antenna deck on the top's GDS did not finish.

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
