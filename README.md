# COYPU-RCB

COYPU-RCB is the two-subband recombiner and adaptive equalizer of a wideband oscilloscope digitizer, built as one flat
ASAP7 hard macro at 1.475 GHz. Each of its two subbands arrives as one complex 12-bit sample a cycle, passes through a
complex equalizer of six taps, a quarter-band interpolator and a constant mixer, and the real parts sum into four 14-bit
output samples a cycle (5.9 GS/s). An update engine trains the equalizer taps by exact normalized LMS over captured records,
one update per reference sample. The block holds about 74,000 placed cells and ten SRAM macros, and the digitizer ASIC
carries four instances on one register ring.

![Layout of coypu_rcb: the SRAM row along the south edge, the keep-out as the empty square](doc/layout.png)

The sign-off command gives **SIGNOFF PASS** on the routed layout of run r05, in both modes at every corner. One item of
the project's own checks stays open in `signoff/pending`: its timing of the flow's own parasitics reads setup at the slow
corner 32.1 ps short in the update engine's step stage, where sign-off's extraction gives +9.3 ps. Margins are thin
(setup +9.3 ps, hold +4.0 ps, fanout at its limit). The RTL is frozen at commit 6af6547 with six taps per subband.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup, func and shift, SS with 5% OCV | 0 ps at 678 ps | +9.3 ps (func SS), +558 ps (shift SS) | r05, sign-off |
| Hold, SS and FF | 0 ps | +4.0 ps (FF) | r05, sign-off |
| Latency, input to output port register | at most 16 cycles, equal for all phases | 14 cycles | r05, testbench |
| Update interval | at most 16 cycles | 12 cycles | r05, testbench |
| 128 updates of a record | at most 2,048 cycles | 1,567 cycles | r05, testbench |
| Static IR drop | 3% per rail | 1.60% VDD, 2.31% VSS (estimate) | r05, sign-off |
| SLVT cells | at most 32% | 28.1% | r05, own check |
| Register fanout after placement | at most 24 | 24 | r05, own check |
| Utilization of the free rows, placed | 62% | 62.1% | r05, own check |
| Scan chains | 8, lengths within 10% | 1,533 to 1,534 flops, all shift in simulation | r05, own check |
| Router violations, DRC, LVS | none | none | r05, sign-off |
| Coverage, lines and branches | 90% | 99.0%, 97.5% | r05, sign-off |
| Size | about 80,000 placed cells | 65,866 synthesized, 74,437 placed | r05 |

The die is 203.04 x 130.41 um. Power (102 mW on the workload) and IR drop rest on the SRAMs' typical-only timing and
power views, so they are estimates. The runs are in `runs/`.

## Using the repository

The tools of the flow, their versions and which one runs each step are in `tools/README.rst`. Besides them you need the
sign-off command `signoff`, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, KLayout with its Python module in
`$PYTHON_EXE`, and Python 3.11.

| Command | What it does |
|---|---|
| `make ci` | The test command: model check, generated cases, four-state run, sign-off of the RTL and testbench with coverage and mutants, the full flow to GDS, the early sign-off, and every own check of the layout |
| `make gds` | Synthesis, floorplan, placement, clock tree, routing and GDS in `build/coypu_rcb/` |
| `make views` | Hand-off views: LEF, Liberty at SS and FF, netlist, SPEF and SDC |
| `make signoff` | The whole sign-off from a clean checkout, with the own checks |
| `make model` | The reference model's self-check |

Each flow stage restarts only when the content of what it reads has changed. `build/` may be a link to a cache folder.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, floorplan and clocking, integration notes, design review, verification |
| `rtl/` | SystemVerilog, one module per file, and the SRAM models in `rtl/models/` |
| `model/` | Bit-exact reference model in Python and its self-check |
| `tb/`, `tests/` | Top-level testbench, its case generator and the generated cases |
| `constraints/` | SDC of the func and shift modes, and the flow's own SDC |
| `flow/` | Flow settings and the floorplan, macro, pin, grid, scan, clock-tree and check scripts |
| `scripts/` | Own checks: floorplan, flow results, scan shift, cell mix and fanout, four-state run |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `tools/` | Everything that names a tool of the flow |
| `runs/` | Run table and a record of each run that decided something |
