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

![Placed hdisp_slice](runs/slice_placement.png)

The picture shows the placed slice of run `slice_place_2` (RTL freeze is not
declared). The figures below come from commit `FIGURES_COMMIT`.

## Status

The design is **not signed off**. Both levels are built at full size up to
placement. Clock trees, routing, GDS and the whole sign-off run are open.

STATUS_TABLE

## Building

The tools are the ones installed on the machine: `signoff` (the project's
sign-off command, which this repository configures but does not contain),
Yosys with `read_slang`, OpenROAD with OpenSTA, Verilator, Icarus Verilog,
rumur (only for `make model`) and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. Nothing of the kit is copied here.

The test command is:

    make ci

It is what `.ci/run` calls. It runs the sign-off checks lock, design, bench
and mutants at both levels, the slice flow through placement with the
floorplan and scan check (and that check failing on a damaged copy), the
early sign-off of the placed slice, and the top's synthesis with its early
sign-off.

Other targets:

| Target | What it does |
|---|---|
| `make sim` | the testbench's twelve runs on the RTL (Verilator) |
| `make sim-x` | a short four-state run (Icarus): no control output unknown after reset |
| `make model` | the two Murphi models (needs the Debian package rumur) |
| `make slice-place` | slice synthesis, scan swap, floorplan, power grid, placement |
| `make slice-check` | placed slice against the floorplan and scan targets |
| `make slice-congestion` | trial global route of the placed slice |
| `make top-abstract` | slice LEF and timing views for the top |
| `make top-place` | top synthesis, floorplan, power grid, placement |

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
