# Oudtshoorn-SDM

Oudtshoorn-SDM is a soft demapper for dual-polarization QPSK that tolerates
cycle slips, for a coherent DSP between carrier recovery and the LDPC decoder.
Every 1.0 GHz cycle it takes 28 symbols with their a priori LLRs, estimates
the slip state of each polarization with a max-log forward-backward recursion
over a four-state Markov model, and returns two 6-bit extrinsic LLRs per symbol
128 cycles later. It is built in ASAP7 as four hardened demap partitions
around a top-level spine: 118,849 logic cells after synthesis over all levels
(147,247 standard cells routed, with buffers and taps) and 18 SRAMs.

![Routed top level (the build of runs/place-density.rst after its slew ECO, commit ef20a13, 23 December), with the partitions as abstracts](runs/sdm_route.png)

Both levels give SIGNOFF PASS. The partition passes on its build from
commit 65fa0af (runs/bin-density.rst), with setup met by +93.7 ps at SS and
hold by +5.4 ps at FF. The top passes with 31 checks on its build at
commits ab1a47a and ef20a13 (runs/place-density.rst): routed to GDS with no
router violation, DRC marker or LVS short, setup met by +31.0 ps at SS and
hold by +5.6 ps at FF in every mode, the port registers within 33.1 ps of
the clock's mean at SS (limit 50), and every project check passing. Two
changes got the top there. Its spine is now placed at a target density of
0.40 rather than the partition's 0.62, which spread the west edge's
cluster of pins, where every earlier build had left its last router
violations, from 22.4 to 15.0 signal pins per um2 over 8 um at global
route. The detailed route then ended clean at pass 7, in 35 minutes. A
scripted ECO on the routed database then buffered the one scan-enable net
whose wire left its far pins over the slew limit. The DRC deck judged a
sample of 124 of the die's 616 windows, as in every run. Both builds came
from the make targets in an existing build folder. The last `make signoff`
from a clean checkout ran at commit 1953217 (runs/input-band.rst), before
these two changes. The earlier layouts are recorded in runs/input-band.rst
(runs/sdm_route_1953217.png), runs/port-skew.rst
(runs/sdm_route_rebuild.png), runs/make-signoff.rst
(runs/sdm_route_05bac8e.png), runs/top-closure.rst and
runs/top-route-c.rst.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| clock, partition | 1.0 GHz at SS, 0.63 V, 100 C | routed: setup slack +93.7 ps at SS, hold +5.4 ps at FF, in every mode and corner (sign-off) | runs/input-band.rst |
| clock, top | 1.0 GHz at SS | routed: setup +31.0 ps at SS, hold +5.6 ps at FF, in every mode and corner (sign-off); flat timing: setup +31.0 ps, hold +3.0 ps, 8 of 8 sessions clean | runs/place-density.rst |
| port register skew, top | within 50 ps of the clock mean at SS, TT and FF | 33.1 ps at SS, 19.8 ps at TT, 16.7 ps at FF (sign-off) | runs/place-density.rst |
| setup and hold in every mode, SS and FF | met | met at both levels in all four modes at SS, TT and FF (sign-off) | runs/place-density.rst |
| throughput | 4 symbols per lane and cycle | 28 symbols per cycle at 7 lanes | bench run workload |
| latency | fixed | 128 cycles for every beat | every bench run |
| size | about 120,000 cells and 18 SRAMs | 118,849 logic cells after synthesis; 147,247 standard cells routed (4 x 27,684 + 36,511), 18 SRAMs | runs/place-density.rst |
| SLVT cells | at most 25% | 17.6% partition, 10.7% top, 15.9% over the block (routed) | runs/place-density.rst |
| partition utilization | 54% | 53.9% with taps (sign-off's count, routed) | runs/input-band.rst |
| scan chains | at most 500 flops, within 5% | 8 x 455 or 456 per partition (one more stage at the top's pins), 15 x 442 or 443 in the top, 3.0% apart, traced on both routed databases | make routed-scan-trace |
| static IR drop, partition | 0.48% | 0.45% at worst (sign-off, estimate) | runs/input-band.rst |
| static IR drop, top | 1.92% | 1.42% at worst, fed at every via under the bumps (sign-off, estimate) | runs/place-density.rst |
| shift IR drop | 2.4% top, 0.6% partition | partition 0.091%, top 0.354% (both routed, estimate) | runs/place-density.rst |
| idle power | at most 15% of full load | partition 0.63%, top 7.32%, block 2.58% (routed, estimate) | runs/place-density.rst |
| posterior to the lanes | at most 4 cycles | 2 cycles from the smoother's output register to the posterior buffer | scripts/posterior_path.py, runs/checks.rst |
| recursion rate | one step every 2 cycles | one step every 2 cycles | bench, smoother schedule |

The RTL was frozen at commit 791e183 (runs/rtl-freeze.rst). One change
followed, with its reason from route A's sign-off run: the register ahead of
each partition's scan inputs (commit 1074cd1), which only the top's RTL
holds. The top's figures in the table come from its build of
runs/place-density.rst, and the partition's from the second `make signoff`
build, which began at commit 1953217 in a clean checkout
(runs/input-band.rst) and which the partition's rebuild at 65fa0af
repeated exactly, unless the row names another record. Figures from placement or the clock
tree rest on estimated wires, and every figure that involves the SRAMs,
power and IR drop among them, rests on their abstract, typical-only views,
so it is an estimate.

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
took 13 minutes 56 seconds on this machine's 15 cores, with the function
checks on four threads beside the flow on eight, 26 minutes at commit
8afd837 with the machine otherwise idle, 26 minutes at commit 2df9d7c
beside a detailed route on eight threads, 22 minutes at commit 56fe77c
beside the top's sign-off run, and 17 minutes at commit 05bac8e beside the
partition's flow on ten threads, 19 minutes at commit 632966c beside the
top's sign-off run on eight threads, 19 minutes at commit 7ae2443 beside
the top's detailed route on eleven threads, 12 minutes at commit b096484
beside the rebuilt top's detailed route of 22 December, and 9 minutes
16 seconds at commit 1953217 on a newly provisioned machine beside the
partition's flow on eleven threads.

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
| `make signoff` | both levels from a clean checkout to GDS, sign-off of each, the project's own checks and the table of stage times in `build/signoff/runs_table.rst` |
| `make scan-shift-sim`, `make mbist-netlist-sim` | scan shift through every chain and memory BIST over the SRAMs, on the routed netlists in Icarus |
| `make flat-timing` | flat timing of both levels' netlists and parasitics in sta |
| `make idle-power`, `make shift-ir` | idle power and the shift IR case on the routed levels |

`build/` holds every result and is not committed. Make it a link to a folder
under `/var/cache` on a machine where runs should survive a fresh checkout.

## Status

Closed: the specification, interface and review table; the reference model
and its cases; the full RTL at 7 lanes, which passes the bench on both levels
with mutants, coverage and planted faults, and is frozen with one recorded
change; constraints in four modes; designed floorplans and power grids; scan
stitching of both levels; two `make signoff` runs from a clean checkout, at
commits 05bac8e and 1953217, each of which built both levels to GDS; the
partition with SIGNOFF PASS in both and on its rebuild at 65fa0af; the top
with SIGNOFF PASS on its build at ab1a47a and ef20a13; scan shift through
all 47 chains and memory BIST over all 18 SRAMs in netlist simulation; flat
timing, floorplan and scan rules, shift IR drop, idle power, SLVT share and
the posterior path on both routed levels. `signoff/pending` holds no open
item.

Not yet run: a `make signoff` from a clean checkout with the top's placement
density and slew ECO in place. The signed-off top was built by the same
make targets in an existing build folder (runs/place-density.rst). A clean
run is expected to repeat it, but none has run since these changes.
