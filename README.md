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
outline in `runs/top_route_markers.png`). The routed tops of runs `top_f`
and `top_p` are in `runs/top_f_routed.png` and `runs/top_p_routed.png`
(written by `flow/picture.tcl` from their final databases), that of run
`top_r` and `top_t` in `runs/top_r_routed.png` and `runs/top_t_routed.png`
(written by `flow/picture.py`, which `flow/picture.tcl` calls, from their
final DEFs), that of run `clean_2` in `runs/clean_2_routed.png`
(written by `flow/picture.tcl` from its routed database ahead of the
finish stage's fill, whose cell outlines would cover the picture), and the 63 router markers of
`top_p` in `runs/top_p_markers.png` (written by `flow/marker_map.py`).

## Status

The design as a whole is **not signed off**. Both revisions of the slice
partition are. Run `clean_2` (`runs/top_closure.rst`, section 26) built
every result again from an empty build folder, at commit `d07c14c` for the
slice and revision B and `6c790ad` for the top, with the make targets and
sign-off commands that `make signoff` runs, side by side: the slice passed
(`record_slice_10`, SIGNOFF PASS, 28 passed), as did revision B, made again
by its ECO on that database (`record_b_4`, SIGNOFF PASS, 29 passed), each
with the figures of `clean_1`, and every own check of the slice passed,
each seen failing on its damaged input (`runs/own_checks.rst`, section 7).

The top of this release's figures is the top of `clean_2`. Its flow
changed in two places (commits `3ec664d` and `6c790ad`): the first
detailed route lays the ring_clk H-tree's own guides, so that the ECO sizes
its hold cells on the tree's final layers, and stops after pass 2, since
the ECO routes the whole top again; and the ECO takes the ring root's delay
cells out as far as the ring pins' lateness on the extracted top allows
(one of two: the pins came 8.7 ps after the clk pins at SS and 17.5 ps at
FF, against 48 to 63 ps on `top_r`). The ECO put 1,039 hold cells in and
repaired 271 slew misses, and its whole route left 63 markers after pass 5
(70 on `top_t`). The finish stage reads setup -89.4 ps and hold -10.7 ps.

Flat timing of `clean_2` (`make flat-timing`): setup -89.4 ps at SS in
the parser walkers; hold -18.9 ps (SS) and -52.5 ps (FF) in functional
mode at the header input registers, -40.9 ps (SS) and -55.7 ps (FF) in
shift mode inside the slices (-67.7 and -71.2 ps on `top_t`); insertion
581.2 ps (passes), skew 108.8 ps at SS and 102.5 ps at FF (limit 100).
The cause of the slices' shift misses was found in this run: the slice's
own constraints drive its clk port from a BUFx2, which starts its clock
29.4 ps late at FF, and its tree balanced the ring_clk branch against
that; at the top a BUFx12f drives the pin. With the derates on two trees
from two ports and the ring pins' 5.6 ps, that is about 57 ps against the
slice's 1.7 ps of margin. The fix is in the slice's constraints and tree,
with the slice signed off again. A trial with the clock ports driven by
a BUFx12f (run `sclk_drv_1`, section 27 of `runs/top_closure.rst`, not in
the flow) took the slice's ring branch from eight delay cells to five and
its global route hold from -12.1 to +20.1 ps, but its finish stage read
setup -33.3 ps (-1.5 ps on `clean_2`), since the slice's port budgets move
with its earlier clock; it was not signed off.

The top's sign-off run `record_top_10` (the whole command with `--record`,
started at 03:26) had not ended when this was written: slack open (setup
-89.4 ps at SS in the walkers, 552 endpoints; hold -12.0 ps functional at
FF at 24 header inputs, -35.9 ps in shift mode at FF at 585 endpoints,
misses larger than the one delay cell a net that the ECO gives; shift
passes at TT), electrical open (13, 7 and 2 slew pins at SS, TT and FF),
DRC open (6 rules, 29 markers in the middle channel), LVS open (10
shorts), ir open (the tool item, 3.05%); lock, size, design, structure,
equivalence, bench, coverage, placement, rtl, gatesim, mutants,
parasitics, corners, power, grid and crossings pass (section 26). Its
routing, clocks, sdc, constrained and exceptions checks had not ended, and
it wrote no row to `runs/signoff.csv`; the verdicts of `record_top_9` on
`top_t` (section 25: SIGNOFF OPEN, 23 passed; clocks, sdc, constrained and
exceptions passed) are the last whole ones.

The figures below come from the RTL frozen at `c915493` with the later
changes listed in the specification's section 12: the slice's from run
`clean_2` (`record_slice_10`, `record_b_4`), the top's from run `clean_2`
(finish stage, flat timing and own checks) where a row names it, and from
run `top_t` (commit `767a212`) and its sign-off run `record_top_9`
otherwise, unless a row names another run. Figures that rest on the
register file's typical-only view are estimates.

The targets of the specification against the measured results are listed
below. Figures are the sign-off command's unless the source is an own check.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock, slice | 943 ps | setup +2.4 ps at SS, hold +1.7 ps (shift, FF); revision B +2.1 ps and +2.1 ps | record_slice_10, record_b_4 (clean_2) | met |
| Core clock, top | 943 ps | setup -89.4 ps at SS (552 endpoints, the parser walkers' register paths, their logic depth); hold -12.0 ps at FF functional (24 header input registers), -35.9 ps in shift mode at FF (585 endpoints, the top's ring registers into the parse table, misses larger than one delay cell) | record_top_10 on clean_2 | missed |
| Routing, DRC, LVS, slice | clean | 0 router markers, DRC no class beyond stock blocks, LVS pass, both revisions | record_slice_10, record_b_4 | met |
| Routing, DRC, LVS, top | clean | 63 router markers after pass 5; DRC 6 rules, 29 markers; LVS 10 shorts, all in the middle channel (top_t: 70, 20 and 12) | clean_2 route, record_top_10 | open |
| Sustained rate | 2.0 cycles per vector | 2.000, recirculated alone 2.000 | bench, test=workload, test=recirc_rate | met |
| Write latency | 11 cycles | 10 | bench, test=latency; targets-check | met |
| Insertion delay | 595 ps flat | 472.4 to 581.2 ps at SS, 299.3 to 401.7 ps at FF over 46,221 clock pins (585.3 ps at SS on top_t) | flat-timing on clean_2 | met |
| Clock skew | 100 ps flat | 108.8 ps at SS, 102.5 ps at FF (111.3 and 104.5 ps on top_t): the top's latest registers against the slices' earliest sinks | flat-timing on clean_2 | missed |
| Flat timing | met at SS and FF in both modes | setup -89.4 ps (func, SS, the walkers, 593 endpoints), hold -18.9 ps (func, SS) and -52.5 ps (func, FF, the header input registers against the flat mean of all sinks), -40.9 ps (shift, SS) and -55.7 ps (shift, FF) inside the slices, from the slice's clk port driver in its own constraints (-67.7 and -71.2 ps on top_t) | flat-timing on clean_2 | missed |
| Outline | about 5:2 | die 605.664 x 241.920 um, 2.50:1 | targets-check on clean_1 and top_r | met |
| Die area | goals 11,526 and 147,000 um2 | slice 11,525 um2, top 146,522 um2 | record_slice_9, targets-check | met |
| Partition utilization | 52% | 52.0% at floorplan, 60.0% routed | targets-check on clean_1 | met at floorplan |
| Channels | 12 um, nothing but repeaters, drops, clock buffers and taps | 11.664 um between slices, 10.248 um between rows; no other cell in a channel | targets-check on clean_1 and top_r | met |
| Slice routing layers | M1 to M5 | M2 to M5 | record_slice_9 | met |
| Top supply | M7 at most | grid and supply pins on M7 | record_top_4 (grid) | met |
| IR drop | 1.0% slice, 2.0% top | slice 0.55%; top by the sign-off analysis 3.05% on VDD and 2.60% on VSS (record_top_10 on clean_2, tried again: the same as record_top_8 and record_top_9), by `ir-spread` with the slices' current spread along their pins 1.24% on VDD and 1.25% on VSS | record_slice_10, record_top_10, ir-spread on clean_2 | slice met; top open as a tool item |
| SLVT share | 32% | 8.9% of the whole block (28,287 of 318,407) | targets-check on clean_2 | met |
| Cells, whole block | about 177,000 | 318,407 (62,967 + 8 x 31,930) as targets-check counts them | targets-check on clean_2 | above plan, NUM_CONTAINERS 12 |
| Revision B ECO | fewer than 300 cells | 40 added, 4 removed, 0 moved, 67 resized in place | rev-b-count | met |
| Mutants | 26 of 30, 14 of 20 | slice 30 of 30 and 18 of 20, the two control survivors proved equivalent; revision B 29 of 30 and 18 of 20, its survivor proved equivalent; top 29 of 30 and 20 of 20 | record_slice_9, record_b_3, record_top_4, mutant-proofs | met |
| Coverage | 90% lines and branches | slice 100% and 100% (270 lines, 152 branches); revision B 100% and 100% | record_slice_9, record_b_3 | met |
| Scan shift | every chain | 0 mismatches through every chain of the slice, revision B and the top | scan-shift-slice, rev-b-scan on clean_1, scan-shift-top on top_t | met |
| Sign-off | SIGNOFF PASS | slice A and B: SIGNOFF PASS (record_slice_10 and record_b_4 in clean_2, as record_slice_9 and record_b_3 in clean_1); top, record_top_10 on clean_2 not ended (slack, electrical, DRC, LVS and ir open); top: SIGNOFF OPEN, 23 passed on top_t (record_top_9): routing, ir, DRC, LVS, slack and electrical open; with revision B's views the same, SIGNOFF OPEN, 23 passed (record_top_b_1) | record_slice_10, record_b_4, record_top_10, record_top_9, record_top_b_1 | slice met, top open |

What is closed: the RTL of both levels at full size, the testbench (18 runs
at revision A and 21 at revision B, all passing, with coverage and mutants
in CI), the two Murphi models, the constraints of both modes, the slice of
both revisions from RTL to GDS with SIGNOFF PASS, rebuilt from an empty
build folder in `clean_1` and again in `clean_2`, revision B's ECO (44 cells added or removed,
equivalence proved, frozen check passed), the hand-off views of both slice
revisions and of the top (`make handoff` in `clean_2`, run handoff_2,
whose top views carry the top's open items), the top from RTL
to GDS on
the 5:2 floorplan with its scan chains through the slices, its outline,
channels and SLVT share within their limits, the crossings check of the
top, the core reset leaves and the spine into the slices at SS (the slice
views' slew limit), the clock tree held as balanced through the repairs
(the top's registers at 519.8 to 561.7 ps at SS at the tree stage of
`top_p`), the flat insertion and skew over every clock pin of both levels
(570.1 ps and 98.6 ps at SS on `top_r`; insertion 581.2 ps on `clean_2`), and the test of a new and a recirculated vector meeting at the
arbiter (`test=hop_meet`, design review T3). The four slice
mutants that survived the first sign-off now have tests that kill them, and
the two that remain are proved equivalent (`make mutant-proofs`), as is
revision B's one survivor.

What is open, each with its figure in `signoff/pending` and its cause in
`runs/top_closure.rst` (sections 18 to 26):

- hold inside the slices in flat timing (shift mode, -55.7 ps at FF on
  `clean_2`): the slice's constraints drive its clk port from a BUFx2, so
  its own tree balanced the ring_clk branch against a clock 29.4 ps late;
  the slice's clock port drivers, its tree and its sign-off must be done
  again, and the top rebuilt on its new views;
- hold at the top after the ECO (record_top_10: -35.9 ps in shift mode at
  FF, 585 endpoints, the top's ring registers into the parse table; -12.0
  ps functional at FF, 24 header inputs): those misses were up to -62.7 ps
  before the ECO, which gives each net one delay cell of at most about
  35 ps at FF. Hold cells now go in chains of up to three (commit
  `a4d4388`, tried on `clean_2`'s extracted route: 1,192 cells, 149
  chains), which no full run has used yet;
- setup at the top, -89.4 ps at SS in the parser walkers' paths (finish
  stage and flat timing of `clean_2`; -88.7 ps in record_top_9): the worst
  path has 931 ps of logic, so it misses by about 10 ps even with equal
  clocks. Three trials missed: the setup repair on the global route's
  parasitics (crashed once, stalled once), SDFHx4 launch registers (10 ps
  gained, trial on `top_r`), and useful skew at the capture leaves (no
  room: the walker's key registers feed themselves). The fix is in the
  walker's RTL or synthesis;
- flat skew (108.8 ps at SS on `clean_2`: the top's registers, placed in
  the tree at 519 to 561 ps at SS, end up to 581.2 ps after the route,
  while the slices' earliest sinks are at 472.4 ps), and the flat hold of
  the header input registers, which flat timing times from the mean of all
  46,221 sinks (they are clocked about 110 ps after it at FF);
- slew pins at first spine repeaters' inputs driven from the west region
  and at hop repeaters (13 at SS, 7 at TT and 2 at FF in record_top_10;
  27, 10 and 6 in record_top_9);
- the router markers in the middle channel (63 after pass 5 in `clean_2`,
  70 in `top_t`, where the 450 spine nets and their repeaters climb to M6
  between the supply straps), with the DRC markers and LVS shorts at them
  (record_top_9: 20 and 12); the router's later guide tiles pass runs on
  one thread without an end (73 minutes in `top_s`), so the route stops
  after pass 5;
- the top's drop by the sign-off analysis, a tool item (3.05% from its
  one-point feed of each slice supply pin, record_top_8, record_top_9 and
  again record_top_10),
  with `make ir-spread` standing in (1.24% on VDD and 1.25% on VSS on `clean_2`);
- `make signoff` as one command from a clean checkout: `clean_2` ran its
  targets and sign-off commands side by side from an empty build folder,
  and the top's sign-off run had not ended when this was written;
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
checkout with an empty HOME it took 10 min 38 s (commit `4ecfb4b`).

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
