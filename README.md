# COYPU-RCB

COYPU-RCB is the two-subband recombiner and adaptive equalizer of a wideband oscilloscope digitizer, built as one flat
ASAP7 hard macro. Each of its two subbands arrives as one complex 12-bit sample a cycle, passes through a complex
equalizer of seven taps, a quarter-band interpolator and a constant mixer, and the real parts sum into four 14-bit output
samples a cycle. An update engine trains the equalizer taps by exact normalized LMS over captured records, one update per
reference sample. Releases 1.0 to 1.2 run at 1.475 GHz (678 ps), and releases 1.3 to 1.5 are the 1.55 GHz speed grade
(645 ps). Release 1.5 holds about 88,200 placed cells and ten SRAM macros, and the digitizer ASIC carries four
instances on one register ring.

![Placed cells of coypu_rcb release 1.5 coloured by unit, with the SRAM row along the south edge, the pins on the west, east and south edges, and the keep-out as the empty square](doc/layout_handshake.png)

Release 1.5 is release 1.4 with a four-phase reset indication between the core and its ring node. Releases 1.0 to
1.4 carry a fault there: the core clears its indication on any high acknowledge, so a second core reset that ends while
the node still acknowledges the first one is cleared by that old acknowledge. A write open across that reset can then
be performed after it and answered OK, or be performed and answered RESET, and a reset pulse shorter than three edges
can leave the register port without answers until a ring reset. In 1.5 a core reset marks the indication as owed, the
core raises it only while the acknowledge is low and accepts no request until the node has acknowledged it
(`eco/handshake.patch`, applied after the patches of 1.1 and 1.4). The testbench's new `test=reset_pair` run fails on
the 1.4 RTL and passes on 1.5 (r36). The 1.5 block is the routed 1.4 layout with one flop and five gates added by an
ECO (`eco/handshake.tcl`), so its pins, abstract, port timing, margins and power are those of 1.4. On releases 1.0 to
1.4, firmware must start a core reset only after a register access has been answered OK since the last one, or at
least eight ring clock cycles after it ends (`doc/integration.rst`).

**Release 1.5 is signed off.** It is commit 1212244. In a clean clone with an empty build folder, `make
handshake-signoff SIGNOFF_FLAGS=--release`, started at a1bbdc2 and resumed at 1212244 after a fix to a make
dependency that CI found, rebuilt the 1.4 layout that the ECO starts from and the 1.5 layout, each routed DEF bit for
bit its released one (`eco/release_1.4.md5`, `eco/release_1.5.md5`), ran every own check of 1.5, and ended (r37):

    SIGNOFF PASS coypu_rcb_handshake: 31 passed; not applicable: lock, antenna, levels

The clone had no locked files beside it, and `signoff lock` passed in the work tree. The CI command passed on a clean
checkout of 1212244 with an empty HOME in 15 minutes. The sign-off configuration holds 1.5 to the locked limits and
clone list of 1.4. Releases 1.0 to 1.3 were not rebuilt for 1.5; their last release run is r35.

Release 1.4 (commit 3e602e9) stays released and signed off (r35). Release 1.3.1 (commit da158e1) stays released and
signed off as the 1.55 GHz grade with free SRAM clocks (r31). Release 1.3 (commit 58fed77) is superseded by 1.3.1 and
was not signed off. Release 1.2 (commit e63f280), release 1.1 (commit 0d20973) and release 1.0 (commit 9ea4735) stay
released and signed off, and passed again in r35. All of them carry the reset indication fault that 1.5 mends.

## Targets and results of release 1.5 (runs r36 and r37, the 1.4 layout of r33 with the ECO of r36)

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup, func and shift, SS with 5% OCV | 0 ps at 645 ps (hand-off: +10 ps) | +12.4 ps (func SS), +533.7 ps (shift SS), as in 1.4 | r36, sign-off |
| Hold, SS, TT and FF | 0 ps (hand-off: +8 ps at FF) | +12.8 ps (FF, both modes), +26.5 ps (TT), +39.4 ps (SS) | r36, sign-off |
| Power on the workload | at most 80.0 mW | 66.64 mW, estimate: clock network 7.90, registers 25.26, logic 17.93, SRAMs 15.55 mW, as in 1.4 | r36, sign-off |
| Reset pairs | every write answered, none performed after a reset it was open across or when answered RESET | 366 of 366 pairs at 645 and 678 ps and three ring clock offsets; on the 1.4 RTL 14 misses at 645 ps and 20 at 678 ps | r36, `make handshake-reset-pair`, `make handshake-reset-pair-1.4` |
| RESET answers after a core reset | header less than eight ring clock cycles after the last reset | at most 36.8 ns (3.7 cycles) in the reset pair runs | r36 |
| Testbench at 645 ps | every run passes, on the RTL and both netlists | 12 of 12 runs, 16 of 16 bench items, 24 of 24 gate-level items | r36, sign-off |
| Latency, input to output port register | at most 16 cycles, equal for all phases | 14 cycles | r36, testbench in sign-off |
| Update interval | at most 16 cycles (loop at most 15) | 13 cycles | r36, testbench in sign-off |
| 128 updates of a record | at most 2,048 cycles | 1,697 cycles | r36, testbench in sign-off |
| Coverage, lines and branches | 90% | 99.0%, 97.6% | r36, sign-off |
| Mutants caught, all and control | 85% and 70% | 28 of 30, 18 of 20 | r36, sign-off |
| Planted faults caught | all | 24 of 24, `dr27_indication_on_old_acknowledge` by `test=reset_pair` | r36, sign-off |
| Static IR drop | 3% per rail | 1.67% VDD, 1.53% VSS (estimate) | r36, sign-off |
| SLVT cells | at most 32% | 16.6% | r36, own check |
| Register fanout after placement | at most 24 | 24 | r36, own check |
| Size of the ECO | 12 cells, 30 nets (derived in the sign-off configuration) | 6 cells added and 1 renamed (sign-off counts 7), 13 nets rerouted; no cell of 1.4 moved or resized | r36, sign-off and `eco/layout_changes.py` |
| Frozen 1.4 layout | pins, pin order, outline, placement, ports, clock tree, V7 to M9 | unchanged but for the new flop and the renamed register; the LEF equals 1.4's but for its header | r36, sign-off |
| Scan chains | 8, lengths within 10% | 1,677 to 1,679 flops, all shift in simulation | r36, own check |
| Equivalence with the patched RTL | proved | synthesized and routed netlists proved | r36, own check and sign-off |
| Router violations, DRC, LVS | none | none | r36, sign-off |
| Release run | SIGNOFF PASS with `--release` from a clean checkout | 1.5 passes, the DEFs of 1.4 and 1.5 bit for bit | r37 |
| Size | about 80,000 placed cells | 88,231 placed; the resynthesized netlist of the proofs holds 71,702 cells and is not laid out | r36, sign-off |

Power and IR drop rest on the SRAMs' typical-only timing and power views, so they are estimates.

Release 1.4 is release 1.3 with each SRAM clocked only in the cycles in which it is enabled. A clock gate in each
memory wrapper passes the macro's clock edge only when the registered request enable is high, and holds the macro off
while `scan_en` is high (`eco/sram_gating.patch`, applied after `eco/overrange.patch`). The ports, the function and
the port timing are those of 1.3 cycle for cycle, so the top level changes only its power and timing views. The block
was laid out afresh at 645 ps inside the outline, pins and supply mesh of 1.3 (`flow/sram_gating.mk`, `sram_gating/`),
with each gate moved beside its macro's clock pin and swapped for a four-fold SLVT gate, a slew repair by threshold on
the routed layout, and timing repairs that keep their buffers (r33). Power fell from 109.1 to 66.6 mW, since the ten
macro clock pins drew 41.7 mW on every cycle and each memory is enabled in under 1% of the workload's cycles (r32,
r34).

**Release 1.4 is signed off.** It is commit 3e602e9. In a clean clone with an empty build folder, `make signoff
SIGNOFF_FLAGS=--release`, started at 889e48d and resumed at 3e602e9 after two fixes to the own checks, rebuilt the five
releases, each routed DEF bit for bit its released one (1.4's held to
`eco/release_1.4.md5`), and ended (r35):

    SIGNOFF PASS coypu_rcb: 30 passed; not applicable: lock, frozen, antenna, levels
    SIGNOFF PASS coypu_rcb_overrange: 31 passed; not applicable: lock, antenna, levels
    SIGNOFF PASS coypu_rcb_lowpower: 31 passed; not applicable: lock, antenna, levels
    SIGNOFF PASS coypu_rcb_fast: 31 passed; not applicable: lock, antenna, levels
    SIGNOFF PASS coypu_rcb_sram_gating: 31 passed; not applicable: lock, antenna, levels

The clone had no locked files beside it, and `signoff lock` passed in the work tree. The CI command passed on a clean
checkout of the same commit with an empty HOME in 24 minutes, with the 1.4 flow and its own checks.

## Targets and results of release 1.4 (commit 3e602e9, runs r32 to r35, layout of r33)

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup, func and shift, SS with 5% OCV | 0 ps at 645 ps (hand-off: +10 ps) | +12.4 ps (func SS), +533.7 ps (shift SS) | r34, sign-off |
| Hold, SS, TT and FF | 0 ps (hand-off: +8 ps at FF) | +12.2 ps (FF, both modes), +26.5 ps (TT), +39.4 ps (SS) | r34, sign-off |
| Power on the workload | at most 80.0 mW | 66.6 mW, estimate: clock network 7.90, registers 25.26, logic 17.93, SRAMs 15.55 mW (1.3: 8.41, 25.53, 18.08, 56.93) | r34, sign-off and `make sram_gating-power` |
| SRAM clock pins | each macro clocked only when enabled | 0.258 mW against 41.7 mW, as the enabled cycles predict (banks 0.733% of cycles each, tap store 0.012%, log 0.293%) | r32, r34 |
| Testbench at 645 ps | every run passes, on the RTL and both netlists | 11 of 11 runs, 15 of 15 bench items, 22 of 22 gate-level items | r34, sign-off |
| Gated wrappers beside those of 1.3 | six cases pass, planted gate faults fail | 6 of 6 cases, both faults caught | r34, own bench |
| Latency, input to output port register | at most 16 cycles, equal for all phases | 14 cycles | r34, testbench in sign-off |
| Update interval | at most 16 cycles (loop at most 15) | 13 cycles | r34, testbench in sign-off |
| 128 updates of a record | at most 2,048 cycles | 1,697 cycles | r34, testbench in sign-off |
| Coverage, lines and branches | 90% | 99.0%, 97.5% | r34, sign-off |
| Mutants caught, all and control | 85% and 70% | 28 of 30, 18 of 20 | r34, sign-off |
| Planted faults caught | all | 23 of 23 | r34, sign-off |
| Static IR drop | 3% per rail | 1.67% VDD, 1.53% VSS (estimate) | r34, sign-off |
| SLVT cells | at most 32% | 16.6% | r34, own check |
| Register fanout after placement | at most 24 | 24, also on the routed layout | r34, own check |
| Clones | from placed timing | 355 clones of 276 registers | r33, cloning report |
| Tap and port clocks | reported | taps spread 23.1 to 31.9 ps, each multiplier 0.9 to 4.2 ps; port registers spread 9.7 ps (inputs) and 4.7 ps (outputs) at SS | r34 layout, `make sram_gating-clock-spread` |
| Macro clocks | not ahead of their registers | 245 to 256 ps at SS, against a mean of 219.0 ps at the registers | r33, r34 |
| Die area | at most 28,000 um2 | 27,958 um2 (203.04 x 137.70 um), as in 1.3 | r34, sign-off |
| Utilization of the free rows | 62% | 64.0% placed, reported at the kept outline of 1.3 | r34 layout, own check |
| Frozen 1.3 layout | pins, pin order, outline, ports, V7 to M9 | unchanged; the LEF equals 1.3's but for its first line | r34, sign-off |
| Scan chains | 8, lengths within 10% | 1,677 to 1,678 flops | r33, own check |
| Equivalence with the patched RTL | proved | synthesized and routed netlists proved | r34, own check and sign-off |
| Router violations, DRC, LVS | none | none | r34, sign-off |
| Release run | SIGNOFF PASS with `--release` on every configuration from a clean checkout | 1.0, 1.1, 1.2, 1.3.1 and 1.4 pass, DEFs bit for bit | r35 |
| Size | about 80,000 placed cells | 75,555 synthesized, 88,225 placed | r34, sign-off |

Power and IR drop rest on the SRAMs' typical-only timing and power views, so they are estimates.

## Targets and results of release 1.3.1 (commit da158e1, runs r29 to r31, layout of r26)

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup, func and shift, SS with 5% OCV | 0 ps at 645 ps (hand-off: +10 ps) | +15.9 ps (func SS), +551.6 ps (shift SS) | r30, sign-off |
| Hold, SS, TT and FF | 0 ps (hand-off: +8 ps at FF) | +16.0 ps (FF, both modes), +24.8 ps (TT), +31.0 ps (SS) | r30, sign-off |
| Power on the workload | at most 110.3 mW (1.1's energy per cycle at 645 ps) | 109.1 mW, estimate (r27 by group at 108.95 mW: clock network 8.41, registers 25.53, logic 18.08, SRAMs 56.93 mW) | r30, sign-off |
| Testbench at 645 ps | every run passes, on the RTL and both netlists | 11 of 11 runs, 15 of 15 bench items | r30, sign-off |
| Ring-timed runs across periods | pass at 600 to 720 ps | 123 of 123 at 41 periods, and 110 of 110 (all eleven runs at 645 and 678 ps, five ring offsets) | r29, own script |
| Latency, input to output port register | at most 16 cycles, equal for all phases | 14 cycles | r30, testbench in sign-off |
| Update interval | at most 16 cycles (loop at most 15) | 13 cycles | r30, testbench in sign-off |
| 128 updates of a record | at most 2,048 cycles | 1,697 cycles | r30, testbench in sign-off |
| Coverage, lines and branches | 90% | 99.0% (1,074 of 1,085), 97.5% (316 of 324) | r29, r30, sign-off |
| Mutants caught, all and control | 85% and 70% | 28 of 30, 18 of 20 | r29, r30, sign-off |
| Planted faults caught | all | 23 of 23, interp_clipped_clear_wins by overrange_meeting | r30, sign-off |
| Static IR drop | 3% per rail | 1.69% VDD, 1.90% VSS (estimate) | r30, sign-off |
| SLVT cells | at most 32% | 17.6% | r26, own check |
| Register fanout after placement | at most 24 | 24 | r26, own check |
| Clones | from placed timing | 318 clones of 266 registers | r26, cloning report |
| Tap and port clocks | reported | taps spread 19 to 33 ps, each multiplier 0.8 to 4.4 ps; port registers within 4.7 ps of the mean arrival at SS | r26, own check and sign-off |
| Die area | at most 28,000 um2 | 27,958 um2 (203.04 x 137.70 um), as in 1.2 | r30, sign-off |
| Utilization of the free rows | 62% | 63.2% placed, reported at the kept outline of 1.2 | r26, own check |
| Frozen 1.2 layout | pins, pin order, outline, ports, V7 to M9 | unchanged; the LEF equals 1.2's but for its first line | r30, sign-off |
| Scan chains | 8, lengths within 10% | 1,673 to 1,674 flops, all shift in simulation | r26, own check |
| Equivalence with the patched RTL | proved | synthesized and routed netlists proved | r26, own check and sign-off |
| Router violations, DRC, LVS | none | none | r30, sign-off |
| Release run | SIGNOFF PASS with `--release` on every configuration from a clean checkout | 1.0, 1.1, 1.2 and 1.3.1 pass, DEFs bit for bit | r31 |
| Size | about 80,000 placed cells | 74,170 synthesized, 86,289 placed | r30, sign-off |

Power and IR drop rest on the SRAMs' typical-only timing and power views, so they are estimates.

## Targets and results of release 1.2 (commit e63f280, runs r21 and r22)

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup, func and shift, SS with 5% OCV | 0 ps at 678 ps (hand-off: +10 ps) | +13.1 ps (func SS), +574.5 ps (shift SS) | r21, sign-off |
| Hold, SS and FF | 0 ps (hand-off: +8 ps at FF) | +11.6 ps (FF, both modes), +28.4 ps (SS) | r21, sign-off |
| Power on the workload | at most 99.6 mW (1.1 less 5%) | 97.2 mW (1.1: 104.9 mW), estimate: clock network 6.96, registers 18.86, logic 16.43, SRAMs 54.97 mW | r21, sign-off |
| Latency, input to output port register | at most 16 cycles, equal for all phases | 14 cycles | r21, testbench in sign-off |
| Update interval | at most 16 cycles (loop at most 15) | 13 cycles | r21, testbench in sign-off |
| 128 updates of a record | at most 2,048 cycles | 1,697 cycles | r21, testbench in sign-off |
| Static IR drop | 3% per rail | 1.46% VDD, 1.88% VSS (estimate) | r21, sign-off |
| SLVT cells | at most 32% | 14.6% | r21, own check |
| Register fanout after placement | at most 24 | 24 | r21, own check |
| Clones | from placed timing | 341 clones of 299 registers, 259 of them chosen by placed slack | r21, cloning report |
| Tap clocks | capture not early inside a tap | worst func setup path outside the taps; a multiplier's flops on its leaf and at most one data gate, 0.9 to 14.7 ps apart (1.1: 1.6 to 10.5 ps) | r21, own check |
| Die area | at most 28,000 um2 | 27,958 um2 (203.04 x 137.70 um), as in 1.1 | r21, sign-off |
| Utilization of the free rows | 62% | 66.2% placed, missed at the kept outline of 1.1 (reported, not judged) | r21, own check |
| Frozen 1.1 layout | pins, pin order, outline, ports, V7 to M9 | unchanged | r21, r22, sign-off |
| Release run | SIGNOFF PASS with `--release` on 1.0, 1.1 and 1.2 from a clean checkout | all three pass, DEFs bit for bit | r22 |
| Scan chains | 8, lengths within 10% | 1,676 to 1,677 flops, all shift in simulation | r21, own check |
| Equivalence with the patched RTL | proved | synthesized and routed netlists proved | r21, own check |
| Router violations, DRC, LVS | none | none | r21, sign-off |
| Coverage, lines and branches | 90% | 99.0%, 97.5% | r21, sign-off |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | r21, sign-off |
| Planted faults caught | all | 23 of 23 | r21, sign-off |
| Size | about 80,000 placed cells | 74,170 synthesized, 88,660 placed | r21, sign-off |

Power and IR drop rest on the SRAMs' typical-only timing and power views, so they are estimates.

## What is closed and open

Release 1.5 closes the reset indication fault of every earlier release (DR-27) and keeps the layout, margins and power
of 1.4. A first attempt laid the patched netlist out afresh with the flow of 1.4, and its routed setup slack came to
1.3 ps before the threshold steps and 10.3 ps after them, under the recovery's 15 ps margin, so the recovery stopped
(r36). The ECO on the routed 1.4 layout then kept 1.4's +12.4 ps. The patched RTL synthesizes to 71,702 cells against
75,555 for 1.4, since synthesis maps the whole design anew, and that netlist serves only the equivalence proofs.

What 1.5 leaves open:

- It keeps what 1.4 leaves open, listed below.
- The reset pair run starts the second reset up to 60 cycles after the first. The bound of eight ring clock cycles
  after a reset is derived for any start (`doc/verification.rst`), and a sweep of the second reset's start up to 150
  cycles was run once outside the testbench's committed range (r36).
- The reset pair run covers one write in each pair, and no run puts a memory access or a command across two resets.

Release 1.4 meets its power goal with 13.4 mW to spare and keeps every margin of 1.3 (r34). Its layout took seven
attempts (r33): the synthesized gate was too weak for the 25 fF macro clock pin, so the flow swaps in a four-fold SLVT
gate; the later macro clock asked for more hold delay at the macro inputs, and 14 hold buffers on the shared bank
write data came out of routing over the slew limit, which the recovery stage now repairs by threshold in place; and
the timing repairs' buffer removal gave a clone 26 loads, so the 1.4 flow keeps those buffers. The design review of
the change (DR-25, DR-26) found the weak gate and that a scan test can change the memory words after the shift, which
the specification now states.

What 1.4 leaves open or trades:

- The macros are clocked about 50 ps after the gate's clock pin, and the hold repair put 667 buffers ahead of the
  macro inputs, against 304 in 1.3.
- No run covers the edges between the end of a scan shift and the moment a core reset takes hold in the whole core
  (DR-26). The unit bench covers the first edge at each wrapper.
- The placed cells fill 64.0% of the free rows at the kept outline, the top of the specification's 62 +- 2% band.

Release 1.3 closes timing at 645 ps after three attempts (r24, r25): the synthesis of 1.2 routed 14 ps better than one
at 645 ps, which takes the clock as out of reach; the repair after the tree had read the constraints of 1.0 by a fixed
path until the hook took those of the release; the capture flops and clock leaves of late paths moved by threshold gave
+10.9 ps on an LVT tree; and the SLVT clock tree gave +17.2 ps routed, since the derates of the unshared clock stages
shrink with its insertion delay. The power goal is met with 1.4 mW to spare, and the utilization is back within the
specification's band.

Release 1.3.1 closes what 1.3 left open in its testbench. The `clk` generator of the testbench rounded each half period
to 1 ps, so a run at 645 ps ran at 646 ps and ring headers planned from the period fell behind, and the capture run
took a free-running ring edge for the cycle after its own whenever that edge fell while `clk` was low. The
testbench now times its clock edges from time zero, plans each header from the edges it has seen and places it by
stretching one ring clock period, and reads back the cycle it got (r29). The RTL, the design's files in the patch of
1.1, the layout and the views are those of 1.3.

What 1.3.1 leaves open or trades:

- The tap multiplier leaves stay LVT while the rest of the tree is SLVT, so a tap's flops spread up to 33 ps.
- The clock network draws 8.41 mW against 6.96 mW in 1.2, with 161 data gates dropped and SLVT buffers.
- The sweep across core periods runs on the RTL with one seed, outside CI (`make fast-bench-periods`).

Release 1.2 closes the two open points of 1.0 and 1.1 and meets its power goal. The cloning stage runs after the global
placement that sees the pins, and chooses registers by their placed slack as well as by the 24-load rule. Inside an
equalizer tap the capture clock no longer arrives early on the worst path: in 1.1 the launch and capture flops of the
worst path hung on leaves of different branches, so that 8.9 ps of the derates on the unshared stages counted against
setup, and in 1.2 each multiplier's sample copies and products share one leaf (r19), and the worst func setup path lies
outside the taps. The power came down in two steps: three layouts on the clock tree, hold buffers, thresholds and
clones saved 2.7 mW (r17 to r19), and clock gates driven by the registers' own data, added in the layout without an RTL
change, saved 5.0 mW more (r20, r21).

What 1.2 leaves open or trades:

- The gates and their logic take about 680 um2 inside the kept outline, so the placed cells fill 66.2% of the free rows
  against the specification's 62%. The outline is that of 1.1 by the release's terms, so the floorplan check reports
  this utilization without judging it; routing is clean.
- Where a multiplier's register is gated, its flops hang on the gate and the rest on the multiplier's leaf, so a tap's
  flops spread up to 21.3 ps (r19: 14.5 ps). No tap path is among sign-off's 15 worst func setup paths.
- The SRAMs take 55.0 mW, 57% of the total, since their clocks run on every edge; only the RTL wrappers can change that.
- Register clones rose to 341, since each gated flop's output drives one more cell.

Release 1.2 is released as commit e63f280 (r22); its layout is that of r21, unchanged byte for byte since commit 5bb6e4d.
Release 1.1 (commit 0d20973) is released: the clean-checkout `make signoff SIGNOFF_FLAGS=--release` of r15 ended with
"SIGNOFF PASS coypu_rcb: 31 passed; not applicable: frozen, antenna, levels" and "SIGNOFF PASS coypu_rcb_overrange: 32
passed; not applicable: antenna, levels", with nothing pending and both routed DEFs bit for bit those of r10 and r13.
Release 1.0 (commit 9ea4735) gave SIGNOFF PASS in r10, r11 and r15. Both passed again in the release run of r22. Both
keep the two points that 1.2 closes.

For all releases, five mutants survive the testbench because no port shows them (listed with their reasons in
`doc/verification.rst`), paths into the SRAMs, power and IR drop are estimates, the sign-off DRC deck judges a sample of
the die's windows, and ASAP7 has no LVS deck, so the layout check traces metal to the cells' pins without extracting
devices. The run table and the record of each run are in `runs/`, and what the testbench, the own checks and the sign-off
command cover is in `doc/verification.rst`.

Cell counts name their source: sign-off's `synth_cells` counts the standard cells of the synthesized netlist, its
`logic_cells` leaves out buffers and ties, and its `placed_cells` counts the routed layout without fill, decap and tap
cells. For release 1.5 (r36) these are 71,702 and 71,395 for the resynthesized netlist of the proofs and 88,231 for the
layout, for release 1.4 (r34) 75,555, 75,424 and 88,225, for release 1.3 (r26) 74,170, 74,072 and 86,289, for release 1.2 (r21) 74,170, 74,072 and 88,660, for
release 1.1 (r15) 74,170, 74,072 and 83,441, and for release 1.0 (r10 and r11) 73,311, 73,238 and 82,945.

## Using the repository

The tools of the flow, their versions and which one runs each step are in `tools/README.rst`. Besides them you need the
sign-off command `signoff`, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, KLayout with its Python module in
`$PYTHON_EXE`, and Python 3.11.

| Command | What it does |
|---|---|
| `make ci` | The test command, on release 1.5: the copy's model check, cases, four-state runs and sign-off of its RTL and testbench with coverage and mutants at 645 ps, testbench runs at `TAPS` = 3 and 8, the unit bench of the gated wrappers, the 1.4 flow through routing, recovery and GDS, the 1.5 ECO on it, the early sign-off, and every own check of the layout with the equivalence proofs and the rebuilt 1.4 DEF. The rebuilds of releases 1.0 to 1.3 run in `make signoff` |
| `make gds` | Synthesis, floorplan, placement with register cloning, clock tree, routing and GDS in `build/coypu_rcb/` |
| `make views` | Hand-off views: GDS, LEF, Liberty at SS and FF, netlist, SPEF and stand-alone SDC of each mode |
| `make views-update` | Copies the LEF and both Liberty views into `views/`, which sign-off compares with a clean rebuild |
| `make signoff` | The whole sign-off of releases 1.0 to 1.5 from a clean checkout, each after its views and own checks (`SIGNOFF_FLAGS=--release` for a release) |
| `make handshake-gds` | Release 1.5: the copy with the three patches in `build/handshake/src`, its synthesis for the proofs, the ECO on the routed 1.4 database (edit, route, fill) and the final GDS in `build/handshake/` |
| `make handshake-views`, `make handshake-checks`, `make handshake-signoff` | Release 1.5 hand-off views (`handshake-views-update` copies the LEF and Liberty into `views/handshake/`), its own checks with the rebuilt DEFs of 1.4 and 1.5 against `eco/release_1.4.md5` and `eco/release_1.5.md5`, and its whole sign-off |
| `make handshake-function` | Sign-off of the 1.5 RTL and testbench at 645 ps with coverage and mutants |
| `make handshake-reset-pair`, `make handshake-reset-pair-1.4` | The reset pair, core reset and ring reset runs of the 1.5 copy at 645 and 678 ps from three ring clock offsets, and the reset pair run of its testbench on the 1.4 RTL, which must fail |
| `make handshake-power`, `make handshake-clock-spread`, `make handshake-port-timing`, `make handshake-pictures` | Power by group and kind, clock arrival over the taps and port registers, port timing of the views, and the layout picture, for release 1.5 |
| `make sram_gating-gds` | Release 1.4: the copy with both patches in `build/sram_gating/src`, its synthesis, the flow of 1.3 with the pins of 1.3 and the macro clock gates beside their macros, slew repair and recovery, and GDS in `build/sram_gating/` |
| `make sram_gating-views`, `make sram_gating-checks` | Release 1.4 hand-off views (`sram_gating-views-update` copies the LEF and Liberty into `views/sram_gating/`) and its own checks, as for 1.3, with the rebuilt DEF against `eco/release_1.4.md5` |
| `make sram_gating-function` | Sign-off of the gated RTL and testbench at 645 ps with coverage and mutants |
| `make sram-gating-gate-bench`, `make sram-gating-gate-bench-fault` | The gated wrappers beside those of 1.3 in lockstep, and the same with each planted gate fault, which must fail |
| `make sram-gating-enables` | The enabled cycles of each SRAM in the workload and the expected gated clock power |
| `make sram-gating-macro-paths`, `make fast-macro-paths` | Clock arrival at each SRAM and its gate, the worst slack into and out of it and its hold buffers, at SS and FF |
| `make sram_gating-power`, `make sram_gating-clock-spread`, `make sram-gating-port-timing`, `make sram-gating-pictures` | Power by group and kind, clock arrival over the taps and port registers, port timing of the views, and the layout picture, for release 1.4 |
| `make fast-gds` | Release 1.3: the netlist of 1.2 laid out at 645 ps with the pins of 1.2, an SLVT clock tree, threshold steps and recovery, and GDS in `build/fast/` |
| `make fast-views` | Release 1.3 hand-off views, as for 1.2 (`fast-views-update` copies the LEF and Liberty into `views/fast/`) |
| `make fast-checks` | Own checks of the 1.3 layout: early sign-off, floorplan, flow results at 645 ps, scan shift, cell mix and fanout, clone list, equivalence, and the rebuilt DEF against the released one (`fast-check-def`) |
| `make fast-function` | Sign-off of the patched RTL and testbench at 645 ps with coverage and mutants |
| `make fast-bench-periods` | The three ring-timed runs of the patched testbench from 600 to 720 ps, and at 645 ps from four more ring clock offsets |
| `make fast-budget` | The setup budget at 645 ps of a routed layout (1.2 unless `BUDGET_LAYOUT` names another), by unit and path class |
| `make fast-gating-keep` | The data gate groups of 1.2 that keep the bar at 645 ps (`flow/fast/gating.txt`, made once from the budget of r23) |
| `make fast-power`, `make fast-clock-spread`, `make fast-clone-paths`, `make fast-port-timing` | Power by group and kind, clock arrival over the taps and port registers, paths through clones, and port timing of the views, for release 1.3 at 645 ps |
| `make lowpower-gds` | Release 1.2: synthesis of the patched copy, the flow with the pins of 1.1, threshold recovery and GDS in `build/lowpower/` |
| `make lowpower-views` | Release 1.2 hand-off views, as for 1.1 (`lowpower-views-update` copies the LEF and Liberty into `views/lowpower/`) |
| `make lowpower-checks` | Own checks of the 1.2 layout: early sign-off, floorplan, flow results, scan shift, cell mix and fanout, clone list, equivalence, and the rebuilt DEF against the released one (`lowpower-check-def`) |
| `make lowpower-clone-paths` | Worst setup and hold paths through the cloned registers of 1.2 and their clones |
| `make lowpower-gating-survey`, `make lowpower-gating-list` | The survey of a routed 1.2 layout and the choice of registers gated by their own data (`flow/lowpower/gating.txt`, made once from r19) |
| `make lowpower-power`, `make overrange-power` | Power by group and kind from the flow's power report with a sign-off run's activity |
| `make lowpower-clock-spread`, `make overrange-clock-spread` | Clock arrival over each equalizer tap, each multiplier and the port registers |
| `make overrange-gds` | Release 1.1: the patched copy in `build/overrange/src`, its synthesis, the ECO on the routed 1.0 database and the final GDS in `build/overrange/` |
| `make overrange-views` | Release 1.1 hand-off views: GDS, LEF, netlist, SPEF, SDC of each mode and Liberty of each mode at SS and FF (`overrange-views-update` copies the LEF and Liberty into `views/overrange/`) |
| `make overrange-checks` | Own checks of the ECO'd layout: flow results, scan shift, cell mix and fanout, floorplan, equivalence with the patched RTL, four-state run, and the rebuilt 1.0 DEF against r10's (`check-release-def`) |
| `make overrange-pictures` | The picture of the 1.1 layout with the ECO's cells ringed |
| `make clone-list`, `make lowpower-clone-list`, `make fast-clone-list`, `make sram_gating-clone-list` | Write the registers that the layout cloned into `signoff/coypu_rcb.clones.toml` and the release's own `signoff/coypu_rcb_*.clones.toml` |
| `make pictures` | The layout pictures by unit in `doc/` |
| `make port-timing` | The timing views' port arcs against the last sign-off run, for `doc/integration.rst` |
| `make model` | The reference model's self-check |

Each flow stage restarts only when the content of what it reads has changed, and a copy in `build/` (the patched
sources of 1.1, each `final.def` and `final.gds`, the views) is rewritten only when its content changes, so a make run
during a sign-off run leaves that run's inputs alone. `build/` may be a link to a cache folder.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, floorplan and clocking, integration notes, design review, verification |
| `rtl/` | SystemVerilog, one module per file, and the SRAM models in `rtl/models/` |
| `model/` | Bit-exact reference model in Python and its self-check |
| `tb/`, `tests/` | Top-level testbench, the list of open items (`tb/pending`), its case generator, the generated cases and the planted faults (those of 1.1 in `tests/faults/overrange/`, those of 1.5 in `tests/faults/handshake/`) |
| `constraints/` | SDC of the func and shift modes, and the flow's own SDC, with those of release 1.3 at 645 ps named `coypu_rcb_fast_*` |
| `flow/` | Flow settings and the floorplan, macro, pin, grid, cloning, scan, clock-tree, view and check scripts, with the settings that releases 1.2 and 1.3 share in `flow/derivative.mk`, those of release 1.2 in `flow/lowpower.mk` and its hooks and recovery stage in `flow/lowpower/`, those of release 1.3 in `flow/fast.mk` and `flow/fast/`, and those of release 1.4 in `flow/sram_gating.mk` and `flow/sram_gating/` |
| `scripts/` | Own checks (floorplan, flow results, scan shift, cell mix and fanout, four-state run, TAPS range) and report helpers |
| `views/` | Committed abstract and timing views of 1.0, generated by `make views`, of 1.1 in `views/overrange/`, of 1.2 in `views/lowpower/`, of 1.3 in `views/fast/`, of 1.4 in `views/sram_gating/` and of 1.5 in `views/handshake/` |
| `derivative/` | Make rules shared by the releases after 1.0: the stages of a release laid out afresh, the hand-off views, and the own checks and sign-off, which each release fills in with its settings |
| `eco/` | The patches on the 1.0 sources (the overrange flags of 1.1, the macro clock gates of 1.4 and the reset indication of 1.5), the make rule of a patched copy, the ECO scripts of 1.1 and 1.5, the make stages and the settings of the views and checks of 1.1, the change count of an ECO, and the sums of every released routed DEF |
| `lowpower/` | Release 1.2: the settings of its stages, views, own checks and sign-off, and its gating survey |
| `fast/` | Release 1.3: the settings of its stages, views, own checks and sign-off, its design description at 645 ps, budget and port timing |
| `sram_gating/` | Release 1.4: its gated copy, the settings of its stages, views, own checks and sign-off, and its macro reports, unit bench and enabled-cycle count |
| `handshake/` | Release 1.5: its copy, synthesis, ECO stages, views, own checks, reset pair runs and sign-off |
| `signoff/` | Sign-off configurations of 1.0, of the 1.1 ECO, of 1.2, of 1.3, of 1.4 and of the 1.5 ECO, the locked limits and the lists of cloned registers |
| `tools/` | Everything that names a tool of the flow |
| `runs/` | Run table and a record of each run that decided something |
