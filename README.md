# COYPU-RCB

COYPU-RCB is the two-subband recombiner and adaptive equalizer of a wideband oscilloscope digitizer, built as one flat
ASAP7 hard macro at 1.475 GHz. Each of its two subbands arrives as one complex 12-bit sample a cycle, passes through a
complex equalizer of seven taps, a quarter-band interpolator and a constant mixer, and the real parts sum into four 14-bit
output samples a cycle (5.9 GS/s). An update engine trains the equalizer taps by exact normalized LMS over captured records,
one update per reference sample. The block holds about 83,000 placed cells and ten SRAM macros, and the digitizer ASIC
carries four instances on one register ring.

![Placed cells of coypu_rcb coloured by unit, with the SRAM row along the south edge and the keep-out as the empty square](doc/layout.png)

This is release 1.0 (tag `v1.0`). The sign-off command gives **SIGNOFF PASS** on the routed layout of run r10, in both
modes at every corner, with `signoff/pending` empty, and a clean checkout of commit 2f539e1 passed `make signoff
SIGNOFF_FLAGS=--release` (run r11). The figures below come from r10, on commit a16dfa5, and r11 repeats them. The RTL is
frozen at commit 9e53ca9 with seven taps per subband.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup, func and shift, SS with 5% OCV | 0 ps at 678 ps (hand-off: +10 ps) | +12.0 ps (func SS), +533.6 ps (shift SS) | r10, sign-off |
| Hold, SS and FF | 0 ps (hand-off: +8 ps at FF) | +12.0 ps (FF, both modes) | r10, sign-off |
| Latency, input to output port register | at most 16 cycles, equal for all phases | 14 cycles | r10, testbench |
| Update interval | at most 16 cycles (loop at most 15) | 13 cycles | r10, testbench |
| 128 updates of a record | at most 2,048 cycles | 1,697 cycles | r10, testbench |
| Static IR drop | 3% per rail | 1.63% VDD, 1.83% VSS (estimate) | r10, sign-off |
| SLVT cells | at most 32% | 22.3% | r10, own check |
| Register fanout after placement | at most 24, clones from placed timing | 24, with 144 clones of 63 registers | r10, own check |
| Utilization of the free rows, placed | 62% | 62.7% | r10, own check |
| Die area | at most 28,000 um2 | 27,958 um2 (203.04 x 137.70 um) | r10, sign-off |
| Scan chains | 8, lengths within 10% | 1,648 to 1,649 flops, all shift in simulation | r10, own check |
| Router violations, DRC, LVS | none | none | r10, sign-off |
| Coverage, lines and branches | 90% | 99.0%, 97.5% | r10, sign-off |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | r10, sign-off |
| Planted faults caught | all | 18 of 18 | r10, sign-off |
| Size | about 80,000 placed cells | 73,238 synthesized, 82,945 placed | r10 |

Power (104.7 mW on the workload) and IR drop rest on the SRAMs' typical-only timing and power views, so they are
estimates.

What stays open: five mutants survive the testbench, because no port shows them (listed with their reasons in
`doc/verification.rst`); paths into the SRAMs, power and IR drop are estimates; the sign-off DRC deck judges a sample of
the die's windows, and ASAP7 has no LVS deck, so the layout check traces metal to the cells' pins without extracting
devices. The cloning stage reads timing before the pins are placed, so it clones by load count and seldom by slack. The run table and the record of each run are in `runs/`. What the testbench, the own checks and the sign-off
command cover, and the mutants that survive with their reasons, are in `doc/verification.rst`.

## Using the repository

The tools of the flow, their versions and which one runs each step are in `tools/README.rst`. Besides them you need the
sign-off command `signoff`, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, KLayout with its Python module in
`$PYTHON_EXE`, and Python 3.11.

| Command | What it does |
|---|---|
| `make ci` | The test command: model check, generated cases, four-state run, sign-off of the RTL and testbench with coverage and mutants, testbench runs at `TAPS` = 3 and 8, the full flow to GDS, the early sign-off, and every own check of the layout |
| `make gds` | Synthesis, floorplan, placement with register cloning, clock tree, routing and GDS in `build/coypu_rcb/` |
| `make views` | Hand-off views: GDS, LEF, Liberty at SS and FF, netlist, SPEF and stand-alone SDC of each mode |
| `make views-update` | Copies the LEF and both Liberty views into `views/`, which sign-off compares with a clean rebuild |
| `make signoff` | The whole sign-off from a clean checkout, with the views and the own checks (`SIGNOFF_FLAGS=--release` for a release) |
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
| `tb/`, `tests/` | Top-level testbench, its case generator, the generated cases and the planted faults |
| `constraints/` | SDC of the func and shift modes, and the flow's own SDC |
| `flow/` | Flow settings and the floorplan, macro, pin, grid, cloning, scan, clock-tree, view and check scripts |
| `scripts/` | Own checks (floorplan, flow results, scan shift, cell mix and fanout, four-state run, TAPS range) and report helpers |
| `views/` | Committed abstract and timing views, generated by `make views` |
| `signoff/` | Sign-off configuration, locked limits, the list of cloned registers and the pending list |
| `tools/` | Everything that names a tool of the flow |
| `runs/` | Run table and a record of each run that decided something |
