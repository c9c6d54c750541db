# Oudtshoorn-SDM

Oudtshoorn-SDM is a soft demapper for dual-polarization QPSK that tolerates
cycle slips, for a coherent DSP between carrier recovery and the LDPC decoder.
Every 1.0 GHz cycle it takes 28 symbols with their a priori LLRs, estimates
the slip state of each polarization with a max-log forward-backward recursion
over a four-state Markov model, and returns two 6-bit extrinsic LLRs per symbol
128 cycles later. It is built in ASAP7 as four hardened demap partitions
around a top-level spine, about 125,000 cells and 18 SRAMs.

![Routed top level (route C), with the partitions as abstracts](runs/sdm_route.png)

The design is **not signed off**. The partition gives SIGNOFF PASS on its
rebuilt layout (runs/rebuild.rst), again after the top's RTL change. The
top is built by route C (runs/top-route-c.rst): a register ahead of each
partition's scan inputs, buffers for far clock leaves, paired M8 and M9
straps, a repair of slew, setup and hold on the global routes, and a setup
and hold ECO by Vt swaps on the routed database. It is routed to GDS with
no router violation, and its whole sign-off run passes LVS, equivalence,
DRC, setup in every mode, hold in func mode, clock-pin slew and the static
drop (1.65% on VDD and 1.52% on VSS, estimates). It stays open on one hold
miss of 78.5 ps at SS in the test modes, on `rst_n` into the reset
synchronizer, on 2 slew misses of up to 334.5 ps against 320, and on port
register skew of 52.9 ps against 50 on 11 registers. Route A, the top's
earlier layout, missed setup by 115.8 ps and hold by 460 ps
(runs/top-closure.rst).

## Targets

| target | specification | measured | run |
|---|---|---|---|
| clock, partition | 1.0 GHz at SS, 0.63 V, 100 C | routed: setup slack +111.3 ps at SS, hold +6.2 ps, in every mode and corner (sign-off) | runs/rebuild.rst |
| clock, top | 1.0 GHz at SS | route C, routed: setup met at SS, hold met in func mode (sign-off); route A: setup -115.8 ps, hold -140.5 ps at FF | runs/top-route-c.rst, runs/top-closure.rst |
| setup and hold in every mode, SS and FF | met | partition: met in all four modes at SS, TT and FF; top, route C: met in every mode but for hold -78.5 ps at SS in shift and capture on `rst_n` alone (sign-off); route A: hold -460 ps at SS in shift | runs/rebuild.rst, runs/top-route-c.rst, runs/top-closure.rst |
| throughput | 4 symbols per lane and cycle | 28 symbols per cycle at 7 lanes | bench run workload |
| latency | fixed | 128 cycles for every beat | every bench run |
| size | about 120,000 cells and 18 SRAMs | 146,835 standard cells routed (4 x 27,611 + 36,391), 18 SRAMs | runs/top-route-c.rst |
| SLVT cells | at most 25% | 17.7% partition, 10.8% top, 16.0% over the block (route C after its ECO) | runs/top-route-c.rst |
| partition utilization | 54% | 54.3% routed (55.0% with taps, sign-off's count) | runs/partition-grid.rst |
| scan chains | at most 500 flops, within 5% | 8 x 455 or 456 per partition (one more stage at the top's pins), 15 x 442 or 443 in the top, 3.0% apart, traced on both routed databases | make routed-scan-trace |
| static IR drop, partition | 0.48% | 0.40% VDD, 0.37% VSS (sign-off, estimate) | runs/partition-grid.rst |
| static IR drop, top | 1.92% | route C: 1.65% VDD, 1.52% VSS at the bumps (sign-off, estimate); route A: 2.46% and 2.30% | runs/top-route-c.rst, runs/top-closure.rst |
| shift IR drop | 2.4% top, 0.6% partition | partition 0.083%, top 0.357% (both routed, estimate) | runs/rebuild.rst, runs/top-route-c.rst |
| idle power | at most 15% of full load | partition 0.63%, block 2.57% (both routed, estimate) | runs/rebuild.rst, runs/top-route-c.rst |
| posterior to the lanes | at most 4 cycles | 2 cycles from the smoother's output register to the posterior buffer | scripts/posterior_path.py, runs/checks.rst |
| recursion rate | one step every 2 cycles | one step every 2 cycles | bench, smoother schedule |

The RTL was frozen at commit 791e183 (runs/rtl-freeze.rst). One change
followed, with its reason from route A's sign-off run: the register ahead of
each partition's scan inputs (commit 1074cd1), which only the top's RTL
holds. The partition's figures come from the rebuild that began at commit
82ea117 (runs/rebuild.rst). The top's come from route C, built by the flow
of commit 86b6374 and finished with the ECO of commit 89dc780
(runs/top-route-c.rst), and route A's from runs/top-closure.rst.
Figures from placement or the clock tree rest on estimated wires, and every
figure that involves the SRAMs, power and IR drop among them, rests on their
abstract, typical-only views, so it is an estimate.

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
beside a detailed route on eight threads, and 22 minutes at commit 56fe77c
beside the top's sign-off run.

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
stitching of both levels; the partition rebuilt from a clean checkout to GDS
and views with SIGNOFF PASS; the top routed to GDS as route C with no router
violation, and its sign-off run passing LVS, equivalence, DRC, crossings,
setup, func-mode hold, clock-pin slew and static IR drop; scan shift through
all 47 chains and memory BIST over all 18 SRAMs in netlist simulation of
route C; shift IR drop, idle power, SLVT share and the posterior path on
both routed levels.

Open: the test-mode hold miss on `rst_n`, the two slew misses and the port
register skew of route C; flat timing of the routed block, which did not
end on route C; the partition's utilization against the floorplan rule;
one `make signoff` from a single commit to the end. `signoff/pending` lists
each one with its figure.
