# Oudtshoorn-SDM

Oudtshoorn-SDM is a soft demapper for dual-polarization QPSK that tolerates
cycle slips, for a coherent DSP between carrier recovery and the LDPC decoder.
Every 1.0 GHz cycle it takes 28 symbols with their a priori LLRs, estimates
the slip state of each polarization with a max-log forward-backward recursion
over a four-state Markov model, and returns two 6-bit extrinsic LLRs per symbol
128 cycles later. It is built in ASAP7 as four hardened demap partitions
around a top-level spine, with 149,457 standard cells routed (buffers and taps
included) and 18 SRAMs.

![Routed top level of commit c20abcb after its port slew ECO stage, with the partitions as abstracts (runs/partition-scan-hold.rst)](runs/sdm_route_small.png)

The clean build of commit c20abcb, with the top's port slew ECO stage of
commit 5a8bc55, is signed off at both levels: `signoff run --record` gives
SIGNOFF PASS for `sdm_partition` and for `sdm` and renewed the record in
runs/signoff.csv, `signoff run --release` passes on both levels with the
record compared, and every one of the project's own checks passes on it
(runs/partition-scan-hold.rst). That build carries the partition's `scan_mode`
input of commit 6547b13, which holds the partition's assertions off in scan
mode, and the platform's hold buffers in the partition's hold repair, which
bring it to 53.8% utilization against the required 54%. The build of commit
acb7492 was the one signed off before (runs/tap-update.rst), and release
1.0, the build of commit e695e99, is described below. The full-size picture
is runs/sdm_route.png.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| clock, partition | 1.0 GHz at SS, 0.63 V, 100 C | routed: setup +116.3 ps at SS, hold +10.0 ps at FF, in every mode and corner (sign-off) | runs/partition-scan-hold.rst |
| clock, top | 1.0 GHz at SS | routed: setup +17.6 ps at SS, hold +8.4 ps at FF, in every mode and corner (sign-off); flat timing 8 of 8 sessions clean, hold +0.8 ps | runs/partition-scan-hold.rst |
| port register skew, top | within 50 ps of the clock mean at SS, TT and FF | 32.9 ps at SS, 22.4 ps at TT, 24.4 ps at FF (sign-off) | runs/partition-scan-hold.rst |
| slew | 320 ps | worst 289.2 ps at SS (top), 266.9 ps at SS (partition) | runs/partition-scan-hold.rst |
| partition utilization | 54%, standard cells with taps and SRAMs over the core | 53.8% (sign-off and the floorplan check, routed) | runs/partition-scan-hold.rst |
| die area | at most 9,725 um2 partition, 58,320 um2 top (outlines at RTL freeze) | 9,722.2 um2 and 58,317.0 um2 | runs/partition-scan-hold.rst |
| throughput | 4 symbols per lane and cycle | 28 symbols per cycle at 7 lanes | bench run workload |
| latency | fixed | 128 cycles for every beat | every bench run |
| size | about 120,000 cells and 18 SRAMs | 146,474 standard cells routed (4 x 26,922 + 38,786), 18 SRAMs | runs/partition-scan-hold.rst |
| SLVT cells | at most 25% | 16.6% partition, 12.0% top, 15.4% over the block (routed) | runs/partition-scan-hold.rst |
| scan chains | at most 500 flops, within 5% | 442.1 flops a chain in the top and 455.1 in the partition on average, 2.9% apart; 55 chains shifted in netlist simulation | runs/partition-scan-hold.rst |
| static IR drop, partition | 0.48% | 0.42% at worst (sign-off, estimate) | runs/partition-scan-hold.rst |
| static IR drop, top | 1.92% | 1.41% at worst, fed at every via under the bumps (sign-off, estimate) | runs/partition-scan-hold.rst |
| shift IR drop | 2.4% top, 0.6% partition | partition 0.085%, top 0.351% (both routed, estimate) | runs/partition-scan-hold.rst |
| idle power | at most 15% of full load | partition 0.59%, top 8.08%, block 2.85% (routed, estimate) | runs/partition-scan-hold.rst |
| posterior to the lanes | at most 4 cycles | 2 cycles from the smoother's output register to the posterior buffer | runs/partition-scan-hold.rst |
| recursion rate | one step every 2 cycles | one step every 2 cycles | bench, smoother schedule |

Every routed figure comes from the clean build of commit c20abcb, with
the top's port slew ECO stage of commit 5a8bc55 (runs/partition-scan-hold.rst). The
RTL was frozen at commit 791e183, and five changes followed, each with its
reason in runs/rtl-freeze.rst: the register ahead of each partition's scan
inputs, the removal of an unread pilot-bit register from the partition, the
TAP's update on the falling edge of TCK, assertions held off in scan mode,
and the partition's `scan_mode` input for that hold. The outlines are fixed
at their RTL-freeze figures. Figures that involve the SRAMs, power and IR
drop among them, rest on their abstract, typical-only views, so they are
estimates.

## Release 1.0

Release 1.0 is commit e695e99. A clean `make signoff` of that commit gave
the figures of runs/clean-build.rst. `make release` then ran `signoff run
--release` on both levels against that build:

    SIGNOFF PASS sdm_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sdm: 30 passed; not applicable: lock, frozen, antenna, rebuilt

Lock is not applicable there only because the build's clone sat outside the
project's folder; `signoff lock` in the project passes (runs/release-1.0.rst).

Release 1.0's TAP updates the MBIST enable on the rising edge of TCK that
leaves Update-DR, so a write with TCK stopped low in Update-DR never takes
effect, and a TAP reset that parks TCK in Test-Logic-Reset leaves BIST
enabled. Its RTL assertions also fire in scan shift. Commit acb7492 mends
both (runs/tap-update.rst).

It contains the RTL, constraints and flow that build both levels, and, built
by `make signoff` into `build/views/` (not committed), the hand-off views of
each level: GDS (the top's with the partitions merged), LEF abstracts,
Liberty models at SS, TT and FF, the final netlist with and without
physical-only cells, SPEF, and the SDC of each of the four modes.
doc/integration.rst holds the notes for instancing the block, with this
build's timing and power figures.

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
both levels, and the floorplan and scan rules check. CI took 14 minutes 39
seconds on this machine's 15 cores at commit bfbf47f.

`make signoff` builds both levels from a clean checkout to GDS, signs off
each, runs the project's own checks and builds the hand-off views. At
commit acb7492 the partition's flow took 39 minutes and `make signoff` 3 h
6 min after it, beside a second sign-off run of each level. `make release`
then runs `signoff run --release` on both levels of that build. Every flow
stage runs on eleven threads, fixed in `flow/Makefile`, because results repeat exactly only at
one thread count. A stage reruns when the content of its inputs changes,
and not when only their dates do (`flow/scripts/stage_keys.py`), so a
checkout laid over a kept `build/` rebuilds only what changed.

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
| `make release` | `signoff run --release` on both levels of the build that `make signoff` left |
| `make scan-shift-sim`, `make mbist-netlist-sim` | scan shift through every chain and memory BIST over the SRAMs, on the routed netlists in Icarus |
| `make flat-timing` | flat timing of both levels' netlists and parasitics in sta |
| `make idle-power`, `make shift-ir` | idle power and the shift IR case on the routed levels |

`build/` holds every result and is not committed. Make it a link to a folder
under `/var/cache` on a machine where runs should survive a fresh checkout.

## Status

Closed: the specification, interface and review table; the reference model
and its cases; the full RTL at 7 lanes, which passes the bench on both levels
with mutants, coverage and planted faults, and is frozen with five recorded
changes; the TAP's update on the falling edge of TCK and the assertions'
hold in scan mode at both levels, each with bench cases that fail on the
RTL before the change; constraints in four modes; floorplans fixed at the
RTL-freeze outlines and their power grids; scan stitching of both levels;
SIGNOFF PASS at both levels from a clean build of commit c20abcb with the
top's port slew ECO stage, the partition at 53.8% utilization; flat timing in every mode at SS and FF;
scan shift through every chain and memory BIST over all 18 SRAMs in netlist
simulation; floorplan and scan rules, shift IR drop, idle power, SLVT share
and the posterior path on both routed levels; the hand-off views, which
`make views` builds and reads back; the integration notes
(doc/integration.rst), whose figures come from the build of c20abcb.
`signoff/pending` is empty.

Open: flat hold in func mode at FF is 0.8 ps on the build of c20abcb,
against +9.9 ps on acb7492's, where the top alone reads +8.4 ps and the
partition alone +10.0 ps; it passes, but the path has not been traced. The
hand-off views and the runs table of that build were made from the two
record runs' folders, since the build's sequence wrote no plain sign-off
run (runs/partition-scan-hold.rst). Four mutants of the clock root and the X state store survive,
because no check that sign-off admits can see them (runs/mutants.rst); the
mutant bars pass with them. The top's Liberty view is a func-mode model
without the scan-shift arcs, and the three SPEF files of each level are one
extraction (doc/integration.rst).