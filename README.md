# Kaikoura-RXEQ

Kaikoura-RXEQ equalizes the uplink of eight TETRA carriers received on two
diversity antennas. It filters the 16 sample streams from the digital
down-converter, finds each burst's timing and channel from its training
sequence, runs a 16-state sequence estimator outward from the midamble over
both halves of every burst and sends 6-bit soft bits on one AXI4-Stream port.
Channel estimates, timing and power are readable over AXI4-Lite. It is built
in IHP SG13G2 at 115 MHz as a top level (`rxeq_top`) holding four copies of
one hardened partition (`rxeq_part`) and 18 SRAMs.

![Top level after placement: four partitions under the north supply band, the top's strip with its two SRAMs along the south edge](runs/rxeq_top_place.png)

The picture is drawn by `flow/picture.py` from the placed top (run
top_final in runs/runs.csv); the partitions appear as their abstracts.

## Targets and results

Figures come from the runs named; runs/runs.csv gives the commit of each
flow run, and the bench and mutant figures are from the signoff run on the last testbench commit.
Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and 0.26 ns setup
uncertainty, with estimated wires, so it is an estimate until the routed
layout is extracted.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 115 MHz (8.695 ns) | partition -0.267 ns placed, +0.062 ns after the clock tree, -0.109 ns after repair at global route; top +1.138 ns placed | part_floorplan_corridor, top_final |
| burst latency after window close | at most 3,000 cycles | 312 cycles (8 lanes), 201 (16 lanes) | bench `+test=workload`, `make bench-lanes16` |
| soft bits against the reference model | every bit | equal in every bench run | `signoff --only bench` (15 of 15 items) |
| partition cells | 17,000 planned, 34,000 locked ceiling | 36,525 (8 lanes) | part_abc_min_delay |
| top cells | 11,000 planned, 22,000 locked ceiling | 9,386 | top_final |
| partition utilization | 54% | 52.9% placed, about 57% after the clock tree | part_floorplan_corridor |
| partition global route | no overflow | 0 overflowing edges | part_floorplan_corridor |
| spare-cell reach | at most 150 um | 140 um (partition) | part_floorplan_corridor |
| partition clock tree | insertion within 5.1 ns flat, skew 0.7 ns | 1.83 ns mean insertion (part_clock_tree), 0.41 ns spread of register arrivals (part_floorplan_corridor), slow corner | part_clock_tree, part_floorplan_corridor |
| outline | about 2:1 | 4,365.6 x 2,116.3 um (2.06:1) | top_final |
| channels between partitions | under 40 um | 30 um | top_final |
| scan chains | at most 600 flops | 432 (partition), 231 (top) | part_repair_slew75, top_final |
| merge bounded wait | proved | proved by k-induction; a broken copy fails | `formal/run.sh` |
| mutants | 85% of 30, 70% of 20 in control | 83% and 65% | CI mutants (runs/mutants.rst) |

## Status

Closed:
- Specification, interface notes and design review (doc/).
- Full-size RTL of every unit, the reference model with its decode check,
  the generated cases, and the self-checking testbench. All 11 bench runs
  pass at 8 lanes, and the workload also passes at 16 lanes.
- Constraints for func, shift and mbist at both levels, and the flow through
  placement at both levels on the planned floorplan. `signoff run --early`
  passes its checks at both levels.

Open:
- Mutants: 25 of 30 and 13 of 20 caught, under the bars (signoff/pending).
- The partition misses the period by 0.11 ns after repair at global route (slow corner).
- The partition is about twice its planned 17,000 cells even at 8 lanes.
- The partition has its clock tree and a clean global route; detailed
  routing, decap, fill, GDS, views and its whole sign-off run are not done.
- The top's clock tree needs the plan's hand-built trunk: a trial with the
  stock builder put the partition pins 5.7 ns down the tree
  (top_clock_tree_trial). Routing, GDS and the top's sign-off run are not
  done. The design is not signed off.

## Using the repository

The test command, which `.ci/run` calls, is

    make ci

It runs the lock comparison, the design, testbench and mutant checks of
`signoff`, the arbiter proof, the model's decode check, the partition's flow through global placement with the
floorplan check, and `signoff run --early` on both levels.

Tools the project needs, all used where they are installed:

| tool | use |
|---|---|
| `signoff` | the project's sign-off (`signoff help`); only SIGNOFF PASS is signed off |
| Yosys with `read_slang` | synthesis |
| OpenROAD and OpenSTA | floorplan, placement, clock tree, routing, timing |
| Verilator | testbench, through `signoff` and `make bench` |
| SymbiYosys with Z3 | the merge arbiter proof |
| Python 3 with NumPy | the reference model and the test-case generator |
| KLayout | GDS merge, DRC and the layout picture |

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
