# Oudtshoorn-SDM

Oudtshoorn-SDM is a soft demapper for dual-polarization QPSK that tolerates
cycle slips, for a coherent DSP between carrier recovery and the LDPC decoder.
Every 1.0 GHz cycle it takes 28 symbols with their a priori LLRs, estimates
the slip state of each polarization with a max-log forward-backward recursion
over a four-state Markov model, and returns two 6-bit extrinsic LLRs per symbol
128 cycles later. It is built in ASAP7 as four hardened demap partitions
around a top-level spine, about 125,000 cells and 18 SRAMs.

![Top level after placement, with the partitions as abstracts](runs/sdm_place.png)

The design is **not signed off**. The partition is routed to GDS and passes
its whole sign-off run but for static IR drop and the run record. The top is
placed with its scan chains; its clock tree is not built yet.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| clock, partition | 1.0 GHz at SS, 0.63 V, 100 C | routed: setup slack +118.2 ps and hold slack +1.4 ps, worst mode and corner in sign-off | runs/signoff-partition.rst |
| clock, top | 1.0 GHz at SS | placed: setup WNS +66.1 ps at SS, TNS 0; no clock tree | runs/cts-top.rst |
| setup and hold in every mode, SS and FF | met | partition: met in func, shift, capture and bist at SS and FF by sign-off's slack check; top: not run | runs/signoff-partition.rst |
| throughput | 4 symbols per lane and cycle | 28 symbols per cycle at 7 lanes | bench run workload |
| latency | fixed | 128 cycles for every beat | every bench run |
| size | about 120,000 cells and 18 SRAMs | 126,501 cells placed (4 x 24,576 + 28,197), 18 SRAMs | runs/place-lanes7.rst |
| SLVT cells | at most 25% | 17.7% partition (routed), 10.8% top (placed) | runs/route-partition.rst, runs/cts-top.rst |
| partition utilization | 54% | 51.0% (routed) | runs/route-partition.rst |
| scan chains | at most 500 flops, within 5% | 8 x 455 or 456 per partition, 15 x 442 or 443 in the top, 3.2% apart, traced on the databases | runs/route-partition.rst, runs/cts-top.rst |
| static IR drop, partition | 0.48% | 1.13% VDD, 1.16% VSS (fails) | runs/signoff-partition.rst |
| static IR drop, top | 1.92% | not run | |
| shift IR drop | 2.4% top, 0.6% partition | not run | |
| idle power | at most 15% of full load | not run | |
| posterior to the lanes | at most 4 cycles | 2 cycles from the smoother's output register to the posterior buffer | scripts/posterior_path.py, runs/checks.rst |
| recursion rate | one step every 2 cycles | one step every 2 cycles | bench, smoother schedule |

Every figure comes from the RTL of commit aeda4f3, on which the flow ran, and
from the run record named beside it; the later RTL changes touch assertions
only. Figures from placement rest on estimated wires, and every figure that
involves the SRAMs, power among them, rests on their abstract, typical-only
views, so it is an estimate.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification, the interface and the design review |
| `rtl/` | SystemVerilog, one module per file; `sdm_pkg.sv` holds the shared constants |
| `model/` | the bit-exact reference model, its tests and the case generator |
| `tb/` | the top-level testbench, the four-state reset bench and the SRAM model |
| `tests/cases/` | stimulus and expected output written by `model/gen_cases.py` |
| `flow/` | constraints by mode, ORFS configurations and Tcl and Python hooks |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `scripts/` | the project's own checks |
| `runs/` | run records, report excerpts and layout pictures |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with
NumPy and pytest.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing pytest.
It runs the model's own tests, the bench, coverage and mutants through
`signoff run --only`, the four-state reset check, the flow of the partition
through placement and of the top through floorplan, `signoff run --early` on
both levels, and the floorplan and scan rules check. From a fresh clone it
took 12 minutes 22 seconds on this machine's 15 cores, with the function
checks on four threads beside the flow on eight.

| command | what it does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the model |
| `make bench` | bench and coverage on both levels |
| `make mutants` | mutants on the top's bench |
| `make xcheck` | four-state reset simulation in Icarus |
| `make place` | partition placement, its views, and top placement |
| `make partition-route` | partition clock tree, routing, hold ECO, GDS and routed views |
| `make early` | `signoff run --early` on both levels |
| `make floorplan-check` | floorplan and scan rules on the placed design |

`build/` holds every result and is not committed. Make it a link to a folder
under `/var/cache` on a machine where runs should survive a fresh checkout.

## Status

Closed: the specification, interface and review table; the reference model
and its cases; the full RTL at 7 lanes, which passes the bench on both levels
with mutants, coverage and planted faults; constraints in four modes; designed
floorplans; placement of both levels at 1.0 GHz; scan stitching of both
levels; the partition routed to GDS with its views.

Open: the top's clock tree, routing and GDS; the partition's static IR drop;
the full sign-off of the top; the project's own scripts for shift IR, idle
power, scan shift simulation, memory BIST on the netlists and flat timing.
`signoff/pending` lists each one with its figure.
