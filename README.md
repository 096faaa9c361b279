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
final DEFs), those of runs `clean_2`, `top_u`, `clean_3`, `top_v` and `top_w` in
`runs/clean_2_routed.png`, `runs/top_u_routed.png`,
`runs/clean_3_routed.png`, `runs/top_v_routed.png` and
`runs/top_w_routed.png` (written by
`flow/picture.tcl` from their routed databases ahead of the finish
stage's fill, whose cell outlines would cover the picture), and the 63 router markers of
`top_p` in `runs/top_p_markers.png` (written by `flow/marker_map.py`).

## Status

The design as a whole is **not signed off**. Both revisions of the slice
partition are. The slice figures come from run `clean_3`, which rebuilt
both levels and revision B from an empty build folder on the RTL of
commit `cf94617`. The top's figures come from run `top_v`: `clean_3`'s
routed top (its first detailed route) taken through the ECO, the new
threshold swap stage and the finish stage again with the flow of commit
`2ed9d83` (runs/top_closure.rst, section 30). A row that names another run
gives that run's figure.

Both slice revisions are signed off: `record_slice_12`, SIGNOFF PASS, 28
passed (setup +0.45 ps at SS, hold +5.0 ps), and `record_b_6`, SIGNOFF
PASS, 29 passed (+0.81 and +4.8 ps), with the slice's own checks passing.

The top's clock trees are trimmed on the routed wires: the route ECO moves
each of the top's 306 register branches toward a common target by taking
out, adding or changing the threshold of the delay cells in front of its
tap, and sets the slices' clk H-tree; the swap stage then reads the routed
clocks one corner a session, as flat timing does, and sets the thresholds
of the H-tree's root chain so that the slices' latest sink keeps the
insertion limit. Flat timing meets both clock targets: insertion 589.8 ps
at SS (limit 595) and skew 94.9 ps at SS and 89.2 ps at FF (limit 100),
with revision B's slice 590.1 ps and 95.1 and 89.2 ps. The top's registers
lie within 540.2 to 568.9 ps at SS.

Both sign-off runs of the top on `top_v` ended. With revision A slices,
`record_top_13` (the whole command with `--record`, 148 minutes): SIGNOFF
FAIL, 21 passed; failed: grid, only on its row in `signoff/pending`, which
named the unconnected cell of `clean_3` that the ECO now ties (nothing
under it failed, and the row is removed), and clocks (clock slew 63.0 ps at
TT against 60 at 7 register clock pins of the header buffer behind one
cluster gate copy); open: routing (59 markers), DRC (4 rules, 20 markers),
LVS (9 shorts), slack (setup -60.0 ps, the walkers; hold -1.9 ps functional
at FF, -4.7 ps at TT and -25.2 ps at FF in shift mode), electrical (3 slew
pins, worst 395.8 ps) and ir (the tool item). The constraint audits (sdc,
constrained, exceptions), levels and goals passed. With revision B slices,
`top_b_2` (the whole command with `-D rev=b`, 187 minutes, started at 08:33
after a first try was stopped by the machine's memory limit): SIGNOFF FAIL
hdisp_top-b (not signed off): 21 passed; failed: grid, clocks, record;
open: routing, ir, drc, lvs, slack, electrical; not applicable: frozen,
antenna, rebuilt, faults. It read as record_top_13 in every check they
share, and failed record as well: it ran without `--record`, and the
hdisp_top-b rows of `runs/signoff.csv`, written by record_top_b_1 on an
earlier top, lack the three stream figures and hold that top's setup slack
(-88.7 ps) and excepted endpoint count (3,548 against 3,560).

Flat timing fails on setup (-60.0 ps, the walkers) and on hold at input
ports' paths into the top's registers, which it times from the mean of all
46,220 sinks, earlier than the top's own registers: -30.2 ps functional at
FF (header data), -13.1 ps functional at SS (recirculation inputs), and
-16.4 ps and -38.3 ps in shift mode at SS and FF (the scan enable into the
header buffers). No failing endpoint lies inside a slice.

The figures below come from the RTL frozen at `c915493` with the later
changes listed in the specification's section 12. Figures that rest on the
register file's typical-only view are estimates.

The targets of the specification against the measured results are listed
below. Figures are the sign-off command's unless the source is an own check.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock, slice | 943 ps | setup +0.45 ps at SS, hold +5.0 ps (shift, FF); revision B +0.81 ps and +4.8 ps | record_slice_12, record_b_6 (clean_3) | met |
| Core clock, top | 943 ps | setup -60.0 ps at SS (the parser walkers); hold -1.9 ps at FF functional (walker word_pick registers into the header buffers' scan inputs), -4.7 ps at TT (scan_en into the header buffers' scan enables) and -25.2 ps at FF in shift mode (the top's ring registers into the ring register file), output hold -2.0 ps in shift mode at FF; 3 slew pins at each corner, worst 395.8 ps; clock slew 63.0 ps at TT at 7 pins (limit 60) | record_top_13 on top_v | missed |
| Routing, DRC, LVS, slice | clean | 0 router markers, DRC no class beyond stock blocks, LVS pass, both revisions | record_slice_12, record_b_6 | met |
| Routing, DRC, LVS, top | clean | 59 router markers after pass 5 (17 shorts), 58 of them in the middle channel; LVS 9 shorts and DRC 4 rules, 20 markers at them (M6.AUX.3 10, M6.S.1 6, M4.AUX.3 2, M4.S.1 2) (record_top_13; clean_3: 71 markers, 10 shorts, 5 rules and 40 markers; top_u: 39, 6, 4 rules and 16 markers) | record_top_13 on top_v | open |
| Sustained rate | 2.0 cycles per vector | 2.000, the worst of one-beat, two-beat and mixed headers back to back with `hdr_valid` held high (2.000 each); recirculated alone 2.000 | bench, test=workload, test=recirc_rate (record_slice_12) | met |
| Write latency | 11 cycles | 10 | bench, test=latency; targets-check | met |
| Insertion delay | 595 ps flat | 494.8 to 589.8 ps at SS over 46,220 clock pins (the top's registers 540.2 to 568.9 ps, the slices' register file clock pins latest), 316.7 to 405.9 ps at FF; 590.1 ps with revision B's slice | flat-timing and flat-timing-b on top_v | met |
| Clock skew | 100 ps flat | 94.9 ps at SS, 89.2 ps at FF; 95.1 and 89.2 ps with revision B's slice | flat-timing and flat-timing-b on top_v | met |
| Flat timing | met at SS and FF in both modes | setup -60.0 ps (func, SS, the walkers); hold -13.1 ps (func, SS, recirculation inputs), -30.2 ps (func, FF, header data inputs), -16.4 ps (shift, SS) and -38.3 ps (shift, FF, scan_en into the header buffers' scan enables), all on input ports' paths, timed from the mean of all sinks; none inside a slice | flat-timing on top_v | missed |
| Outline | about 5:2 | die 605.664 x 241.920 um, 2.50:1 | targets-check on top_v | met |
| Die area | goals 11,526 and 147,000 um2 | slice 11,525 um2, top 146,522 um2 | record_slice_12, targets-check | met |
| Partition utilization | 52% | 52.0% at floorplan, 60.1% routed | targets-check on top_v | met at floorplan |
| Channels | 12 um, nothing but repeaters, drops, clock buffers and taps | 11.664 um between slices, 10.248 um between rows; no other cell in a channel | targets-check on top_v | met |
| Slice routing layers | M1 to M5 | M2 to M5 | record_slice_12 | met |
| Top supply | M7 at most | grid and supply pins on M7, every supply pin connected | record_top_13 (grid) | met |
| IR drop | 1.0% slice, 2.0% top | slice 0.55%; top by the sign-off analysis 3.05% on VDD and 2.60% on VSS (record_top_13 on top_v, the same as in every run since record_top_8), by `ir-spread` with the slices' current spread along their pins 1.18% on VDD and 1.22% on VSS | record_slice_10, record_top_13, ir-spread on top_v | slice met; top open as a tool item |
| SLVT share | 32% | 9.3% of the whole block (29,632 of 319,073) | targets-check on top_v | met |
| Cells, whole block | about 177,000 | 319,073 (62,793 + 8 x 32,035) as targets-check counts them | targets-check on top_v | above plan, NUM_CONTAINERS 12 |
| Revision B ECO | fewer than 300 cells | 40 added, 4 removed, 0 moved, 95 resized in place | rev-b-count on clean_3 | met |
| Mutants | 26 of 30, 14 of 20 | slice 30 of 30 and 18 of 20, the two control survivors proved equivalent; revision B 29 of 30 and 18 of 20, its survivor proved equivalent; top 29 of 30 and 20 of 20 | record_slice_9, record_b_3, record_top_4, mutant-proofs | met |
| Coverage | 90% lines and branches | slice 100% and 100% (270 lines, 152 branches); revision B 100% and 100% | record_slice_9, record_b_3 | met |
| Scan shift | every chain | 0 mismatches through every chain of the slice, revision B and the top | scan-shift-slice, rev-b-scan and scan-shift-top on clean_3 | met |
| Sign-off | SIGNOFF PASS | slice A and B: SIGNOFF PASS (record_slice_12 and record_b_6 on clean_3); top with revision A slices: SIGNOFF FAIL, 21 passed, failed grid (its stale pending row only) and clocks (record_top_13 on top_v); with revision B slices: SIGNOFF FAIL, 21 passed, failed grid and clocks as above and record (it ran without `--record`, and the hdisp_top-b rows of `runs/signoff.csv` are an earlier top's) (top_b_2 on top_v) | record_slice_12, record_b_6, record_top_13, top_b_2 | slice met, top open |

What is closed: the RTL of both levels at full size, the testbench (18
runs at revision A and 21 at revision B, all passing, with coverage and
mutants in CI), the two Murphi models, the constraints of both modes, the
slice of both revisions from RTL to GDS with SIGNOFF PASS (rebuilt from an
empty build folder in `clean_1`, `clean_2` and `clean_3`), revision B's ECO
(44 cells added or removed, equivalence proved, frozen check passed), the
top from RTL to GDS on the 5:2 floorplan with its scan chains through the
slices, its outline, channels and SLVT share within their limits, flat
insertion and skew at both corners with both slice revisions (`top_v`),
the grid with every supply pin connected (record_top_13, whose grid check
failed only on the stale pending row, now removed), the constraint audits
of the top, the shift hold of the slices' crossings in flat timing
(no miss inside a slice), `make signoff` covering the top with revision B
slices and flat timing with revision B's slice, and the test of a new and a
recirculated vector meeting at the arbiter (`test=hop_meet`, design review
T3). The four slice mutants that survived the first sign-off have tests
that kill them, and the two that remain are proved equivalent (`make
mutant-proofs`), as is revision B's one survivor. The hand-off views of
`make handoff` were last written in `clean_2` (run handoff_2) and were not
written again since; `make handoff-top-rev-b` was run on `top_v`.

What is open, each with its figure in `signoff/pending` and its cause in
`runs/top_closure.rst` (sections 18 to 30):

- setup at the top: the parser walkers (-60.0 ps at SS, record_top_13 and
  flat), whose logic misses by about 48 ps with equal clocks;
- hold at the top: -25.2 ps in shift mode at FF from the top's ring
  registers into the ring register file (345 endpoints), whose ring_clk
  tree of balancing delay cells comes earlier at FF than the core tree with
  its long trunk wires, and which the ECO repaired to 10 ps on the first
  route's wires; -4.7 ps at TT from `scan_en`; -1.9 ps functional at FF;
- hold in flat timing on input ports' paths (-30.2 ps functional at FF,
  -16.4 and -38.3 ps in shift mode at SS and FF), which flat timing times
  from the mean of all sinks, earlier than the top's own registers; the two
  shift figures are 2.8 and 3.3 ps worse than on `top_u`, since the slices
  came earlier to keep the insertion limit; delay cells behind the scan
  enable's port buffer could lift the shift misses, and were not run to a
  result;
- clock slew at one leaf of the header buffer's cluster gates (63.0 ps at
  TT, limit 60, 7 pins), new on `top_v`;
- slew pins at hop repeater inputs (3 at each corner, worst 395.8 ps);
- the router markers (59 after pass 5 on `top_v`, 58 in the middle channel,
  against 39 on `top_u`), with the DRC markers (20) and LVS shorts (9) at
  them; the router's later guide tiles pass runs on one thread without an
  end, so the route stops after pass 5;
- the top's drop by the sign-off analysis, a tool item (3.05% from its
  one-point feed of each slice supply pin in every run since record_top_8),
  with `make ir-spread` standing in (1.18% and 1.22% on `top_v`);
- `make signoff` as one command: `top_v` ran the top's stages and both
  sign-off runs side by side by hand, not through the one target;
- the record check of the top with revision B slices, whose rows in
  `runs/signoff.csv` are an earlier top's (top_b_2 ran without `--record`);
- release 1.0, which waits for the top's sign-off.

Weaknesses that are known and listed: the Murphi models are cut to two rows
a bank and one slice and leave out resets and the ring; the slice's repair
stage after routing routes the whole slice again; the slice's setup margin
is 0.45 ps (record_slice_12) and its functional hold margin 5.0 ps, below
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
through a slice's own grid is not computed. The ECO's clock trims read the
clocks with both corners loaded, which on `top_v` read the top's registers
9 to 11 ps later at SS than flat timing; the swap stage, which reads one
corner a session, corrects the slices' clk pins only. The route ECO lifts
and restores the tree's dont_touch marks around an inserted delay cell in
two places with the same lines (`duplicates` lists the pair).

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
checkout with an empty HOME it took 13 min 31 s with the sign-off run of the top beside it (commit `0b1b549`).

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
| `make top-final` | top synthesis to GDS on the slice views, hold cells before the detailed route (`TOP_DR_PASSES` bounds the detailed route); the ECO after it trims the top's register branches and sets the slices' clk H-tree and the ring_clk root on the extracted route, repairs hold of both modes and slew, and routes the whole top again (`TOP_HOLD_ECO=0` skips its edits, `TOP_ECO_DR_PASSES` bounds its route); the mend stage then places delay cells behind the scan enable's port buffer and repairs hold of both modes on the routed wires (the recirculation inputs against flat timing's reference), frees the nets at the ECO route's markers and routes only what it changed; the swap stage then sets the thresholds of the slices' clk H-tree root chain and leaves on the routed clocks, read one corner a session, and of the clock drivers over the slew limit at TT |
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
