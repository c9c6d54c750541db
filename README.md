# Oudtshoorn-SDM

Oudtshoorn-SDM is a soft demapper for dual-polarization QPSK that tolerates
cycle slips, for a coherent DSP between carrier recovery and the LDPC decoder.
Every 1.0 GHz cycle it takes 28 symbols with their a priori LLRs, estimates
the slip state of each polarization with a max-log forward-backward recursion
over a four-state Markov model, and returns two 6-bit extrinsic LLRs per symbol
128 cycles later. It is built in ASAP7 as four hardened demap partitions
around a top-level spine, about 125,000 cells and 18 SRAMs.

![Routed top level (the rebuild from its clock tree, sign-off run of 22 December), with the partitions as abstracts](runs/sdm_route.png)

The design is **not signed off**. The partition gives SIGNOFF PASS. The top,
rebuilt from its clock tree (commit 94c2e90's tree), routed to pass 40 and
finished with its ECO rounds, gives SIGNOFF OPEN with 29 checks passed and
one open: six router violations in three spots at the west edge, beside
the ingress slice 0 input ports (signoff/pending `sdm:routing`). On that
build the port registers sit within 30.8 ps of the clock's mean at SS
(limit 50), setup is met by +9.0 ps at SS and hold by +6.2 ps at FF in
every mode, and LVS, DRC, equivalence, slew, crossings and the static drop
(1.42%, estimate) pass (runs/port-skew.rst). One `make signoff` ran from a
clean checkout at commit 05bac8e to GDS at both levels in 4 hours 41
minutes (runs/make-signoff.rst); it has not run again since the commits
that changed the top's clock tree, route and ECO. The earlier layouts,
routes A and C and the `make signoff` build, are recorded in
runs/top-closure.rst, runs/top-route-c.rst and runs/make-signoff.rst
(runs/sdm_route_05bac8e.png).

## Targets

| target | specification | measured | run |
|---|---|---|---|
| clock, partition | 1.0 GHz at SS, 0.63 V, 100 C | routed: setup slack +93.7 ps at SS, hold +5.4 ps at FF, in every mode and corner (sign-off) | runs/make-signoff.rst |
| clock, top | 1.0 GHz at SS | routed rebuild: setup +9.0 ps at SS, hold +6.2 ps at FF, in every mode and corner (sign-off); flat timing: setup +9.0 ps, hold +1.4 ps, 8 of 8 sessions clean | runs/port-skew.rst |
| port register skew, top | within 50 ps of the clock mean at SS, TT and FF | 30.8 ps at SS, 28.1 ps at TT, 27.1 ps at FF (sign-off on the routed rebuild) | runs/port-skew.rst |
| setup and hold in every mode, SS and FF | met | met at both levels in all four modes at SS, TT and FF (sign-off) | runs/make-signoff.rst, runs/port-skew.rst |
| throughput | 4 symbols per lane and cycle | 28 symbols per cycle at 7 lanes | bench run workload |
| latency | fixed | 128 cycles for every beat | every bench run |
| size | about 120,000 cells and 18 SRAMs | 148,591 standard cells routed (4 x 27,684 + 37,855, routed rebuild), 18 SRAMs | runs/port-skew.rst |
| SLVT cells | at most 25% | 17.6% partition, 10.5% top, 15.8% over the block (routed rebuild) | runs/port-skew.rst |
| partition utilization | 54% | 53.3% routed (53.9% with taps, sign-off's count) | runs/make-signoff.rst |
| scan chains | at most 500 flops, within 5% | 8 x 455 or 456 per partition (one more stage at the top's pins), 15 x 442 or 443 in the top, 3.0% apart, traced on both routed databases | make routed-scan-trace |
| static IR drop, partition | 0.48% | 0.45% at worst (sign-off, estimate) | runs/make-signoff.rst |
| static IR drop, top | 1.92% | 1.42% at worst, fed at every via under the bumps (sign-off on the routed rebuild, estimate) | runs/port-skew.rst |
| shift IR drop | 2.4% top, 0.6% partition | partition 0.091%, top 0.353% (both routed, estimate) | runs/make-signoff.rst |
| idle power | at most 15% of full load | partition 0.63%, top 8.95%, block 3.12% (routed rebuild, estimate) | runs/port-skew.rst |
| posterior to the lanes | at most 4 cycles | 2 cycles from the smoother's output register to the posterior buffer | scripts/posterior_path.py, runs/checks.rst |
| recursion rate | one step every 2 cycles | one step every 2 cycles | bench, smoother schedule |

The RTL was frozen at commit 791e183 (runs/rtl-freeze.rst). One change
followed, with its reason from route A's sign-off run: the register ahead of
each partition's scan inputs (commit 1074cd1), which only the top's RTL
holds. The partition's figures come from the build of `make signoff` that
began at commit 05bac8e. The top's figures marked as the routed rebuild come
from the rebuild of 22 December: the placed top of that build, the clock
tree and global route of commit 94c2e90's tree, the detailed route and ECO
rounds at commit 2d586e0's tree, and one more setup round at a 20 ps margin
(runs/port-skew.rst). The other top figures come from the `make signoff`
build (runs/make-signoff.rst). Figures from placement or the clock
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
the top's detailed route on eleven threads, and 12 minutes at commit b096484
beside the rebuilt top's detailed route of 22 December.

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
stitching of both levels; one `make signoff` from a clean checkout, which
built both levels to GDS; the partition with SIGNOFF PASS; the top with
setup, hold, slew, LVS, equivalence, DRC, crossings and static IR drop met
at sign-off; scan shift through all 47 chains and memory BIST over all 18
SRAMs in netlist simulation; floorplan and scan rules, shift IR drop, idle
power, SLVT share and the posterior path on both routed levels; the top's
port register skew, within 30.8 ps of the clock's mean on the routed
rebuild, where every sign-off check of the top but routing passes.

Flat timing passes in every mode at SS and FF on the routed netlists,
since its port budgets count from the registers outside the partitions, as
sign-off's do.

Open: six router violations at the top's west edge on the rebuilt top
(runs/port-skew.rst), and a second `make signoff` at a commit that holds the
slew round, the flat-timing fix, the tree changes, the bounded route and the
20 ps setup margin. `signoff/pending` lists the violations with their
figure.
