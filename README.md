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
final DEFs), those of runs `clean_2` and `top_u` in
`runs/clean_2_routed.png` and `runs/top_u_routed.png` (written by
`flow/picture.tcl` from their routed databases ahead of the finish
stage's fill, whose cell outlines would cover the picture), and the 63 router markers of
`top_p` in `runs/top_p_markers.png` (written by `flow/marker_map.py`).

## Status

The design as a whole is **not signed off**. Both revisions of the slice
partition are. The figures below name their run; the runs of this release
are `clean_2` (both levels from an empty build folder, commits `d07c14c`
and `6c790ad`), `shift_ring_1` (the slice with the shift crossing repair,
commit `3297dc7`) and `top_u` (clean_2's top again from its global route,
commit `e08849f`), each recorded in `runs/top_closure.rst` (sections 26 and
28).

The slice's repair stage now gives the shift mode's crossings from its clk
registers into its ring_clk registers delay cells to a 65 ps margin (103
cells). Flat timing of clean_2 had failed them inside every slice by up to
55.7 ps at FF where the slice alone passed by 1.7 ps: the slice's own
analysis must drive its clock ports from the specification's BUFx2 (the
sign-off command's sdc check failed a trial that drove them as the top does,
`sclk_drv_1`), about 29 ps slower at FF than the top's H-tree, and the
derates of the top's two separate trees take about 20 ps more. The slice of
`shift_ring_1` is signed off in both revisions (`record_slice_11`, SIGNOFF
PASS, 28 passed, setup +0.4 ps, hold +5.0 ps; `record_b_5`, SIGNOFF PASS, 29
passed, +0.8 and +4.8 ps, revision B made again by its ECO on it, 44 cells),
and with it in place of clean_2's slice, flat timing of the top of `top_u`
has no failing endpoint inside a slice and a skew of 98.7 ps (limit 100).
That slice is main's flow from commit `1d96462`; the top in this release's
figures was built on the views of clean_2's slice, and the next top is built
on the new one's.

The top of `top_u` took clean_2's top again from its global route with hold
cells in chains of up to three and two new ECO steps: the slices' clk
H-tree root balanced against the top's registers on the extracted first
route (no change was possible there inside the insertion limit's guard),
and the drivers of pins left over the slew limit resized. Its ECO put 1,033
hold cells in, and its whole route left 39 markers after pass 5 (63 on
clean_2); the finish stage reads setup -82.5 ps and hold -4.8 ps (-89.4 and
-10.7 on clean_2).

Its sign-off run `record_top_11` (the whole command with `--record`,
08:00 to 11:12): SIGNOFF OPEN, 23 passed (clocks, sdc, constrained and
exceptions among them); open: slack (setup -92.7 ps at SS, 526 endpoints;
hold -4.8 ps functional and -27.9 ps in shift mode at FF), electrical (12,
5 and 6 slew pins at SS, TT and FF), routing (39 markers, 7 of them
shorts), DRC (4 rules, 16 markers, against 6 and 29 on clean_2), LVS (6
shorts, against 10) and ir (the tool item, 3.05% again).

Flat timing of `top_u` (`make flat-timing`, its own slice): setup -110.9 ps
at SS (a spine bit behind a net that the ECO's route drew over 317 um for
45 um round the crowded mouth of the middle channel; the parser walkers at
-82.5 ps after it); functional hold -9.3 ps at SS and -34.7 ps at FF at the
parser's header input registers (timed from the mean of all sinks, 36 ps
before the top's own registers' mean); shift hold -64.1 and -67.1 ps inside
the slices (clean_2's slice); insertion 573.8 ps, skew 100.1 ps at SS and
93.5 ps at FF. With the slice of `shift_ring_1`: shift hold -13.6 and -35.0
ps at the parser's scan enable and header input registers, skew 98.7 ps.

A trial ECO on `top_u`'s first route leaves the nets into the spine and hop
repeaters to driver resizing only (run `eco_spine_1`, section 28): the
detoured spine net is gone, flat setup reads -85.4 ps (the walkers), the
finish stage counts 6 slew pins at SS (12 on `top_u`), and the route left
63 markers (39); it is in the flow (commit `747af1d`) for the next top and
was not signed off.

The figures below come from the RTL frozen at `c915493` with the later
changes listed in the specification's section 12. Figures that rest on the
register file's typical-only view are estimates.

The targets of the specification against the measured results are listed
below. Figures are the sign-off command's unless the source is an own check.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock, slice | 943 ps | setup +0.4 ps at SS, hold +5.0 ps (shift, FF); revision B +0.8 ps and +4.8 ps | record_slice_11, record_b_5 (shift_ring_1) | met |
| Core clock, top | 943 ps | setup -92.7 ps at SS (sp_vec[106]_reg into u_slice7 behind the detoured spine net; the walkers at -82.5 ps); hold -4.8 ps at FF functional (walker word_pick registers), -27.9 ps in shift mode at FF (the top's ring registers into the parse table) | record_top_11 on top_u | missed |
| Routing, DRC, LVS, slice | clean | 0 router markers, DRC no class beyond stock blocks, LVS pass, both revisions | record_slice_11, record_b_5 | met |
| Routing, DRC, LVS, top | clean | 39 router markers after pass 5; DRC 4 rules, 16 markers in the 305 windows drawn (M4.S.1 6, M6.S.1 4, M6.AUX.3 4, M4.S.2 2); LVS 6 shorts, all in the middle channel (clean_2: 63 markers, 6 rules and 29 markers, 10 shorts) | top_u route, record_top_11 | open |
| Sustained rate | 2.0 cycles per vector | 2.000, recirculated alone 2.000 | bench, test=workload, test=recirc_rate | met |
| Write latency | 11 cycles | 10 | bench, test=latency; targets-check | met |
| Insertion delay | 595 ps flat | 473.7 to 573.8 ps at SS, 300.6 to 394.2 ps at FF over 46,221 clock pins | flat-timing on top_u | met |
| Clock skew | 100 ps flat | 100.1 ps at SS, 93.5 ps at FF; 98.7 and 93.6 ps with the shift_ring_1 slice (clean_2: 108.8 and 102.5 ps) | flat-timing on top_u | missed by 0.1 ps; met with the new slice |
| Flat timing | met at SS and FF in both modes | setup -110.9 ps (func, SS, a detoured spine net; walkers -82.5 ps), hold -9.3 ps (func, SS) and -34.7 ps (func, FF, the header input registers against the flat mean), -64.1 ps (shift, SS) and -67.1 ps (shift, FF) inside clean_2's slices; with the shift_ring_1 slice -13.6 and -35.0 ps at the top's parser registers | flat-timing on top_u | missed |
| Outline | about 5:2 | die 605.664 x 241.920 um, 2.50:1 | targets-check on top_u | met |
| Die area | goals 11,526 and 147,000 um2 | slice 11,525 um2, top 146,522 um2 | record_slice_11, targets-check | met |
| Partition utilization | 52% | 52.0% at floorplan, 60.0% routed (clean_2's slice), 61% (shift_ring_1) | targets-check on top_u | met at floorplan |
| Channels | 12 um, nothing but repeaters, drops, clock buffers and taps | 11.664 um between slices, 10.248 um between rows; no other cell in a channel | targets-check on top_u | met |
| Slice routing layers | M1 to M5 | M2 to M5 | record_slice_11 | met |
| Top supply | M7 at most | grid and supply pins on M7 | record_top_11 (grid) | met |
| IR drop | 1.0% slice, 2.0% top | slice 0.55%; top by the sign-off analysis 3.05% on VDD and 2.60% on VSS (record_top_11, tried again: the same as in every run since record_top_8), by `ir-spread` with the slices' current spread along their pins 1.23% on VDD and 1.25% on VSS | record_slice_10, record_top_11, ir-spread on top_u | slice met; top open as a tool item |
| SLVT share | 32% | 8.9% of the whole block (28,269 of 318,590) | targets-check on top_u | met |
| Cells, whole block | about 177,000 | 318,590 (63,150 + 8 x 31,930) as targets-check counts them | targets-check on top_u | above plan, NUM_CONTAINERS 12 |
| Revision B ECO | fewer than 300 cells | 40 added, 4 removed, 0 moved, 95 resized in place | rev-b-count on shift_ring_1 | met |
| Mutants | 26 of 30, 14 of 20 | slice 30 of 30 and 18 of 20, the two control survivors proved equivalent; revision B 29 of 30 and 18 of 20, its survivor proved equivalent; top 29 of 30 and 20 of 20 | record_slice_9, record_b_3, record_top_4, mutant-proofs | met |
| Coverage | 90% lines and branches | slice 100% and 100% (270 lines, 152 branches); revision B 100% and 100% | record_slice_9, record_b_3 | met |
| Scan shift | every chain | 0 mismatches through every chain of the slice, revision B and the top | scan-shift-slice, rev-b-scan on shift_ring_1, scan-shift-top on top_u | met |
| Sign-off | SIGNOFF PASS | slice A and B: SIGNOFF PASS (record_slice_11 and record_b_5 on shift_ring_1, as record_slice_10 and record_b_4 on clean_2); top: SIGNOFF OPEN, 23 passed on top_u (record_top_11): routing, ir, DRC, LVS, slack and electrical open | record_slice_11, record_b_5, record_top_11 | slice met, top open |

What is closed: the RTL of both levels at full size, the testbench (18 runs
at revision A and 21 at revision B, all passing, with coverage and mutants
in CI), the two Murphi models, the constraints of both modes, the slice of
both revisions from RTL to GDS with SIGNOFF PASS (rebuilt from an empty
build folder in `clean_1` and `clean_2`, and signed off again with the shift
crossing repair in `shift_ring_1`), revision B's ECO (44 cells added or
removed, equivalence proved, frozen check passed), the hand-off views of
both slice revisions and of the top (`make handoff` in `clean_2`, run
handoff_2, whose views predate the shift crossing repair and carry the
top's open items), the top from RTL to GDS on the 5:2 floorplan with its
scan chains through the slices, its outline, channels and SLVT share within
their limits, the crossings check of the top, the flat insertion over every
clock pin of both levels (573.8 ps at SS on `top_u`), the shift hold of the
slices' crossings in flat timing (no miss inside a slice with the
`shift_ring_1` slice), and the test of a new and a recirculated vector
meeting at the arbiter (`test=hop_meet`, design review T3). The four slice
mutants that survived the first sign-off have tests that kill them, and the
two that remain are proved equivalent (`make mutant-proofs`), as is
revision B's one survivor.

What is open, each with its figure in `signoff/pending` and its cause in
`runs/top_closure.rst` (sections 18 to 28):

- the top on the new slice: the slice of main's flow (`shift_ring_1`) is
  signed off, and the top must be built again on its views and signed off;
- setup at the top: a spine bit behind a net that the ECO's route drew
  round the crowded mouth of the middle channel (-92.7 ps at SS,
  record_top_11; -110.9 ps flat), and the parser walkers (-82.5 ps), whose
  launch and capture branches part at `clk_spine_1` with six and four
  balancing delay cells (41.6 ps between their own paths) and whose logic
  would still miss by 47.8 ps with equal clocks;
- hold at the top: -27.9 ps in shift mode at FF (the top's ring registers
  into the parse table, after chained hold cells; -35.9 ps on clean_2), and
  the header input registers in flat timing (-34.7 ps at FF), which flat
  timing times from the mean of all sinks, 36 ps before the top's own
  registers' mean: the top's tree must bring its registers to the slices'
  mean, which the routed tree misses;
- flat skew: 100.1 ps on `top_u` (98.7 ps with the new slice), with the
  slices' sinks alone spanning 98.1 ps; the slice's two latest register file
  clock pins come 29 ps after its latest register, and pulling them in
  needs the slice signed off again;
- slew pins at first spine repeaters' inputs driven from the west region
  and at hop repeaters (12 at SS, 5 at TT and 6 at FF in record_top_11,
  worst 512.3 ps on the detoured spine net);
- the router markers in the middle channel (39 after pass 5 on `top_u`),
  with the DRC markers (4 rules, 16 markers in record_top_11) and LVS
  shorts at them; the router's later guide tiles pass runs on one thread
  without an end, so the route stops after pass 5;
- the top's drop by the sign-off analysis, a tool item (3.05% from its
  one-point feed of each slice supply pin in every run since record_top_8),
  with `make ir-spread` standing in (1.23% on VDD and 1.25% on VSS on
  `top_u`);
- `make signoff` as one command from a clean checkout: `clean_2` ran its
  targets and sign-off commands side by side from an empty build folder;
- release 1.0, which waits for the top's sign-off.

Weaknesses that are known and listed: the Murphi models are cut to two rows
a bank and one slice and leave out resets and the ring; the slice's repair
stage after routing routes the whole slice again; the slice's setup margin
is 0.4 ps (record_slice_11) and its functional hold margin 5.0 ps, below
what flat timing may take from a block; the shift crossing margin of 65 ps
rests on clean_2's flat figures and leaves about 15 ps for the ring pins
against the clk pins at the top; the ECO's analysis reads the nets that it
creates without parasitics; mutant draws with seeds 2 and 3 leave
survivors in revision A's scoreboard, clock gate, allocator and ring node
that the sign-off draw does not, and no test was added for them; the top's
draw leaves one survivor in a slice's scoreboard (`state_taken[1]` of slot
84 of `u_slice2` stuck at 1), with no test added; the proof of revision B's
credit mutant assumes that a release hits only an occupied slot. The drop
that `ir-spread` reports rests on its model of a slice's draw, spread evenly
along each supply pin in pieces of 2.7 um, and is an estimate; the flat drop
through a slice's own grid is not computed.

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
checkout with an empty HOME it took 12 min 16 s (commit `9de2a44`).

Other targets:

| Target | What it does |
|---|---|
| `make signoff` | both levels from a clean checkout to GDS, revision B by its ECO, the sign-off command four times (`hdisp_slice-a`, `hdisp_slice-b`, `hdisp_top-a`, `hdisp_top-b`), and the own checks below; it passes only when all four runs end in SIGNOFF PASS and every own check passes, a missing log or verdict counting as a failure |
| `make signoff-top-b`, `handoff-top-rev-b` | the top with revision B slices: the same top database streamed with revision B's slice layout and timed on revision B's hand-off LEF and Liberty (one session a corner), with revision B's RTL and bench |
| `make sim` | the testbench's runs on the RTL (Verilator) |
| `make rev-b-final`, `rev-b-sim`, `rev-b-count`, `rev-b-count-bad`, `rev-b-scan` | revision B: patched RTL and bench, the ECO on the routed slice, its bench, its cell count (and the count failing on a damaged database) and its scan shift |
| `make mutant-proofs` | equivalence proofs of the surviving mutants, each with a mutant that must fail |
| `make sim-x`, `sim-x-bad` | a short four-state run (Icarus): no control output unknown after reset; and the same with one output forced unknown, which must fail |
| `make model` | the two Murphi models (needs the Debian package rumur) |
| `make slice-place`, `slice-check` | slice through placement; placed slice against the floorplan and scan targets |
| `make slice-final` | slice clock tree, routing, repair (with delay cells on the shift mode's crossings into the ring registers, read in a session of their own), threshold swaps, fill, final database, netlist, SPEF and GDS |
| `make top-abstract` | slice LEF and timing views for the top, one session a corner |
| `make top-final` | top synthesis to GDS on the slice views, hold cells before the detailed route (`TOP_DR_PASSES` bounds the detailed route); the ECO after it balances the slices' clk and ring_clk roots on the extracted route and repairs hold of both modes and slew (`TOP_HOLD_ECO=0` skips it, `TOP_ECO_DR_PASSES` bounds its route) |
| `make cell-counts` | cells of both levels at synthesis and as placed, by kind |
| `make handoff`, `handoff-sdc-check-bad`, `handoff-pins-check-bad` | hand-off views of the top and both slice revisions in `build/handoff`, with a manifest: database, GDS, LEF, Liberty and SPEF at SS, TT and FF (one session a corner), netlist, stand-alone SDC of both modes and pin order; the SDC check seen failing on constraints that source the sign-off helpers, read the environment or name a lost port; and the comparison of both revisions' pin orders seen failing on a moved pin |
| `make flat-timing`, `flat-timing-b`, `flat-timing-bad` | both levels timed flat at SS and FF in both modes, with insertion and skew over every clock pin, with revision A's slice netlist and SPEF and again with revision B's |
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
