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
commit `cf94617`. The top's figures come from run `top_w`: `top_v`'s
routed ECO result taken through the new mend stage, the swap stage with
its clock slew step, and the finish stage with the flow of commit
`d96b85c` (runs/top_closure.rst, section 31); scan-shift-top ran with the
clock gate models of commit `72ed9c0`. A row that names another run gives
that run's figure.

Both slice revisions are signed off: `record_slice_12`, SIGNOFF PASS, 28
passed (setup +0.45 ps at SS, hold +5.0 ps), and `record_b_6`, SIGNOFF
PASS, 29 passed (+0.81 and +4.8 ps), with the slice's own checks passing.

The top's clock trees are trimmed on the routed wires: the route ECO moves
each of the top's 306 register branches toward a common target, and sets
the slices' clk H-tree; the mend stage then repairs hold of both modes on
the ECO's routed wires (the recirculation inputs as flat timing references
them, the scan enable behind two delay cells) and routes again the nets at
the ECO route's markers; the swap stage reads the routed clocks one corner
a session and sets the thresholds of the H-tree's root chain, and of the
two cluster gate copies whose clock pins read over 54 ps of slew at TT.
Flat timing meets both clock targets: insertion 588.3 ps at SS (limit 595)
and skew 93.3 ps at SS and 86.3 ps at FF (limit 100), with revision B's
slice 588.6 ps and 93.5 and 86.3 ps.

Both sign-off runs of the top on `top_w` ended, each the whole command
with `--record`. With revision A slices, `record_top_14` (`-j 4`, 177
minutes): SIGNOFF FAIL, 22 passed; failed: clocks and record, each only on
its row in `signoff/pending` (every clock item passed, clock slew 54.0 ps
at TT against 60, and the run wrote its 20 figures to `runs/signoff.csv`;
both rows are removed); open: routing (39 markers), DRC (3 rules, 18
markers), LVS (4 shorts), slack (setup -58.7 ps, the walkers; hold -11.1 ps
in shift mode at FF, every other hold item passing), electrical (3 slew
pins, worst 396.7 ps) and ir (the tool item). The constraint audits (sdc,
constrained, exceptions), grid, levels, goals and the function checks
passed. With revision B slices, `record_top_b_2` (`-D rev=b -j 7`, 179
minutes): SIGNOFF FAIL, 22 passed, failed and open on the same checks with
the same figures.

Flat timing passes hold at SS in both modes (+2.7 ps functional, +3.4 ps
shift) and fails setup (-58.7 ps, the walkers) and hold at FF (-28.0 ps
functional, -27.7 ps shift), on the header data inputs' paths into the
header buffers, which it times from the mean of all 46,220 sinks, earlier
than the top's own registers. No failing endpoint lies inside a slice.

The figures below come from the RTL frozen at `c915493` with the later
changes listed in the specification's section 12. Figures that rest on the
register file's typical-only view are estimates.

The targets of the specification against the measured results are listed
below. Figures are the sign-off command's unless the source is an own check.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock, slice | 943 ps | setup +0.45 ps at SS, hold +5.0 ps (shift, FF); revision B +0.81 ps and +4.8 ps | record_slice_12, record_b_6 (clean_3) | met |
| Core clock, top | 943 ps | setup -58.7 ps at SS (the parser walkers, 358 endpoints); hold -11.1 ps at FF in shift mode (the top's ring registers into the ring register file, 39 endpoints); every other hold and output item passes (functional +8.8, +8.6 and +0.5 ps at SS, TT and FF; shift +8.8 and +8.6 ps at SS and TT); 3 slew pins at each corner, worst 396.7 ps; clock slew 54.0 ps at TT (limit 60), every clock item passed | record_top_14 on top_w | missed |
| Routing, DRC, LVS, slice | clean | 0 router markers, DRC no class beyond stock blocks, LVS pass, both revisions | record_slice_12, record_b_6 | met |
| Routing, DRC, LVS, top | clean | 39 router markers after the mend stage's pass 3 (12 shorts), all in the middle channel; LVS 4 shorts and DRC 3 rules, 18 markers at them (M6.AUX.3 10, M6.S.1 6, M4.AUX.3 2) | record_top_14 on top_w | open |
| Sustained rate | 2.0 cycles per vector | 2.000, the worst of one-beat, two-beat and mixed headers back to back with `hdr_valid` held high (2.000 each); recirculated alone 2.000 | bench, test=workload, test=recirc_rate (record_slice_12) | met |
| Write latency | 11 cycles | 10 | bench, test=latency; targets-check | met |
| Insertion delay | 595 ps flat | 495.0 to 588.3 ps at SS over 46,220 clock pins (the slices' register file clock pins latest), 316.8 to 403.1 ps at FF; 588.6 ps with revision B's slice | flat-timing and flat-timing-b on top_w | met |
| Clock skew | 100 ps flat | 93.3 ps at SS, 86.3 ps at FF; 93.5 and 86.3 ps with revision B's slice | flat-timing and flat-timing-b on top_w | met |
| Flat timing | met at SS and FF in both modes | hold at SS met (+2.7 ps functional, +3.4 ps shift); setup -58.7 ps (func, SS, the walkers); hold at FF -28.0 ps (func) and -27.7 ps (shift), header data inputs into the header buffers' D pins, timed from the mean of all sinks; none inside a slice | flat-timing on top_w | missed |
| Outline | about 5:2 | die 605.664 x 241.920 um, 2.50:1 | targets-check on top_w | met |
| Die area | goals 11,526 and 147,000 um2 | slice 11,525 um2, top 146,522 um2 | record_slice_12, targets-check | met |
| Partition utilization | 52% | 52.0% at floorplan, 60.1% routed | targets-check on top_w | met at floorplan |
| Channels | 12 um, nothing but repeaters, drops, clock buffers and taps | 11.664 um between slices, 10.248 um between rows; no other cell in a channel | targets-check on top_w | met |
| Slice routing layers | M1 to M5 | M2 to M5 | record_slice_12 | met |
| Top supply | M7 at most | grid and supply pins on M7, every supply pin connected | record_top_14 (grid) | met |
| IR drop | 1.0% slice, 2.0% top | slice 0.55%; top by the sign-off analysis 3.05% on VDD and 2.60% on VSS (record_top_14 on top_w, the same in every run since record_top_8), by `ir-spread` with the slices' current spread along their pins 1.20% on VDD and 1.22% on VSS | record_slice_10, record_top_14, ir-spread on top_w | slice met; top open as a tool item |
| SLVT share | 32% | 9.3% of the whole block (29,633 of 319,455) | targets-check on top_w | met |
| Cells, whole block | about 177,000 | 319,455 (63,175 + 8 x 32,035) as targets-check counts them | targets-check on top_w | above plan, NUM_CONTAINERS 12 |
| Revision B ECO | fewer than 300 cells | 40 added, 4 removed, 0 moved, 95 resized in place | rev-b-count on clean_3 | met |
| Mutants | 26 of 30, 14 of 20 | slice 30 of 30 and 18 of 20, the two control survivors proved equivalent; revision B 29 of 30 and 18 of 20, its survivor proved equivalent; top 29 of 30 and 20 of 20 | record_slice_9, record_b_3, record_top_4, mutant-proofs | met |
| Coverage | 90% lines and branches | slice 100% and 100% (270 lines, 152 branches); revision B 100% and 100% | record_slice_9, record_b_3 | met |
| Scan shift | every chain | 0 mismatches through every chain of the slice, revision B and the top | scan-shift-slice and rev-b-scan on clean_3, scan-shift-top on top_w | met |
| Sign-off | SIGNOFF PASS | slice A and B: SIGNOFF PASS (record_slice_12 and record_b_6 on clean_3); top with revision A slices: SIGNOFF FAIL, 22 passed, failed clocks and record only on their stale pending rows (every clock and record item passed) (record_top_14 on top_w); with revision B slices: SIGNOFF FAIL, 22 passed, the same (record_top_b_2 on top_w) | record_slice_12, record_b_6, record_top_14, record_top_b_2 | slice met, top open |

What is closed: the RTL of both levels at full size, the testbench (18
runs at revision A and 21 at revision B, all passing, with coverage and
mutants in CI), the two Murphi models, the constraints of both modes, the
slice of both revisions from RTL to GDS with SIGNOFF PASS (rebuilt from an
empty build folder in `clean_1`, `clean_2` and `clean_3`), revision B's ECO
(44 cells added or removed, equivalence proved, frozen check passed), the
top from RTL to GDS on the 5:2 floorplan with its scan chains through the
slices, its outline, channels and SLVT share within their limits, flat
insertion and skew at both corners with both slice revisions (`top_w`),
the clock slew at every clock pin (record_top_14 and record_top_b_2, whose
clocks checks failed only on the stale pending row, now removed), flat hold
at SS in both modes and the top's hold at SS and TT in both modes and at FF
in functional mode (`top_w`), the grid with every supply pin connected,
the constraint audits of the top, the shift hold of the slices' crossings
in flat timing (no miss inside a slice), the record of both sign-off runs
of the top in `runs/signoff.csv`, `make signoff` covering the top with
revision B slices and flat timing with revision B's slice, and the test of
a new and a recirculated vector meeting at the arbiter (`test=hop_meet`,
design review T3). The four slice mutants that survived the first sign-off
have tests that kill them, and the two that remain are proved equivalent
(`make mutant-proofs`), as is revision B's one survivor. The hand-off views
of `make handoff` were last written in `clean_2` (run handoff_2) and were
not written again since; `make handoff-top-rev-b` was run on `top_w`.

What is open, each with its figure in `signoff/pending` and its cause in
`runs/top_closure.rst` (sections 18 to 31):

- setup at the top: the parser walkers (-58.7 ps at SS, record_top_14 and
  flat), whose logic misses by about 48 ps with equal clocks;
- hold at the top: -11.1 ps in shift mode at FF from the top's ring
  registers into the ring register file (39 endpoints), whose ring_clk
  tree of balancing delay cells comes earlier at FF than the core tree with
  its long trunk wires;
- hold in flat timing at FF (-28.0 ps functional, -27.7 ps shift) on the
  header data inputs' paths into the header buffers, which flat timing
  times from the mean of all sinks, earlier than the top's own registers;
  the mend stage repairs only the recirculation inputs against that
  reference;
- slew pins at hop repeater inputs (3 at each corner, worst 396.7 ps, 0.9
  ps above `top_v`'s);
- the router markers (39 after the mend stage's pass 3, all in the middle
  channel, as many as on `top_u`), with the DRC markers (3 rules, 18
  markers, two more than `top_u`'s 16 in 4 rules) and LVS shorts (4) at
  them; the router's guide tiles pass after pass 3 runs on one thread
  without an end, and a marker round that freed the nets at the 39 markers
  read 87 markers after its pass 2 and is left out of the stage;
- the top's drop by the sign-off analysis, a tool item (3.05% from its
  one-point feed of each slice supply pin in every run since record_top_8),
  with `make ir-spread` standing in (1.20% and 1.22% on `top_w`);
- the verdicts of both sign-off runs of the top, FAIL, since clocks and
  record failed on their stale pending rows (now removed), and open on the
  items above;
- `make signoff` as one command: `top_w` ran the top's stages and both
  sign-off runs side by side by hand, not through the one target;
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
two places with the same lines (`duplicates` lists the pair). The mend
stage reads hold with both corners loaded too, and takes one flat offset
(32 ps, the larger of top_v's two corners) for the recirculation inputs at
both corners; it repeats the route ECO's incremental route and its
sessions that route again in lines of its own, and keeps its marker round
(`MEND_STEP=markers`), which the stage no longer runs, as a step that no
target calls.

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
