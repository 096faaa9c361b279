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
final DEFs), and the 63 router markers of
`top_p` in `runs/top_p_markers.png` (written by `flow/marker_map.py`).

## Status

The design as a whole is **not signed off**. Both revisions of the slice
partition are: run `clean_1` (`runs/top_closure.rst`, section 14) built
every result from an empty build folder at commits `815505f` to `a474079`,
and the slice passed (`record_slice_9`, SIGNOFF PASS, 29 checks), as did
revision B, made again by its ECO on that database (`record_b_3`, SIGNOFF
PASS, 30 checks). The slice's own checks passed in the same build folder,
each seen failing on its damaged input.

The top of this release's figures is run `top_t` (`runs/top_closure.rst`,
section 24), made from run `top_r` (section 22: the slices' clk and
ring_clk pins on H-trees of their own, routed clk pins within 5 ps, flat
insertion 570.1 ps and skew 98.6 ps at SS). Its changes (commit `767a212`)
answer two causes found this session: the ECO's incremental route stops
with DRT-1231 on this routed database even with no edit at all
(`u_recirc_skid.entry[259]_reg/SE`, at the start of pass 0), so the ECO now
takes every wire off after its edits and routes the whole top from its
guides; and the ring H-tree's guides sent its western leaves 113 um down
M3 and its legs along M4, so its nets now get guides of their own on M6
and M7. `top_t` carries the ECO's edits (1,292 hold cells for both modes,
272 slew misses repaired, the dead inverter removed), its whole route
left 70 markers after pass 5, and the ring tree's nets came out on M6 and
M7 as long as their legs. The finish stage reads setup -88.7 ps and hold
-7.4 ps, with 27 slew misses (342 on `top_r`).

Its sign-off run `record_top_9` (the whole command with `--record`, on
8 threads) read: slack open (setup -88.7 ps at SS in the parser walkers,
588 endpoints; hold -11.3 ps functional at FF at 37 header input
registers, -4.6 and -39.2 ps in shift mode at TT and FF, 902 endpoints
from the top's ring registers into the recirculation buffer's entries,
since the ECO's hold cells were sized on `top_r`'s wires before the whole
route); electrical open (27, 10 and 6 slew pins at SS, TT and FF, worst
449.9 ps at a first spine repeater's input); DRC open (4 rules, 20
markers in the middle channel, in the 305 of 1,525 windows the deck
drew); LVS open (12 shorts among spine repeater nets); grid, parasitics,
corners, macros and the design, bench, equivalence and mutant checks
pass, as do clocks, crossings, sdc, constrained and exceptions. It ended
SIGNOFF OPEN, 23 passed; open: routing (14 rules, 70 markers, 14 shorts,
in the middle channel), ir (3.05%, the tool item), drc, lvs, slack and
electrical, and wrote `runs/signoff.csv`. The top with revision B's slice views (`signoff run
signoff/hdisp_top.toml -D rev=b`, run `record_top_b_1`, the same database
with revision B's RTL, bench, stream and hand-off views) read the same
slack, electrical and LVS figures and ended the same way: SIGNOFF OPEN,
23 passed, with the same six checks open. The sign-off figures
of `top_r` are those of `record_top_8` (section 23).

The own checks on `top_t` (`runs/own_checks.rst`, section 6): targets
(outline 2.50:1, channels, utilization 52.0%, SLVT 8.9%, latency 10
cycles), scan shift of the top and `flat-timing-bad` pass; flat timing
fails on setup -90.6 ps, hold (-52.0 ps functional and -71.2 ps in shift
mode at FF, -124.7 ps on `top_r`) and skew (111.3 ps at SS against 100;
98.6 ps on `top_r`), with insertion (585.3 ps) within its limit.

The figures below come from the RTL frozen at `c915493` with the later
changes listed in the specification's section 12: the slice's from run
`clean_1` (commits `815505f` to `a474079`), the top's figures from run
`top_t` (commit `767a212`) and its sign-off run `record_top_9`, unless a
row names another run. Figures that rest on the
register file's typical-only view are estimates.

The targets of the specification against the measured results are listed
below. Figures are the sign-off command's unless the source is an own check.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock, slice | 943 ps | setup +2.4 ps at SS, hold +1.7 ps (shift, FF); revision B +2.1 ps and +2.1 ps | record_slice_9, record_b_3 (clean_1) | met |
| Core clock, top | 943 ps | setup -88.7 ps at SS (588 endpoints, the parser walkers' register paths, their logic depth); hold -11.3 ps at FF functional (37 header input registers), -4.6 and -39.2 ps in shift mode at TT and FF (902 endpoints, the top's ring registers into the recirculation buffer) | record_top_9 on top_t | missed |
| Routing, DRC, LVS, slice | clean | 0 router markers, DRC no class beyond stock blocks, LVS pass, both revisions | record_slice_9, record_b_3 | met |
| Routing, DRC, LVS, top | clean | router check: 14 rules, 70 markers, 14 shorts in the middle channel; DRC 4 rules, 20 markers; LVS 12 shorts (90 markers, 48 and 8 on top_r) | record_top_9 on top_t | open |
| Sustained rate | 2.0 cycles per vector | 2.000, recirculated alone 2.000 | bench, test=workload, test=recirc_rate | met |
| Write latency | 11 cycles | 10 | bench, test=latency; targets-check | met |
| Insertion delay | 595 ps flat | 473.9 to 585.3 ps at SS, 300.3 to 404.9 ps at FF over 46,221 clock pins (570.1 ps at SS on top_r) | flat-timing on top_t | met |
| Clock skew | 100 ps flat | 111.3 ps at SS, 104.5 ps at FF (98.6 and 92.3 ps on top_r: the whole route moved the top's latest registers) | flat-timing on top_t | missed |
| Flat timing | met at SS and FF in both modes | setup -90.6 ps (func, SS, the walkers, 643 endpoints), hold -19.9 ps (func, SS) and -52.0 ps (func, FF, the header input registers against the flat mean of all sinks), -67.7 ps (shift, SS) and -71.2 ps (shift, FF) inside the slices, whose ring_clk pins still come after their clk pins (-124.7 ps on top_r) | flat-timing on top_t | missed |
| Outline | about 5:2 | die 605.664 x 241.920 um, 2.50:1 | targets-check on clean_1 and top_r | met |
| Die area | goals 11,526 and 147,000 um2 | slice 11,525 um2, top 146,522 um2 | record_slice_9, targets-check | met |
| Partition utilization | 52% | 52.0% at floorplan, 60.0% routed | targets-check on clean_1 | met at floorplan |
| Channels | 12 um, nothing but repeaters, drops, clock buffers and taps | 11.664 um between slices, 10.248 um between rows; no other cell in a channel | targets-check on clean_1 and top_r | met |
| Slice routing layers | M1 to M5 | M2 to M5 | record_slice_9 | met |
| Top supply | M7 at most | grid and supply pins on M7 | record_top_4 (grid) | met |
| IR drop | 1.0% slice, 2.0% top | slice 0.55%; top by the sign-off analysis 3.05% on VDD and 2.60% on VSS on top_r (signoff 1.6d, record_top_8; the same on top_f), by `ir-spread` with the slices' current spread along their pins 1.24% on VDD and 1.25% on VSS | record_slice_9, record_top_8, ir-spread on top_p with record_top_7's power | slice met; top open as a tool item |
| SLVT share | 32% | 8.9% of the whole block (28,286 of 318,671) | targets-check on top_t | met |
| Cells, whole block | about 177,000 | 318,671 (63,231 + 8 x 31,930) as targets-check counts them | targets-check on top_t | above plan, NUM_CONTAINERS 12 |
| Revision B ECO | fewer than 300 cells | 40 added, 4 removed, 0 moved, 67 resized in place | rev-b-count | met |
| Mutants | 26 of 30, 14 of 20 | slice 30 of 30 and 18 of 20, the two control survivors proved equivalent; revision B 29 of 30 and 18 of 20, its survivor proved equivalent; top 29 of 30 and 20 of 20 | record_slice_9, record_b_3, record_top_4, mutant-proofs | met |
| Coverage | 90% lines and branches | slice 100% and 100% (270 lines, 152 branches); revision B 100% and 100% | record_slice_9, record_b_3 | met |
| Scan shift | every chain | 0 mismatches through every chain of the slice, revision B and the top | scan-shift-slice, rev-b-scan on clean_1, scan-shift-top on top_t | met |
| Sign-off | SIGNOFF PASS | slice A and B: SIGNOFF PASS (record_slice_9 and record_b_3 in clean_1); top: SIGNOFF OPEN, 23 passed on top_t (record_top_9): routing, ir, DRC, LVS, slack and electrical open; with revision B's views the same, SIGNOFF OPEN, 23 passed (record_top_b_1) | record_slice_9, record_b_3, record_top_9, record_top_b_1 | slice met, top open |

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
views' slew limit), the clock tree held as balanced through the repairs
(the top's registers at 519.8 to 561.7 ps at SS at the tree stage of
`top_p`), the flat insertion and skew over every clock pin of both levels
(570.1 ps and 98.6 ps at SS on `top_r`), and the test of a new and a recirculated vector meeting at the
arbiter (`test=hop_meet`, design review T3). The four slice
mutants that survived the first sign-off now have tests that kill them, and
the two that remain are proved equivalent (`make mutant-proofs`), as is
revision B's one survivor.

What is open, each with its figure in `signoff/pending` and its cause in
`runs/top_closure.rst` (sections 18 to 24):

- hold after the ECO: its hold cells are sized on the wires of the route
  before it, and the whole route that follows moves the top's clock and
  data wires, so `top_t` keeps 902 shift-mode misses at FF (-39.2 ps, the
  top's ring registers into the recirculation buffer) and 37 functional
  ones (-11.3 ps, header inputs); the next step is a second hold round on
  the routed `top_t`, routed whole again;
- setup at the top, -88.7 ps at SS in the parser walkers' paths: the worst
  path has 931 ps of logic, so it misses by about 10 ps even with equal
  clocks. Three trials missed: the setup repair on the global route's
  parasitics (crashed once, stalled once), SDFHx4 launch registers (10 ps
  gained, trial on `top_r`), and useful skew at the capture leaves (no
  room: the walker's key registers feed themselves). The fix is in the
  walker's RTL or synthesis;
- the ring_clk H-tree: on M6 and M7 since `top_t`, but its root keeps the
  delay set on the tree stage's estimate, so the slices' ring_clk pins
  still come about 50 ps after their clk pins at FF (u_slice2: 240.0
  against 189.8 ps) and flat shift hold inside the slices is -71.2 ps at
  FF; removing the root's two delay buffers (32 ps at FF) leaves about
  18 ps, so the ring root also needs a shorter path from the west edge;
- flat skew (111.3 ps at SS on `top_t`, 98.6 ps on `top_r`) and the flat
  hold of the header input registers, which flat timing times from the
  mean of all 46,221 sinks;
- 27 slew pins at SS, at first spine repeaters' inputs driven from the
  west region;
- the router markers in the middle channel (70 after pass 5 in `top_t`,
  where the 450 spine nets and their repeaters climb to M6 between the
  supply straps), with the DRC markers and LVS shorts at them (record_top_9:
  20 and 12); the router's later guide tiles pass runs on one thread
  without an end (73 minutes in `top_s`), so the route stops after pass 5;
- the top's drop by the sign-off analysis, a tool item (3.05% from its
  one-point feed of each slice supply pin on `top_r`, record_top_8, and the
  same in a retry with `--only ir` this session), with `make ir-spread`
  standing in (1.24% on `top_p`);
- the top's hand-off views, last built from `top_f`;
- `make signoff` from a clean checkout as one command, which was not run
  (about six hours of runs; the top's stages ran as make targets and
  scripted stages on copies of `top_r`'s build folder);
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
