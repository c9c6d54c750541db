# Oudtshoorn-SDM

Oudtshoorn-SDM is a soft demapper for dual-polarization QPSK that tolerates
cycle slips, for a coherent DSP between carrier recovery and the LDPC decoder.
Every 1.0 GHz cycle it takes 28 symbols with their a priori LLRs, estimates
the slip state of each polarization with a max-log forward-backward recursion
over a four-state Markov model, and returns two 6-bit extrinsic LLRs per symbol
128 cycles later. It is built in ASAP7 as four hardened demap partitions
around a top-level spine, with 146,326 standard cells routed (buffers and taps
included) and 18 SRAMs in the clean build of runs/clean-build.rst.

![Routed top level of the clean build at commit 4a2f41b, with the partitions as abstracts (runs/clean-build.rst)](runs/sdm_route_small.png)

The design is not signed off yet. The last `make signoff` ran from a clean
checkout of commit 4a2f41b (runs/clean-build.rst, 3 h 26 min on eleven
threads). The partition gives SIGNOFF PASS there, with setup met by
+100.8 ps at SS and hold by +10.0 ps at FF. The top gives SIGNOFF FAIL on one
check: hold misses by 0.149 ps at FF in shift and capture on a single path,
from `rst_n` to the first stage of the reset synchronizer. Every other check
of the top passes, among them setup (+24.9 ps at SS), slew (worst 287.5 ps
against 320), port register skew, routing, DRC, LVS, IR drop and the
die-area goals. The miss and flat timing's matching one stand in
`signoff/pending` with their cause. The full-size picture is
runs/sdm_route.png, and the build of runs/place-density.rst is kept as
runs/sdm_route_ef20a13.png.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| clock, partition | 1.0 GHz at SS, 0.63 V, 100 C | routed: setup +100.8 ps at SS, hold +10.0 ps at FF, in every mode and corner (sign-off) | runs/clean-build.rst |
| clock, top | 1.0 GHz at SS | routed: setup +24.9 ps at SS in every mode; hold -0.149 ps at FF in shift and capture on one path, met elsewhere (sign-off); flat timing 6 of 8 sessions clean | runs/clean-build.rst |
| port register skew, top | within 50 ps of the clock mean at SS, TT and FF | 34.0 ps at SS, 21.5 ps at TT, 20.1 ps at FF (sign-off) | runs/clean-build.rst |
| slew | 320 ps | worst 287.5 ps at SS (top), 258.6 ps at FF (partition) | runs/clean-build.rst |
| die area | at most 9,725 um2 partition, 58,320 um2 top (outlines at RTL freeze) | 9,722.2 um2 and 58,317.0 um2 | runs/clean-build.rst |
| throughput | 4 symbols per lane and cycle | 28 symbols per cycle at 7 lanes | bench run workload |
| latency | fixed | 128 cycles for every beat | every bench run |
| size | about 120,000 cells and 18 SRAMs | 146,326 standard cells routed (4 x 27,408 + 36,694), 18 SRAMs | runs/clean-build.rst |
| SLVT cells | at most 25% | 15.6% partition, 10.7% top, 14.3% over the block (routed) | runs/clean-build.rst |
| scan chains | at most 500 flops, within 5% | 442.1 flops a chain in the top and 455.1 in the partition on average, 2.9% apart, traced on both routed databases | runs/clean-build.rst |
| static IR drop, partition | 0.48% | 0.42% at worst (sign-off, estimate) | runs/clean-build.rst |
| static IR drop, top | 1.92% | 1.41% at worst, fed at every via under the bumps (sign-off, estimate) | runs/clean-build.rst |
| shift IR drop | 2.4% top, 0.6% partition | partition 0.085%, top 0.350% (both routed, estimate) | runs/clean-build.rst |
| idle power | at most 15% of full load | partition 0.57%, top 7.40%, block 2.59% (routed, estimate) | runs/clean-build.rst |
| posterior to the lanes | at most 4 cycles | 2 cycles from the smoother's output register to the posterior buffer | runs/clean-build.rst |
| recursion rate | one step every 2 cycles | one step every 2 cycles | bench, smoother schedule |

Every routed figure comes from the `make signoff` build of commit 4a2f41b
from a clean checkout. The RTL was frozen at commit 791e183, and two changes
followed, each with its reason in runs/rtl-freeze.rst: the register ahead
of each partition's scan inputs, and the removal of an unread pilot-bit
register from the partition. The outlines are fixed at their RTL-freeze
figures. Figures that involve the SRAMs, power and IR drop among them, rest
on their abstract, typical-only views, so they are estimates.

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
both levels, and the floorplan and scan rules check. CI took 12 minutes 4 seconds on
this machine's 15 cores at commit 553ce30.

`make signoff` builds both levels from a clean checkout to GDS, signs off
each, runs the project's own checks and builds the hand-off views. It took
3 h 26 min at commit 4a2f41b. Every flow stage runs on eleven threads,
fixed in `flow/Makefile`, because results repeat exactly only at one thread
count. A stage reruns when the content of its inputs changes, and not when
only their dates do (`flow/scripts/stage_keys.py`), so a checkout laid over
a kept `build/` rebuilds only what changed.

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
| `make signoff` | both levels from a clean checkout to GDS, sign-off of each, the project's own checks, the table of stage times in `build/signoff/runs_table.rst` and the hand-off views |
| `make views` | hand-off views of both levels in `build/views/`, read back by `scripts/check_views.py` |
| `make scan-shift-sim`, `make mbist-netlist-sim` | scan shift through every chain and memory BIST over the SRAMs, on the routed netlists in Icarus |
| `make flat-timing` | flat timing of both levels' netlists and parasitics in sta |
| `make idle-power`, `make shift-ir` | idle power and the shift IR case on the routed levels |

`build/` holds every result and is not committed. Make it a link to a folder
under `/var/cache` on a machine where runs should survive a fresh checkout.

## Status

Closed: the specification, interface and review table; the reference model
and its cases; the full RTL at 7 lanes, which passes the bench on both levels
with mutants, coverage and planted faults, and is frozen with two recorded
changes; constraints in four modes; floorplans fixed at the RTL-freeze
outlines and their power grids; scan stitching of both levels; the partition
with SIGNOFF PASS from a clean checkout; scan shift through every chain and
memory BIST over all 18 SRAMs in netlist simulation; floorplan and scan
rules, shift IR drop, idle power, SLVT share and the posterior path on both
routed levels; the hand-off views, which `make views` builds and reads back.

Open: the top's hold miss of 0.149 ps on the `rst_n` path in shift and
capture at FF, in sign-off and in flat timing (`signoff/pending`,
runs/clean-build.rst). Four mutants of the clock root and the X state store
survive, because no check that sign-off admits can see them
(runs/mutants.rst). Release 1.0 has not been made, and no `signoff run
--release` has run. The integration notes (doc/integration.rst) take their
timing and power figures from the clean build.
