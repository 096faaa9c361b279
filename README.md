<!-- ======================================================================
     README.md  Augershell-HDISP header dispatcher, block repository
     ====================================================================== -->

# Augershell-HDISP

Augershell-HDISP is the header dispatcher of one match-action pipeline of an
NPU, in ASAP7 at 1.06 GHz (943 ps). It takes packet headers of one or two
512-bit beats, parses each into a header vector of NUM_CONTAINERS 32-bit
containers and 64 bits of metadata, merges new vectors with vectors
recirculated from the last stage, and delivers every vector over a spine to
eight slices, one per match-action stage. Each slice keeps its stage's view
of a vector in one of 128 slots held in ten 64x64 register-file macros and
serves its match engine over 320-bit read and write-back links. A byte-wide
register ring carries the configuration. The top level `hdisp_top` holds the
parser, merge arbiter, spine, recirculation hop and top ring node. The
partition `hdisp_slice` is hardened once and placed eight times, and ships in
two revisions: A, and B made from A by an ECO on its routed database.

![Routed hdisp_slice](runs/slice_routed.png)

The picture shows the routed slice (run `slice_route_7`, rebuilt identically
for `record_slice_8`), one of the eight copies. The placed top of the second
floorplan is in `runs/top_placement.png`, and the router's 117 markers on it
in `runs/top_route_6_markers.png` (those of the first try on the 2.50:1
outline in `runs/top_route_markers.png`). The routed top of run `top_f` is
in `runs/top_f_routed.png` (written by `flow/picture.tcl` from its final
database).

## Status

The design as a whole is **not signed off**. Both revisions of the slice
partition are: run `clean_1` (`runs/top_closure.rst`, section 14) built
every result from an empty build folder at commits `815505f` to `a474079`,
and the slice passed (`record_slice_9`, SIGNOFF PASS, 29 checks), as did
revision B, made again by its ECO on that database (`record_b_3`, SIGNOFF
PASS, 30 checks). The slice's own checks passed in the same build folder,
each seen failing on its damaged input.

The top of this release's figures is run `top_n` (`runs/top_closure.rst`,
section 18), built on the slice of `clean_1` with commits `64cd46d` and
`82467ff`: the slice's views now state a 200 ps slew limit at the slice's
data inputs, so that the top's repair buffers the long nets into the
slices; trunk nodes of the clock drive at most 16 taps; shared shift hold
cells get slew repair; and the ECO after the route takes the hold misses of
both modes. Against `clean_1` the tree put the top's registers at 506.4 to
588.1 ps at SS (572.4 to 655.6 ps), the global route left 17 overflows
(832), and the detailed route 43 markers after pass 5 (61), in 45 minutes.
The ECO stage's route reached 45 markers after its pass 3 and then stalled
on one thread in the router's guide tiles pass, so it wrote no database; it
now stops after pass 3, which has not been run. The top was finished
without the ECO's edits (run `top_f`).

Its sign-off, in three runs of the command on the same database
(`runs/top_closure.rst`, section 19): `record_top_6`, the whole command,
ran without the slice's TT view, which `make top-final` does not build, so
its TT-bound checks stopped; they ran again with the view in `top_timing`
and `top_rest` (`--only`). Passed: lock, design, bench, coverage, mutants,
placement, grid, levels and goals in the first; size, structure, equiv, rtl, crossings, gatesim,
parasitics, corners, macros and power in the others. Open: slack (setup -84.7 ps at SS, the parser walkers
only, 543 endpoints; hold -4.6 ps functional at FF and -41.5 ps in shift
mode at FF, the ECO's hold cells not in), electrical (324 slew pins at SS,
worst 440.7 ps at a hop repeater's input; no pin of a slice over its new
limit), routing (about 45 markers), DRC (3 rules, 16 markers) and LVS (4
shorts), all in the middle channel where clock trunk buffers stand among
the spine repeaters, and ir, a tool item: signoff 1.6d gives the same 3.05%
on VDD and 2.60% on VSS from its one-point feed of each slice supply pin;
clocks, sdc, constrained and exceptions had not ended when the session
closed (their port audits take about 50 minutes each on one thread); record
fails, since `runs/signoff.csv` holds
an older top's figures.

The own checks on the same top (`runs/own_checks.rst`, section 3): targets
(outline 2.50:1, channels and their contents, utilization, SLVT 8.7%,
latency 10 cycles) and scan shift of the top pass; flat timing fails in all
four sessions: setup -84.7 ps (the walkers; the core reset leaves, -996.5
ps in `clean_1`, now pass), insertion 454.4 to 576.5 ps at SS (within 595
ps), skew 122.1 ps at SS and 114.7 ps at FF, and shift hold -132.1 ps
inside the east column's slices, whose ring_clk pins arrive about 77 ps
after their clk pins on the routed top of `clean_1`. `make ir-spread`, which
stands in for the tool item, gives 1.04% on VDD and 1.03% on VSS with the
sign-off power of top_rest, and `ir-spread-bad` fails at 3.05% as it must.

The figures below come from the RTL frozen at `c915493` with the later
changes listed in the specification's section 12: the slice's from run
`clean_1` (commits `815505f` to `a474079`), the top's from runs `top_n` and
`top_f` (commits `64cd46d` and `82467ff`) and their sign-off runs, unless a
row names another run. Figures that rest on the register file's
typical-only view are estimates.

The targets of the specification against the measured results are listed
below. Figures are the sign-off command's unless the source is an own check.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock, slice | 943 ps | setup +2.4 ps at SS, hold +1.7 ps (shift, FF); revision B +2.1 ps and +2.1 ps | record_slice_9, record_b_3 (clean_1) | met |
| Core clock, top | 943 ps | setup -84.7 ps at SS (543 endpoints, the parser walkers' register paths only); hold -4.6 ps functional at FF (7), -24.6 ps at SS and -41.5 ps at FF in shift mode (95 and 723), the ECO's hold cells not in | top_timing (top_f) | missed |
| Routing, DRC, LVS, slice | clean | 0 router markers, DRC no class beyond stock blocks, LVS pass, both revisions | record_slice_9, record_b_3 | met |
| Routing, DRC, LVS, top | clean | 43 router markers after pass 5; the router check: 12 rule items, about 45 markers and 5 shorts, at x 146.9, 179.1 to 179.5 and 254.9 to 256.5 um in the middle channel; DRC 3 rules, 16 markers (M6.S.1 8, M6.AUX.3 6, M4.S.2 2) in the 305 windows run; LVS 4 shorts | top_n, record_top_6 | open |
| Sustained rate | 2.0 cycles per vector | 2.000, recirculated alone 2.000 | bench, test=workload, test=recirc_rate | met |
| Write latency | 11 cycles | 10 | bench, test=latency; targets-check | met |
| Insertion delay | 595 ps flat | 454.4 to 576.5 ps at SS, 279.2 to 393.9 ps at FF | flat-timing on top_f | met |
| Clock skew | 100 ps flat | 122.1 ps at SS, 114.7 ps at FF | flat-timing on top_f | missed |
| Flat timing | met at SS and FF in both modes | setup -84.7 ps (func, SS, the walkers, 554 endpoints), hold -28.8 ps (func, FF), -132.1 ps (shift, SS) and -129.1 ps (shift, FF) inside the east column's slices; one dead inverter without parasitics | flat-timing on top_f | missed |
| Outline | about 5:2 | die 605.664 x 241.920 um, 2.50:1 | targets-check on clean_1 and top_f | met |
| Die area | goals 11,526 and 147,000 um2 | slice 11,525 um2, top 146,522 um2 | record_slice_9, targets-check | met |
| Partition utilization | 52% | 52.0% at floorplan, 60.0% routed | targets-check on clean_1 | met at floorplan |
| Channels | 12 um, nothing but repeaters, drops, clock buffers and taps | 11.664 um between slices, 10.248 um between rows; no other cell in a channel | targets-check on clean_1 and top_f | met |
| Slice routing layers | M1 to M5 | M2 to M5 | record_slice_9 | met |
| Top supply | M7 at most | grid and supply pins on M7 | record_top_4 (grid) | met |
| IR drop | 1.0% slice, 2.0% top | slice 0.55%; top by the sign-off analysis 3.05% on VDD and 2.60% on VSS (signoff 1.6d, top_rest), by `ir-spread` with the slices' current spread along their pins 1.04% on VDD and 1.03% on VSS | record_slice_9, top_rest, ir-spread on top_f | slice met; top open as a tool item |
| SLVT share | 32% | 8.7% of the whole block (27,526 of 316,581) | targets-check on top_f | met |
| Cells, whole block | about 177,000 | 316,581 (61,141 + 8 x 31,930) as targets-check counts them | targets-check on top_f | above plan, NUM_CONTAINERS 12 |
| Revision B ECO | fewer than 300 cells | 40 added, 4 removed, 0 moved, 67 resized in place | rev-b-count | met |
| Mutants | 26 of 30, 14 of 20 | slice 30 of 30 and 18 of 20, the two control survivors proved equivalent; revision B 29 of 30 and 18 of 20, its survivor proved equivalent; top 29 of 30 and 20 of 20 | record_slice_9, record_b_3, record_top_4, mutant-proofs | met |
| Coverage | 90% lines and branches | slice 100% and 100% (270 lines, 152 branches); revision B 100% and 100% | record_slice_9, record_b_3 | met |
| Scan shift | every chain | 0 mismatches through every chain of the slice, revision B and the top | scan-shift-slice, rev-b-scan, scan-shift-top on clean_1 (with the ICGx5 model of d8870b4) and on top_f | met |
| Sign-off | SIGNOFF PASS | slice A and B: SIGNOFF PASS (record_slice_9 and record_b_3 in clean_1); top: not signed off, slack, electrical, routing, DRC, LVS and ir (tool item) open, record failing, clocks and the constraint checks not ended | record_slice_9, record_b_3, record_top_6, top_timing, top_rest | slice met, top open |

What is closed: the RTL of both levels at full size, the testbench (18 runs
at revision A and 21 at revision B, all passing, with coverage and mutants
in CI), the two Murphi models, the constraints of both modes, the slice of
both revisions from RTL to GDS with SIGNOFF PASS, rebuilt from an empty
build folder in `clean_1`, revision B's ECO (44 cells added or removed,
equivalence proved, frozen check passed), the hand-off views of both slice
revisions and of the top (`make handoff` on the slices of `clean_1` and the
top of `top_f`, whose views carry the top's open items), the top from RTL
to GDS on
the 5:2 floorplan with its scan chains through the slices, its outline,
channels and SLVT share within their limits, the crossings check of the
top, the core reset leaves and the spine into the slices at SS (the slice
views' slew limit), the flat insertion (576.5 ps at SS), and the test of a
new and a recirculated vector
meeting at the arbiter (`test=hop_meet`, design review T3). The four slice
mutants that survived the first sign-off now have tests that kill them, and
the two that remain are proved equivalent (`make mutant-proofs`), as is
revision B's one survivor.

What is open, each with its figure in `signoff/pending` and its cause in
`runs/top_closure.rst` (sections 18 and 19):

- the ECO stage after the top's route, which now takes the hold misses of
  both modes (1,446 endpoints, 295 delay cells) and 284 slew misses: its
  route stalled in the router's guide tiles pass after pass 3, so the top
  keeps those misses (hold -41.5 ps in shift mode at FF, 324 slew pins);
  the ECO's route now stops after pass 3, which has not been run;
- setup at the top, -84.7 ps at SS in the parser walkers' paths, whose
  launch and capture taps, balanced on placement estimates, came 82 ps
  apart once routed: the tree needs balancing again after the global route;
- the flat skew (122.1 ps at SS) and the shift hold inside the east
  column's slices (-132.1 ps flat), where the slices' ring_clk pins arrive
  about 77 ps after their clk pins once routed (measured on `clean_1`);
- the about 45 router markers, 16 DRC markers of 3 rules and 4 LVS shorts,
  all in the middle channel at two clock trunk buffers among the spine
  repeaters;
- the top's drop by the sign-off analysis, a tool item (3.05% from its
  one-point feed of each slice supply pin), with `make ir-spread` standing
  in;
- the clocks check and the constraint checks on the routed top, which had
  not ended;
- the top's timing with revision B's slice views, which was not run;
- `make signoff` from a clean checkout as one command, which this session
  did not run (the top's steps ran by hand where the ECO stalled, and
  `make top-final` alone does not build the slice's TT view, which the
  sign-off run of the top needs);
- release 1.0, which waits for the top's sign-off.

Weaknesses that are known and listed: the Murphi models are cut to two rows
a bank and one slice and leave out resets and the ring; the slice's repair
stage after routing routes the whole slice again; the slice's hold margin
(1.7 ps) is below what flat timing may take from it; mutant draws with seeds
2 and 3 leave survivors in revision A's scoreboard, clock gate, allocator
and ring node that the sign-off draw does not, and no test was added for
them; the top's draw leaves one survivor in a slice's scoreboard
(`state_taken[1]` of slot 84 of `u_slice2` stuck at 1), with no test added; the proof of revision B's credit mutant assumes that a release hits
only an occupied slot. The drop that `ir-spread` reports rests on its model of a slice's draw, spread evenly along each supply pin in pieces of 2.7 um, and is an estimate; the flat drop through a slice's own grid is not computed.

## Building

The tools are the ones installed on the machine: `signoff` (the project's
sign-off command, which this repository configures but does not contain),
Yosys with `read_slang`, OpenROAD with OpenSTA, Verilator, Icarus Verilog,
KLayout and a Python with its module (`$PYTHON_EXE`, for GDS and pictures),
rumur (only for `make model`, Debian package rumur) and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME` (default `/opt/orfs/flow`). Nothing of
the kit is copied here.

The test command is:

    make ci

It is what `.ci/run` calls. It runs the sign-off checks lock, design, bench,
coverage and mutants at both levels, lock, design and bench of revision B,
the slice flow through placement with the floorplan and scan check (and that
check failing on a damaged copy), the early sign-off of the placed slice, and
the top's synthesis and slice views with the top's early sign-off. On a clean
checkout with an empty HOME it took 11 min 23 s (commit `82467ff`).

Other targets:

| Target | What it does |
|---|---|
| `make signoff` | both levels from a clean checkout to GDS, revision B by its ECO, the sign-off command on each, and the own checks below |
| `make sim` | the testbench's runs on the RTL (Verilator) |
| `make rev-b-final`, `rev-b-sim`, `rev-b-count`, `rev-b-count-bad`, `rev-b-scan` | revision B: patched RTL and bench, the ECO on the routed slice, its bench, its cell count (and the count failing on a damaged database) and its scan shift |
| `make mutant-proofs` | equivalence proofs of the surviving mutants, each with a mutant that must fail |
| `make sim-x`, `sim-x-bad` | a short four-state run (Icarus): no control output unknown after reset; and the same with one output forced unknown, which must fail |
| `make model` | the two Murphi models (needs the Debian package rumur) |
| `make slice-place`, `slice-check` | slice through placement; placed slice against the floorplan and scan targets |
| `make slice-final` | slice clock tree, routing, repair, threshold swaps, fill, final database, netlist, SPEF and GDS |
| `make top-abstract` | slice LEF and timing views for the top, one session a corner |
| `make top-final` | top synthesis to GDS on the slice views, hold cells before the detailed route (`TOP_DR_PASSES` bounds the detailed route); the ECO after it repairs hold of both modes and slew (`TOP_HOLD_ECO=0` skips it, `TOP_ECO_DR_PASSES` bounds its route) |
| `make cell-counts` | cells of both levels at synthesis and as placed, by kind |
| `make handoff`, `handoff-sdc-check-bad`, `handoff-pins-check-bad` | hand-off views of the top and both slice revisions in `build/handoff`, with a manifest: database, GDS, LEF, Liberty and SPEF at SS, TT and FF (one session a corner), netlist, stand-alone SDC of both modes and pin order; the SDC check seen failing on constraints that source the sign-off helpers, read the environment or name a lost port; and the comparison of both revisions' pin orders seen failing on a moved pin |
| `make flat-timing`, `flat-timing-bad` | both levels timed flat at SS and FF in both modes, with insertion and skew over every clock pin |
| `make scan-shift-slice`, `scan-shift-top`, `scan-shift-bad` | a pattern shifted through every traced chain of the gate netlists |
| `make ir-spread`, `ir-spread-bad` | the top's static drop by the sign-off analysis's resistances, sources and power, with each slice's current spread along its supply pins (stands in for the sign-off drop analysis of the top); and the same with the pins whole, which must fail |
| `make targets-check`, `targets-check-bad` | utilization, channel widths and contents, outline, SLVT share, cell count and write latency |

`build/` holds every result. A stage is redone when the content of its
inputs changes.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | the project's model of the register-file macro |
| `tb/` | the self-checking testbench and its reference model |
| `model/` | Murphi models of the slot and credit protocol |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `designs/`, `signoff/` | sign-off design files and configurations, `signoff/pending` |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
| `eco/` | revision B's RTL and testbench patches |
| `tests/cases/` | inputs written for the project's own checks |
