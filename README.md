# COYPU-RCB

COYPU-RCB is the two-subband recombiner and adaptive equalizer of a wideband oscilloscope digitizer, built as one flat
ASAP7 hard macro at 1.475 GHz. Each of its two subbands arrives as one complex 12-bit sample a cycle, passes through a
complex equalizer of seven taps, a quarter-band interpolator and a constant mixer, and the real parts sum into four 14-bit
output samples a cycle (5.9 GS/s). An update engine trains the equalizer taps by exact normalized LMS over captured records,
one update per reference sample. The block holds about 83,000 placed cells and ten SRAM macros, and the digitizer ASIC
carries four instances on one register ring.

![Placed cells of coypu_rcb release 1.1 coloured by unit, with the cells that the ECO added ringed in red, the SRAM row along the south edge and the keep-out as the empty square](doc/layout_overrange.png)

Release 1.1 adds four sticky overrange flags to `STATUS` (`OUT_CLIPPED`, `EQ_CLIPPED`, `INTERP_CLIPPED` and `TAP_CLIPPED`,
see `doc/interface.rst`), made as a functional ECO on the routed layout of release 1.0. The RTL change stands as a patch
in `eco/overrange.patch`, which make applies to a copy of the checkout, and `eco/overrange.tcl` places and routes the new
496 cells into the 1.0 database without moving any of its cells. Release 1.1 is commit 0d20973: from a clean checkout
of it, `make signoff SIGNOFF_FLAGS=--release` rebuilt both releases and gave SIGNOFF PASS on both configurations with the
release bars (run r15), and the figures below come from that run. Release 1.0 is commit 9ea4735, signed off in r10 and
r11, and `make` still rebuilds it bit for bit (r12, r15).

## Targets and results of release 1.1 (commit 0d20973, run r15)

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup, func and shift, SS with 5% OCV | 0 ps at 678 ps (hand-off: +10 ps) | +12.0 ps (func SS), +533.6 ps (shift SS) | r15, sign-off |
| Hold, SS and FF | 0 ps (hand-off: +8 ps at FF) | +12.2 ps (FF, both modes), +28.4 ps (SS) | r15, sign-off |
| Latency, input to output port register | at most 16 cycles, equal for all phases | 14 cycles | r15, testbench in sign-off |
| Update interval | at most 16 cycles (loop at most 15) | 13 cycles | r15, testbench in sign-off |
| 128 updates of a record | at most 2,048 cycles | 1,697 cycles | r15, testbench in sign-off |
| Static IR drop | 3% per rail | 1.63% VDD, 1.83% VSS (estimate) | r15, sign-off |
| SLVT cells | at most 32% | 22.3% | r15, own check |
| Register fanout after placement | at most 24 | 24 (r15; 21 on the registers the flags read, r13) | r15 and r13, own check |
| Die area | at most 28,000 um2 | 27,958 um2 (203.04 x 137.70 um), as in 1.0 | r15, sign-off |
| Frozen 1.0 layout | pins, pin order, outline, placement, ports, clock tree, M8 and M9 | unchanged but for the 21 new clock sinks | r15, sign-off |
| Size of the ECO | at most 560 cells and 1,100 rerouted nets | 496 cells, 968 nets | r15, sign-off |
| Scan chains | 8, lengths within 10% | 1,649 to 1,662 flops, all shift in simulation | r15, own check |
| Router violations, DRC, LVS | none | none | r15, sign-off |
| Release bars (`--release`) | SIGNOFF PASS, nothing pending | SIGNOFF PASS, 32 checks (1.0: 31) | r15, sign-off |
| Coverage, lines and branches | 90% | 99.0%, 97.5% | r15, sign-off |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | r15, sign-off |
| Planted faults caught | all | 23 of 23 (five of the flags, 18 of 1.0) | r15, sign-off |
| Size | about 80,000 placed cells | 74,170 synthesized (sign-off's count; 74,180 in synthesis's report with the SRAMs), 83,441 placed | r15, sign-off |

Power (104.9 mW on the workload) and IR drop rest on the SRAMs' typical-only timing and power views, so they are
estimates.

## What is closed and open

Release 1.0 (commit 9ea4735) gave SIGNOFF PASS in the whole run of r10 and in the release run of r11 from a clean
checkout, with nothing pending, and again with the release bars in r15, where `make signoff` rebuilt it from the sources
of 1.1. It stays open on these points, which change the base layout and are left for a later
release: the cloning stage reads timing before the pins are placed, so it clones by load count and seldom by slack, and on
the worst func setup paths the capture clock arrives about 42 ps early inside one equalizer tap
(`u_equalizer_0.g_tap[3]`, r10 and r15).

Release 1.1 (commit 0d20973) is released: the clean-checkout `make signoff SIGNOFF_FLAGS=--release` of r15 ended with
"SIGNOFF PASS coypu_rcb: 31 passed; not applicable: frozen, antenna, levels" and "SIGNOFF PASS coypu_rcb_overrange: 32
passed; not applicable: antenna, levels", with nothing pending, the committed views of both releases equal to the
rebuilt ones, and both routed DEFs bit for bit those of r10 and r13. Its [frozen] figures against the 1.0 layout are 496
cells added, none removed, resized or moved, and 968 nets rerouted. The worst func setup path of 1.1 is still the 1.0
path in `u_equalizer_0.g_tap[3]`, since the ECO left every existing cell in place, so the two open points of 1.0 hold
for 1.1 as well. The before-and-after table against r10 and the worst paths of each mode and corner are in
`runs/r15_release_1_1.rst`.

For both releases, five mutants survive the testbench because no port shows them (listed with their reasons in
`doc/verification.rst`), paths into the SRAMs, power and IR drop are estimates, the sign-off DRC deck judges a sample of
the die's windows, and ASAP7 has no LVS deck, so the layout check traces metal to the cells' pins without extracting
devices. The run table and the record of each run are in `runs/`, and what the testbench, the own checks and the sign-off
command cover is in `doc/verification.rst`.

Cell counts name their source: sign-off's `synth_cells` counts the standard cells of the synthesized netlist, its
`logic_cells` leaves out buffers and ties, and its `placed_cells` counts the routed layout without fill, decap and tap
cells. For release 1.0 (r10 and r11) these are 73,311, 73,238 and 82,945, and synthesis's own report gives 73,321 with
the ten SRAMs.

## Using the repository

The tools of the flow, their versions and which one runs each step are in `tools/README.rst`. Besides them you need the
sign-off command `signoff`, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, KLayout with its Python module in
`$PYTHON_EXE`, and Python 3.11.

| Command | What it does |
|---|---|
| `make ci` | The test command: model check, generated cases, four-state run, sign-off of the RTL and testbench with coverage and mutants, testbench runs at `TAPS` = 3 and 8, the full flow to GDS, the early sign-off, and every own check of the layout, then the same for release 1.1: the patched copy's function sign-off and `TAPS` range, the ECO through routing and GDS, and its own checks |
| `make gds` | Synthesis, floorplan, placement with register cloning, clock tree, routing and GDS in `build/coypu_rcb/` |
| `make views` | Hand-off views: GDS, LEF, Liberty at SS and FF, netlist, SPEF and stand-alone SDC of each mode |
| `make views-update` | Copies the LEF and both Liberty views into `views/`, which sign-off compares with a clean rebuild |
| `make signoff` | The whole sign-off of release 1.0 and then of release 1.1 from a clean checkout, with the views and the own checks (`SIGNOFF_FLAGS=--release` for a release) |
| `make overrange-gds` | Release 1.1: the patched copy in `build/overrange/src`, its synthesis, the ECO on the routed 1.0 database and the final GDS in `build/overrange/` |
| `make overrange-views` | Release 1.1 hand-off views: GDS, LEF, netlist, SPEF, SDC of each mode and Liberty of each mode at SS and FF (`overrange-views-update` copies the LEF and Liberty into `views/overrange/`) |
| `make overrange-checks` | Own checks of the ECO'd layout: flow results, scan shift, cell mix and fanout, floorplan, equivalence with the patched RTL, four-state run, and the rebuilt 1.0 DEF against r10's (`check-release-def`) |
| `make overrange-pictures` | The picture of the 1.1 layout with the ECO's cells ringed |
| `make clone-list` | Writes the registers that the layout cloned into `signoff/coypu_rcb.clones.toml` |
| `make pictures` | The layout pictures by unit in `doc/` |
| `make port-timing` | The timing views' port arcs against the last sign-off run, for `doc/integration.rst` |
| `make model` | The reference model's self-check |

Each flow stage restarts only when the content of what it reads has changed. `build/` may be a link to a cache folder.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, floorplan and clocking, integration notes, design review, verification |
| `rtl/` | SystemVerilog, one module per file, and the SRAM models in `rtl/models/` |
| `model/` | Bit-exact reference model in Python and its self-check |
| `tb/`, `tests/` | Top-level testbench, its case generator, the generated cases and the planted faults (those of 1.1 in `tests/faults/overrange/`) |
| `constraints/` | SDC of the func and shift modes, and the flow's own SDC |
| `flow/` | Flow settings and the floorplan, macro, pin, grid, cloning, scan, clock-tree, view and check scripts |
| `scripts/` | Own checks (floorplan, flow results, scan shift, cell mix and fanout, four-state run, TAPS range) and report helpers |
| `views/` | Committed abstract and timing views of 1.0, generated by `make views`, and of 1.1 in `views/overrange/` |
| `eco/` | Release 1.1: the patch on the 1.0 sources, the ECO script and its make stages, views and checks |
| `signoff/` | Sign-off configurations of 1.0 and of the 1.1 ECO, locked limits, the list of cloned registers and the pending list |
| `tools/` | Everything that names a tool of the flow |
| `runs/` | Run table and a record of each run that decided something |
