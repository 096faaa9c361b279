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
parser, merge arbiter, spine and top ring node. The partition `hdisp_slice`
is hardened once and placed eight times.

![Routed hdisp_slice](runs/slice_routed.png)

The picture shows the routed slice of run `slice_route_5`, one of the eight
copies; `runs/top_placement.png` shows the placed top. The figures below come
from the RTL and flow of commit `5c5b13b` (runs `slice_route_5`,
`top_place_4` and the CI run in `runs/runs.rst`). RTL freeze is not
declared.

## Status

The design is **not signed off**. The slice is routed to GDS and its whole
sign-off run (record_slice_5, with `--record`) passed 24 checks and left
three open: IR drop 1.10% against 1.0%, slack (setup -16.5 ps at SS,
shift-mode hold -111 ps), and electrical (slew, port buffers). Its only
failure was the pending row for `record`, which that run made obsolete and
which is now removed. Every remaining miss of the slice is thus on the
pending list, which gives SIGNOFF OPEN rather than PASS; no run has been made
since the row was removed. The top
is built at full size up to placement; its clock tree, routing, GDS and
sign-off are open.

The targets of the specification against the measured results are listed
below. Slice figures are the sign-off command's on the routed slice; top
figures are the placement estimate at SS with ideal clocks. Figures that rest
on the register file's typical-only view are estimates.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock, slice | 943 ps | setup -16.5 ps at SS (7 endpoints), hold +0.6 ps at FF; shift hold -111 ps | slice_route_5 | open |
| Core clock, top | 943 ps | WNS -44.5 ps placed (TNS -1.6 ns) | top_place_4 | open: not routed |
| Routing and DRC, slice | clean | 0 router markers, 0 DRC beyond stock, LVS clean | slice_route_5 | met |
| Sustained rate | 2.0 cycles per vector | 2.000 | bench, test=workload | met |
| Write latency | 11 cycles | 10 | bench, test=latency | met |
| Port budgets, modes, derates | as specified | SDC passes `--early` at both levels | CI | met in the SDC |
| Insertion delay | 595 ps | slice alone 122 to 170 ps at SS; no top tree, no flat script | slice_route_5 | open |
| Clock skew | 100 ps | slice alone 47.8 ps at SS; no top tree, no flat script | slice_route_5 | open |
| Outline | about 5:2 | top core 521.9 x 239.8 um, 2.18:1 | top_place_4 | missed |
| Partition utilization | 52% | 51.9% at floorplan, 57.5% routed, hold buffers included | slice_route_5 | met at floorplan |
| Channels between partitions | 12 um | 11.664 and 10.260 um | top_place_4 | met |
| Slice routing layers | M1 to M5 | M2 to M5, nothing above M5 | slice_route_5 | met |
| IR drop | 1.0% slice, 2.0% top | slice 1.10% (7.73 mV); top not run | slice_route_5 | missed, open |
| SLVT share | 32% | 10.3% slice, 10.7% top | slice_place_5, top_place_4 | met at placement |
| Cells, whole block | about 177,000 | 246,882 placed (8 x 25,359 + 44,010), taps excluded | slice_place_5, top_place_4 | above plan, NUM_CONTAINERS 12 |
| Mutants | 26 of 30, 14 of 20 | slice 28 and 16, top 29 and 20 | CI function runs on commit `5c5b13b` | met |
| Sign-off | SIGNOFF PASS | slice: 24 checks pass, ir, slack and electrical open; top not run | record_slice_5, `signoff/pending` | open |

What is closed: the RTL of both levels at full size, the testbench (12
runs, all passing, with mutants in CI), the two Murphi models, the
constraints of both modes, and the flow of both levels through placement.
The slice is routed to GDS with a whole sign-off run. What is open: the
slice's three open sign-off checks, the top's clock tree, routing, GDS and
sign-off, the top's outline, the insertion, skew and IR targets measured
flat, the flat timing and scan shift scripts, the hand-off views, and
revision B. `signoff/pending` lists every open sign-off item with its
figure.

Weaknesses that are known and listed: six mutants survive at the slice
level (a clock gate's clock inverted, the slice ring node's reset and idle
rules, the read skid buffer's reset), because the ports do not show them in
any run of the bench; the Murphi models are cut to two rows a bank and one
slice and leave out resets and the ring.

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

It is what `.ci/run` calls. It runs the sign-off checks lock, design, bench
and mutants at both levels, the slice flow through placement with the
floorplan and scan check (and that check failing on a damaged copy), the
early sign-off of the placed slice, and the top's synthesis and slice views
with the top's early sign-off. On a clean checkout with an empty HOME it
took 10 min 50 s (commit `aceed0c`).

Other targets:

| Target | What it does |
|---|---|
| `make sim` | the testbench's twelve runs on the RTL (Verilator) |
| `make sim-x` | a short four-state run (Icarus): no control output unknown after reset |
| `make model` | the two Murphi models (needs the Debian package rumur) |
| `make slice-place` | slice synthesis, scan swap, floorplan, power grid, placement |
| `make slice-check` | placed slice against the floorplan and scan targets |
| `make slice-congestion` | trial global route of the placed slice |
| `make slice-final` | slice clock tree, routing, fill, final database, netlist and GDS |
| `make top-abstract` | slice LEF and timing views for the top |
| `make top-place` | top synthesis, floorplan, power grid, placement |
| `signoff run signoff/hdisp_slice.toml` | the whole sign-off run of the slice, on its routed database |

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
| `tests/cases/` | inputs written for the project's own checks |
