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
outline in `runs/top_route_markers.png`).

## Status

The design as a whole is **not signed off**. Both revisions of the slice
partition are. This machine's earlier build folder was lost, and run
`clean_1` (`runs/top_closure.rst`, section 14) built every result again from
an empty build folder, as the make targets and sign-off commands of `make
signoff`, at commit `815505f` and, from the top's detailed route on, at
`a474079`, which only bounds that route at pass 5. The slice came out with
the sign-off figures of run `slice_route_7` and passed (`record_slice_9`,
SIGNOFF PASS, 29 checks). Revision B, made again by its ECO on that
database, passed too (`record_b_3`, SIGNOFF PASS, 30 checks). The slice's
own checks passed in the same build folder: floorplan and scan check,
four-state run, revision B's cell count (44 logic cells) and scan shift of
both revisions, each check seen failing on its damaged input.

The top was built in the same run with the changes of commit `d4e27e2`,
their first run: the header handshake's pins at the middle of the west
edge, a placed tree for the header clock gates' enables, and rail stacks of
one cut a layer. It reached the global route at -47.9 ps of setup and -3.9
ps of hold (top_route_6: -121.5 ps and -5.0 ps). Its detailed route left 61
markers after pass 5 (117 after pass 4 in top_route_6); the router's guide
tiles pass that followed ran on one thread for 51 minutes without ending and
was stopped, and the route was run again with its last pass at 5, with the
same 61 markers. The ECO stage after the route put in 452 hold cells and
repaired 291 slew misses, and its detailed route stopped in its third pass
on pins without access points next to the new cells (DRT-1231), so the top
was finished without the ECO's edits: setup -74.1 ps (parser walkers, whose
launching registers are clocked 110.9 ps after the capturing ones), hold
-12.4 ps, 419 slew misses by the flow's count. Its sign-off run
`record_top_5` (the whole command) passed lock, size, design, structure,
bench, equiv, coverage, gatesim, rtl, mutants, power, placement, grid,
parasitics, corners, macros and the crossings items, and left slack (setup
-264.3 ps at SS from the core reset leaf of slice 7, hold -7.8 ps
functional and -55.4 ps in shift mode), electrical (419 slew pins), DRC (4
rules, 31 markers in the middle channel) and LVS (8 shorts) open; its drop analysis gave 3.05% on VDD and 2.59% on VSS (the tool item above), and routing, clocks and the constraint checks had not ended when the session closed: the timing port audits in shift mode at SS took about 50 minutes on one thread, and the one in functional mode at SS was running.

The own checks on the same build folder: targets (outline 2.50:1, channels
and their contents, utilization, SLVT 8.7%, latency 10 cycles) pass; scan
shift of the top failed to build on the first try, since its simulation
had no model of the split clock gates' ICGx5 cell, and passes with one (10
chains, 0 mismatches); flat timing fails in all four sessions (setup -996.5
ps at SS from the core reset leaf of slice 7, whose 123.7 fF wire reaches
the slice pin at 2.3 ns of slew, which the slice's timing view lets the
top's repair miss; insertion up to 648.1 ps and skew 176.5 ps at SS). The
top's drop, which the sign-off analysis puts at 3.05%, comes mostly from
the way that analysis feeds a hardened block's current (one point on each
supply pin); `make ir-spread` stands in for it: 1.09% on VDD and 1.07% on VSS on the final top with its sign-off power, to which the slice's own 0.55% adds (against 2.0%); with the pins whole it gives 3.05% on VDD and fails (`ir-spread-bad`).

The figures below come from the RTL frozen at `c915493` with the later
changes listed in the specification's section 12, and from run `clean_1`
at commits `815505f` to `a474079` unless a row names another run. Figures
that rest on the register file's typical-only view are estimates.

The targets of the specification against the measured results are listed
below. Figures are the sign-off command's unless the source is an own check.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock, slice | 943 ps | setup +2.4 ps at SS, hold +1.7 ps (shift, FF); revision B +2.1 ps and +2.1 ps | record_slice_9, record_b_3 (clean_1) | met |
| Core clock, top | 943 ps | setup -264.3 ps at SS (600 endpoints, the core reset leaf into slice 7; the parser walkers at -74.1 ps by the flow); hold -7.8 ps functional at FF (37 endpoints), -26.1 ps at SS and -55.4 ps at FF in shift mode (148 and 1,162 endpoints) | record_top_5 | open |
| Routing, DRC, LVS, slice | clean | 0 router markers, DRC no class beyond stock blocks, LVS pass, both revisions | record_slice_9, record_b_3 | met |
| Routing, DRC, LVS, top | clean | 61 router markers after pass 5; DRC 4 rules, 31 markers at x 136 um in the middle channel, in the 305 windows run; LVS 8 shorts | clean_1, record_top_5 | open |
| Sustained rate | 2.0 cycles per vector | 2.000, recirculated alone 2.000 | bench, test=workload, test=recirc_rate | met |
| Write latency | 11 cycles | 10 | bench, test=latency; targets-check | met |
| Insertion delay | 595 ps flat | 471.6 to 648.1 ps at SS, 286.4 to 408.8 ps at FF | flat-timing on clean_1 | missed |
| Clock skew | 100 ps flat | 176.5 ps at SS, 122.4 ps at FF | flat-timing on clean_1 | missed |
| Flat timing | met at SS and FF in both modes | setup -996.5 ps (func, SS, the core reset leaf into slice 7, 674 endpoints), hold -37.7 ps (func, FF) and -136.5 ps (shift, FF); one dead inverter without parasitics | flat-timing on clean_1 | missed |
| Outline | about 5:2 | die 605.664 x 241.920 um, 2.50:1 | targets-check on clean_1 | met |
| Die area | goals 11,526 and 147,000 um2 | slice 11,525 um2, top 146,522 um2 | record_slice_9, targets-check | met |
| Partition utilization | 52% | 52.0% at floorplan, 60.0% routed | targets-check on clean_1 | met at floorplan |
| Channels | 12 um, nothing but repeaters, drops, clock buffers and taps | 11.664 um between slices, 10.248 um between rows; no other cell in a channel | targets-check on clean_1 | met |
| Slice routing layers | M1 to M5 | M2 to M5 | record_slice_9 | met |
| Top supply | M7 at most | grid and supply pins on M7 | record_top_4 (grid) | met |
| IR drop | 1.0% slice, 2.0% top | slice 0.55%; top by the sign-off analysis 3.05% on VDD and 2.59% on VSS (record_top_5), by `ir-spread` with the slices' current spread along their pins 1.09% on VDD and 1.07% on VSS | record_slice_9, record_top_5, ir-spread on clean_1 | slice met; top open as a tool item |
| SLVT share | 32% | 8.7% of the whole block | targets-check on clean_1 | met |
| Cells, whole block | about 177,000 | 316,162 (60,722 + 8 x 31,930) as targets-check counts them | targets-check on clean_1 | above plan, NUM_CONTAINERS 12 |
| Revision B ECO | fewer than 300 cells | 40 added, 4 removed, 0 moved, 67 resized in place | rev-b-count | met |
| Mutants | 26 of 30, 14 of 20 | slice 30 of 30 and 18 of 20, the two control survivors proved equivalent; revision B 29 of 30 and 18 of 20, its survivor proved equivalent; top 29 of 30 and 20 of 20 | record_slice_9, record_b_3, record_top_4, mutant-proofs | met |
| Coverage | 90% lines and branches | slice 100% and 100% (270 lines, 152 branches); revision B 100% and 100% | record_slice_9, record_b_3 | met |
| Scan shift | every chain | 0 mismatches through every chain of the slice, revision B and the top | scan-shift-slice, rev-b-scan, scan-shift-top on clean_1 (the top with the ICGx5 model of d8870b4) | met |
| Sign-off | SIGNOFF PASS | slice A and B: SIGNOFF PASS (record_slice_9 and record_b_3 in clean_1); top: not signed off, slack, electrical, DRC, LVS and ir (tool item) open, routing, clocks and the constraint checks not ended | record_slice_9, record_b_3, record_top_5 | slice met, top open |

What is closed: the RTL of both levels at full size, the testbench (18 runs
at revision A and 21 at revision B, all passing, with coverage and mutants
in CI), the two Murphi models, the constraints of both modes, the slice of
both revisions from RTL to GDS with SIGNOFF PASS, rebuilt from an empty
build folder in `clean_1`, revision B's ECO (44 cells added or removed,
equivalence proved, frozen check passed), the hand-off views of both slice
revisions and of the top (`make handoff` on `clean_1`, whose top views carry
the top's open items), the top from RTL to GDS on
the 5:2 floorplan with its scan chains through the slices, its outline,
channels and SLVT share within their limits, the crossings check of the
top (which now passes), and the test of a new and a recirculated vector
meeting at the arbiter (`test=hop_meet`, design review T3). The four slice
mutants that survived the first sign-off now have tests that kill them, and
the two that remain are proved equivalent (`make mutant-proofs`), as is
revision B's one survivor.

What is open, each with its figure in `signoff/pending` and its cause in
`runs/top_closure.rst` (sections 14 and 15):

- the ECO stage after the top's route, whose detailed route stops on pins
  without access points next to the new hold cells (DRT-1231), so that the
  top keeps its hold misses (-12.4 ps functional by the flow, -136.5 ps in
  shift mode flat) and 419 slew misses;
- setup at the top, where the parser walkers' launching registers sit on
  tree branches up to 110.9 ps later than their capturing registers
  (-74.1 ps), and the north-west corner of the west region, whose branches
  come up to 634.8 ps against the balancing cap of 573 ps;
- the core reset leaves, which reach the far slices over one unrepeated
  wire each (123.7 fF to slice 7, 2.3 ns of slew at the pin), which the
  slice's timing view hides from the top's repair (-996.5 ps flat);
- the flat insertion (648.1 ps) and skew (176.5 ps at SS);
- the 61 markers that the top's detailed route leaves after pass 5, with
  31 DRC markers of 4 rules and 8 LVS shorts;
- the top's drop by the sign-off analysis, which is a tool item (the
  analysis feeds each slice's current into one point a supply pin), with
  `make ir-spread` standing in;
- the top's timing with revision B's slice views, which was not run;
- release 1.0, which waits for the top's sign-off.

Weaknesses that are known and listed: the Murphi models are cut to two rows
a bank and one slice and leave out resets and the ring; the slice's repair
stage after routing routes the whole slice again; the slice's hold margin
(1.7 ps) is below what flat timing may take from it; mutant draws with seeds
2 and 3 leave survivors in revision A's scoreboard, clock gate, allocator
and ring node that the sign-off draw does not, and no test was added for
them; the top's draw leaves one survivor in a slice's scoreboard
(`state_taken[1]` of slot 84 of `u_slice2` stuck at 1), with no test added; the proof of revision B's credit mutant assumes that a release hits
only an occupied slot. The drop that `ir-spread` reports rests on its model of a slice's draw, spread evenly along each supply pin in pieces of 2.7 um, and is an estimate; the flat drop through a slice's own grid is not computed. The top's flow reads the slice's timing view without a limit on the slew at its input pins, so long wires into a slice are not repaired (the core reset leaves).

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
checkout with an empty HOME it took 10 min 47 s (commit `3cf1d13`).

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
