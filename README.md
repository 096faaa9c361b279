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
for `record_slice_8`), one of the eight copies. The placed top of the 2.50:1
floorplan is in `runs/top_placement.png`, and the router's markers on it in
`runs/top_route_markers.png`.

## Status

The design as a whole is **not signed off**. Both revisions of the slice
partition are. The slice was rebuilt from an empty build folder at commit
`273ab97` and came out identical to run `slice_route_7`; its sign-off run
`record_slice_8` ended in SIGNOFF PASS with 28 checks passed. Revision B,
made by an ECO on that routed database, ended in SIGNOFF PASS with 30 checks
passed (`record_b_2`, the same figures as `record_b_1`). The top was rebuilt
on the 2.50:1 floorplan of the specification (merge arbiter and spine root in
the west region, repeated spine and recirculation hop, grid ending at M7) and
taken to GDS in run `top_route_5`. Its detailed route was bounded to three
passes and left 32,329 markers, 81% of them in the merge box at the east
side of the west region, so its routing, DRC and LVS are open; its timing is
open as well (setup -198.3 ps and hold -84.7 ps at SS, no hold repair).
The top's sign-off checks other than DRC and LVS were started on that
database (`record_top_3`, without `--record`); clocks, routing and the
constraint checks had not ended when the session closed, and ir was run
alone (4.06% on VDD against 2.0%). Every check that
fails is listed in `signoff/pending` with its figure.

The figures below come from the RTL frozen at `c915493` with the later
changes listed in the specification's section 12. The slice's are from the
flow of commit `273ab97` (unchanged since), revision B's from its ECO flow
at the landing commit, the
top's from the flow of commit `d623e4a` (`make top-final TOP_DR_PASSES=2
TOP_HOLD_ECO=0`). The flow at the landing commit carries a new clock tree
for the top that was judged at the tree stage and a trial global route only
(run `topcts_2`). Figures that rest on the register
file's typical-only view are estimates.

The targets of the specification against the measured results are listed
below. Figures are the sign-off command's unless the source is an own check.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock, slice | 943 ps | setup +2.4 ps at SS, hold +1.7 ps (shift, FF); revision B +2.1 ps and +2.1 ps | record_slice_8, record_b_2 | met |
| Core clock, top | 943 ps | setup -198.3 ps at SS (419 endpoints, split clock gates' enables from `hdr_valid`), hold -84.7 ps at SS and -59.2 ps at FF (5,090 and 7,012 endpoints), no hold repair | record_top_3 | open |
| Routing, DRC, LVS, slice | clean | 0 router markers, DRC no class beyond stock blocks, LVS pass, both revisions | record_slice_8, record_b_2 | met |
| Routing, DRC, LVS, top | clean | 32,329 router markers after three passes, 81% in the west region | top_route_5 | open |
| Sustained rate | 2.0 cycles per vector | 2.000, recirculated alone 2.000 | bench, test=workload, test=recirc_rate | met |
| Write latency | 11 cycles | 10 | bench, test=latency; targets-check | met |
| Insertion delay | 595 ps flat | 477.7 to 608.3 ps at SS, 292.8 to 406.1 ps at FF | flat-timing on top_route_5 | missed |
| Clock skew | 100 ps flat | 130.6 ps at SS, 113.3 ps at FF | flat-timing on top_route_5 | missed |
| Flat timing | met at SS and FF in both modes | setup -517.1 ps (func, SS), hold -106.8 ps; one dead inverter without parasitics | flat-timing on top_route_5 | missed |
| Outline | about 5:2 | die 605.664 x 241.920 um, 2.50:1 | targets-check | met |
| Die area | goals 11,526 and 147,000 um2 | slice 11,525 um2, top 146,522 um2 | record_slice_8, targets-check | met |
| Partition utilization | 52% | 52.0% at floorplan, 60.0% routed | targets-check | met at floorplan |
| Channels | 12 um, nothing but repeaters, drops, clock buffers and taps | 11.664 um between slices, 10.248 um between rows; 68 logic cells of the merge box spilled into the west channel | targets-check | width met, contents missed |
| Slice routing layers | M1 to M5 | M2 to M5 | record_slice_8 | met |
| Top supply | M7 at most | grid and supply pins on M7 | record_top_3 (grid) | met |
| IR drop | 1.0% slice, 2.0% top | slice 0.55%; top 4.06% on VDD and 3.66% on VSS, fed at its M7 pins, worst over `u_slice7` | record_slice_8, record_top_3 (ir alone) | slice met, top missed |
| SLVT share | 32% | 8.9% of the whole block | targets-check | met |
| Cells, whole block | about 177,000 | 305,186 (49,746 + 8 x 31,930), taps and fill excluded | targets-check, cell-counts | above plan, NUM_CONTAINERS 12 |
| Revision B ECO | fewer than 300 cells | 40 added, 4 removed, 0 moved, 67 resized in place | rev-b-count | met |
| Mutants | 26 of 30, 14 of 20 | slice 30 of 30 and 18 of 20, the two control survivors proved equivalent; revision B 29 of 30 and 18 of 20, its survivor proved equivalent; top 29 of 30 and 20 of 20 | record_slice_8, record_b_2, record_top_3, mutant-proofs | met |
| Coverage | 90% lines and branches | slice 100% and 100% (270 lines, 152 branches); revision B 100% and 100% | record_slice_8, record_b_2 | met |
| Scan shift | every chain | 0 mismatches through every chain of the slice, revision B and the top | scan-shift-slice, rev-b-scan, scan-shift-top | met |
| Sign-off | SIGNOFF PASS | slice A and B: SIGNOFF PASS; top: not signed off, slack, electrical and ir open, drc and lvs not run, clocks and routing unfinished | record_slice_8, record_b_2, record_top_3 | slice met, top open |

What is closed: the RTL of both levels at full size, the testbench (18 runs
at revision A and 21 at revision B, all passing, with coverage and mutants
in CI), the two Murphi models, the constraints of both modes, the slice of
both revisions from RTL to GDS with SIGNOFF PASS, revision B's ECO (44 cells
added or removed, equivalence proved, frozen check passed), the hand-off of
both slice revisions and of the top (`make handoff`, whose top views carry
the top's open items), and the top from
RTL to GDS on the 5:2 floorplan with its scan chains through the slices.
The four slice mutants that survived the first sign-off now have tests that
kill them, and the two that remain are proved equivalent (`make
mutant-proofs`), as is revision B's one survivor.

What is open, each with its figure in `signoff/pending` and its cause in
`runs/top_closure.rst`: the top's detailed route (the merge box takes the
450 spine nets and the 450 hop nets on one 90 um edge, and the global route
does not see the crowding at its adjustment of 0.15), and with it DRC and
LVS; setup at the top, where the split clock gates are clocked about 180 ps
ahead of their registers and their enables from `hdr_valid` miss by up to
250 ps, and nothing repairs setup after the tree; hold, which the ECO stage
repaired with 12,380 delay cells into the congested region; the flat
insertion and skew (the slice's own spread of 101 ps at SS leaves no room
for the 100 ps flat limit); the top's handoff views and its timing with
revision B's slice views. A clock tree that splits the big gates into
copies of 16 registers, clones their enables and repairs setup after the
tree met -31.8 ps at the tree stage and -37.4 ps at a trial global route
(with 322 overflows); it is in the flow of the landing commit but has not
been routed.

Weaknesses that are known and listed: the Murphi models are cut to two rows
a bank and one slice and leave out resets and the ring; the slice's repair
stage after routing routes the whole slice again; the slice's hold margin
(1.7 ps) is below what flat timing may take from it; mutant draws with seeds
2 and 3 leave survivors in revision A's scoreboard, clock gate, allocator
and ring node that the sign-off draw does not, and no test was added for
them; the top's draw leaves one survivor in a slice's scoreboard
(`state_taken[1]` of slot 84 of `u_slice2` stuck at 1), with no test added; the proof of revision B's credit mutant assumes that a release hits
only an occupied slot; the testbench does not check a header's latency when
it meets a recirculated vector at the arbiter (design review T3).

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
checkout with an empty HOME it took 12 min 24 s (commit `7c0d3a5`).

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
| `make top-final` | top synthesis to GDS on the slice views (`TOP_DR_PASSES` bounds the detailed route, `TOP_HOLD_ECO=0` skips the hold ECO) |
| `make cell-counts` | cells of both levels at synthesis and as placed, by kind |
| `make handoff`, `handoff-sdc-check-bad`, `handoff-pins-check-bad` | hand-off views of the top and both slice revisions in `build/handoff`, with a manifest: database, GDS, LEF, Liberty and SPEF at SS, TT and FF (one session a corner), netlist, stand-alone SDC of both modes and pin order; the SDC check seen failing on constraints that source the sign-off helpers, read the environment or name a lost port; and the comparison of both revisions' pin orders seen failing on a moved pin |
| `make flat-timing`, `flat-timing-bad` | both levels timed flat at SS and FF in both modes, with insertion and skew over every clock pin |
| `make scan-shift-slice`, `scan-shift-top`, `scan-shift-bad` | a pattern shifted through every traced chain of the gate netlists |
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
