# Kwango-BCH decoder

`bch_decoder` is the read-path ECC of an industrial SSD controller: a four-channel BCH decoder
for 2 KB NAND sectors (binary BCH over GF(2^15), x^15 + x + 1, t = 16, 240 parity bits), built as
a hard macro in IHP SG13G2 at 120 MHz. Four syndrome units take one byte per cycle each, four
512x64 SRAMs buffer the sectors in ping-pong, one inversionless Berlekamp-Massey solver and one
Chien search array (P = 8 positions per cycle) find the errors, and the corrected sectors leave
on one 64-bit AXI4-Stream with a status word each. A 32-bit AHB-Lite register bank on its own
60 MHz clock holds the enables, the threshold, the counters and the interrupt.

![Routed layout of release 2.1](doc/images/bch_decoder.png)

The newest layout is release 2.1: release 2.0's design, with the same RTL (frozen at `e627a8c`),
outline and pins, laid out again for tape-out (`doc/release.rst`). It holds 64 groups of spare
cells for metal-only changes and 200 pF of decap (an estimate), places the syndrome units, the
Chien array and the correction unit along the data flow with every SRAM read register and
output register at its pin, and keeps every `clk` clock gate at one hub with the logic of its
wake term beside it, so that idle power is 6.0 % of busy and no channel's wake path is longer
than 1,063 um. Its capture mode times `scan_en`, which changes twice in every scan pattern, at
every scan flop and clock gate, and its Liberty views carry `scan_en`'s arcs. It passes its
whole sign-off (SIGNOFF PASS, `runs/scan-enable.rst`, `signoff/bch_decoder_spares.toml`), with a
frozen check that holds its ports, pin shapes, pin order and outline to release 2.0's layout,
and the project's own checks. A metal-only trial put
a spare buffer into a live net and passed the frozen check with every cell in place
(`runs/spares-trial.rst`). Release 2.1 is commit `e2806ba`, with the layout first handed off
at `ef836f1` and new capture constraints and Liberty views. A fresh clone of it with an empty
build folder passed `make signoff`, which rebuilt all four releases byte for byte and passed
all four sign-offs and their own checks in 1.9 hours, and the `--release` run
(`runs/release-2.1.rst`).

Release 2.0 runs the Chien array at the planned parallelism of 8, which releases one corrected
sector every 2,078 cycles with all four channels streaming. Its RTL is release 1.1's with
`p8/rtl.patch` (`CHIEN_PAR` = 8), frozen with its outline at `e627a8c`, and it is commit
`99a22b5` (`runs/release-2.0.rst`). Releases 1.0 and 1.1 stay as released and run the Chien
array at P = 4. Release 1.0 is commit `2546a3b`, built by `make views` from the RTL frozen at
`93763de` (`runs/release-1.0.rst`). Release 1.1 is commit `bc9c586`: release 1.0 with ECO 1 on
its routed layout, which makes the configuration crossing a strict four-phase handshake through
a reset of either side, from the RTL of `93763de` with `eco/rtl.patch` (`36ffeaf`,
`runs/release-1.1.rst`). Releases 1.0, 1.1 and 2.0 still rebuild byte for byte.

## Targets and results

Release 2.1's figures come from the layout that `make spares-views` builds from release 2.0's
netlist (build 35), its whole sign-off with `--record` (`signoff-spares`, working tree at
`6471748`) and `make spares-own-checks` on the same layout (at `6471748`). The layout has not
changed since. The sign-off was run again with `--record` when the capture mode began to time
`scan_en` (`signoff-scan-enable`, working tree at `f9ed7b3`), with the same figures apart from
that mode's, and so were the own checks (at `9348a34`, and in `make signoff` at `e2806ba`). Release 2.0's come from the layout that `make
p8-views` builds from the RTL of `e627a8c`, its whole sign-off with `--record` (`signoff-p8`,
working tree at `611867f`) and `make p8-own-checks` on the same layout. Release 1.1's come from `make eco1-layout` and its
whole sign-off `signoff-eco1` (working tree at `fdb6974`), and release 1.0's from `make views`
and `signoff-06` (working tree at `8cd22b8`). Runs are recorded in `runs/`. Power figures rest on
activity without cell delays at the typical corner, so they are estimates. Releases 2.x
have the throughput and latency limits of P = 8, releases 1.x those of P = 4.

| Target (specification) | Limit | Release 2.1 | Release 2.0 | Release 1.1 | Release 1.0 | Runs (2.1; 2.0; 1.1; 1.0) and commits |
|---|---|---|---|---|---|---|
| Core clock `clk`, slow corner (1.08 V, 125 C), 5 % OCV, 250 ps uncertainty | 8.333 ns | setup slack +1.007 ns | setup slack +1.078 ns | +1.212 ns | +1.212 ns | `signoff-spares`, `slack`, `6471748`; `signoff-p8`, `slack`, `611867f`; `signoff-eco1`, `fdb6974`; `signoff-06`, `8cd22b8` |
| Hold at the fast corner, 50 ps uncertainty | slack >= 0 | +0.076 ns | +0.080 ns | +0.072 ns | +0.072 ns | `signoff-spares`, `slack`, `6471748`; `signoff-p8`, `slack`, `611867f`; `signoff-eco1`, `fdb6974`; `signoff-06`, `8cd22b8` |
| Fabric clock `hclk`, asynchronous | 16.666 ns | met, both crossings bounded | met, both crossings bounded | met | met | `signoff-spares`, `slack`, `crossings`, `6471748`; `signoff-p8`, `slack`, `crossings`, `611867f`; `signoff-eco1`, `fdb6974`; `signoff-06`, `8cd22b8` |
| Enables follow `CTRL` through either reset, `hclk` from 1/8 to 8 times `clk` (interface) | 8 `hclk` + 12 `clk` cycles | met (the same bench) | met (release 1.1's crossing and tests, in the sign-off's bench) | met at all three settings, worst 90 % of the bound | fails (74 to 77 misses) | `signoff-spares`, `bench`, `6471748`; `signoff-p8`, `bench`, `coverage`, `611867f`; `make eco1-crossing`, `eco1-crossing-bad`, `fdb6974` |
| `hresetn` released synchronously to `hclk`, AHB-Lite input budget | recovery and removal >= 0 | met; removal +0.245 ns at fast | met; removal +0.130 ns at fast | met | met; removal +0.196 ns at fast | `signoff-spares`, `slack`, `runs/paths-spares.rst`, `6471748`; `signoff-p8`, `slack`, `runs/paths-p8.rst`, `611867f`; `signoff-eco1`, `fdb6974`; `paths-01`, `d4a1e44` |
| `scan_en` timed where it changes, after the last shift edge and after capture (release 2.1) | setup and hold >= 0 at both corners, both clocks | 9,106 endpoints; hold +0.156 ns fast, +0.491 ns slow; setup +31.96 ns | not timed | not timed | not timed | `signoff-scan-enable`, `slack`, `f9ed7b3`; the others' capture modes hold `scan_en` at 0 |
| Scan shift and capture at 25 MHz, 8 chains, clock gates with test enable | 40 ns | met; the same chains shift clean, 128 spare flops off the chains | met; chains of 3 x 1,220, 4 x 1,219 and 472 flops shift clean | chains of 3 x 1,197, 4 x 1,196 and 472 | the same as 1.1 | `signoff-spares`, make scan-shift, `6471748`; `signoff-p8`, `make scan-shift` on the 2.0 netlist, `611867f`; `signoff-eco1`, `fdb6974`; `signoff-06`, `8cd22b8` |
| Port budgets (3.8, 4.2, 7.5 in / 6.7 out ns), drivers and loads | as specified | met | met | met | met | `signoff-spares`, `sdc`, `slack`, `6471748`; `signoff-p8`, `sdc`, `slack`, `clocks`, `611867f`; `signoff-eco1`, `fdb6974`; `signoff-06`, `8cd22b8` |
| Outline 1.3:1 at 46 % starting utilization, fixed at RTL freeze | 1.3, 46 % | release 2.0's, held by the frozen check; 3,213,898 um2 | 1.3000, 46.07 %; die 2,043.84 x 1,572.48 um = 3,213,898 um2 (goal 3,213,600 to 3,214,300) | frozen at release 1.0's | 1.3000, 45.9 %; 3,152,346 um2 | `signoff-spares`, `frozen`, `goals`, `6471748`; `signoff-p8`, `goals`, `make p8-check-floorplan`, `611867f`; `signoff-eco1`, `frozen`, `fdb6974`; `signoff-06`, `8cd22b8` |
| Pin edges: streams north, release and status south, AHB, clocks, resets and scan west | as specified | release 2.0's pins and order (frozen) | met, in release 1.1's order on every edge | unchanged (frozen pins and order) | as specified | `signoff-spares`, `frozen`, `6471748`; `make p8-check-floorplan`, `611867f`; `signoff-eco1`, `frozen`, `fdb6974`; `make check-floorplan`, `0152e2b` |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | no signal above Metal5 | met | met | met | met | `signoff-spares`, `routing`, `6471748`; `signoff-p8`, `routing`, `611867f`; `signoff-eco1`, `fdb6974`; `signoff-06`, `8cd22b8` |
| Static IR drop per rail | 2 % | 0.071 % | 0.041 % (VDD), 0.037 % (VSS) | 0.037 % | 0.037 % | `signoff-spares`, `ir`, `6471748`; `signoff-p8`, `ir`, `611867f`; `signoff-eco1`, `fdb6974`; `signoff-06`, `8cd22b8` |
| Idle standard-cell power | at most 15 % of busy | own check 5.99 % (1.543 of 25.766 mW); sign-off's power check 6.00 % (1.511 of 25.175 mW) | own check 12.85 % (3.297 of 25.661 mW); sign-off's power check 12.78 % (3.209 of 25.111 mW) | own check 9.74 % (1.591 of 16.333 mW); busy 15.94 mW | 9.8 % (1.563 of 15.939 mW) | `make idle-power` on the 2.1 layout, `signoff-spares`, `power`, `6471748`; `make idle-power` on the 2.0 layout, `signoff-p8`, `power`, `611867f`; `fdb6974`; `8cd22b8` |
| Chien parallelism P | 8 (2.x); 4 to 16 (1.x) | 8 | 8 | 4 | 4 (set by the sizing rule) | `signoff-spares`, `goals`, `6471748`; `signoff-p8`, `goals`, `611867f`; `signoff-eco1`, `fdb6974`; `runs/sizing-p.rst`, `556847b` |
| Throughput: cycles per corrected sector | 16624 / P + 22: 2,100 (2.x), 4,178 (1.x) | 2,078 | 2,078 | 4,156 | 4,156 | `signoff-spares`, `bench`, `6471748`; `signoff-p8`, `+test=workload`, `611867f`; `signoff-eco1`, `fdb6974`; `signoff-06`, `8cd22b8` |
| Latency: last parity byte to first corrected beat | 16624 / P + 370: 2,448 (2.x), 4,526 (1.x) | 2,339 | 2,339 | 4,417 | 4,417 | `signoff-spares`, `bench`, `6471748`; `signoff-p8`, `+test=latency`, `611867f`; `signoff-eco1`, `fdb6974`; `signoff-06`, `8cd22b8` |
| Input pin capacitance of the views (integration notes) | 10 fF; 30 fF for `clk`, `hclk` | 9.4 fF; `clk` 25.9 fF, `hclk` 26.1 fF | 8.8 fF; `clk` 25.6 fF, `hclk` 13.2 fF | no bound; up to 226 fF | the same as 1.1 | `make spares-input-cap` on the 2.1 layout, `6471748`; `make p8-input-cap` and `p8-input-cap-bad`, `611867f` |
| Placed cells (estimate 30,000) | 60,000 (sign-off size) | 47,180 standard cells with 1,152 spares (and 5,680 decap cells) | 44,987 standard cells | 42,870 | 42,872 | `signoff-spares`, `placement`, `6471748`; `signoff-p8`, `placement`, `611867f`; `signoff-eco1`, `fdb6974`; `signoff-06`, `8cd22b8` |
| DRC and LVS with the kit's decks | no violation | 0 DRC markers; LVS clean | 0 DRC markers; LVS clean | the same | the same | `signoff-spares`, `drc`, `lvs`, `6471748`; `signoff-p8`, `drc`, `lvs`, `611867f`; `signoff-eco1`, `fdb6974`; `signoff-06`, `8cd22b8` |
| Testbench coverage and mutants | 90 %; 85 % and 70 % | the same as 2.0 | 99.4 % lines, 99.6 % branches; 28 of 30, 18 of 20 | the same as 2.0 | 99.4 %, 99.6 %; 27 of 30, 18 of 20 | `signoff-spares`, `coverage`, `mutants`, `6471748`; `signoff-p8`, `coverage`, `mutants`, `611867f`; `signoff-eco1`, `fdb6974`; `signoff-06`, `8cd22b8` |
| ECO 1 against release 1.0's layout (goals from the plan) | at most 40 added, 30 removed, 10 resized, 0 moved, 100 nets | - | - | 14 added, 16 removed, 0 resized, 0 moved, 56 nets rerouted | - | -; `signoff-eco1`, `frozen`, `goals`, `fdb6974` |
| SRAM read registers next to their macros; reads (release 2.1) | within about 300 um; +1.70 ns or better | 71 um at most (means 52 to 54 um); reads +2.080 ns | up to 1,518 um; +1.222 ns | - | +1.70 ns | `make spares-measures`, `runs/paths-spares.rst`, `6471748`; `layout-measures-bad`, `runs/paths-p8.rst`; -; `paths-01` |
| Release and status output registers next to their pins (release 2.1) | next to their pins (150 um by the own check) | 41 um mean, 67 um at most | up to 1,105 um | - | - | `make spares-measures`, `6471748`; `layout-measures-bad` |
| Wake terms into the clock gates (release 2.1) | about 1.2 mm | met: longest wake path of a channel 981 to 1,063 um, every wake source within 998 um of its gate; timed paths from the pins 837 to 891 um | longest paths 1,240 to 2,420 um | - | - | `make spares-measures`, `runs/paths-spares.rst`, `6471748`; `runs/paths-p8.rst` |
| Clock tree cells ahead of the gates (release 2.1) | as few as the enables allow | 115 on `clk`, 12 on `hclk` | 338, 23 | 65, 19 | 65, 19 | `build/spares/flow/cts` clock report, `6471748`; release 2.0's and 1.0's |
| Spare cells and decap (release 2.1) | spares for a fix of a few gates and two flops anywhere; decap ahead of detailed routing | 64 groups on a 200 um grid, 1,152 cells; 5,680 decap cells, about 200 pF (estimate); metal-only trial passes the frozen check with base layers and top metals kept | none | none | none | `signoff-spares`, `runs/spares-floorplan.rst`, `runs/spares-trial.rst`, `6471748` |

The sign-off timed each layout flat, since the block is one level. The hand-off views (the
abstract LEF, the slow and fast Liberty models and the SDC of each mode) are committed in
`views/2.1` for release 2.1, `views/2.0` for release 2.0, `views/1.1` for release 1.1 and
`views/` for release 1.0, and each configuration's sign-off proves its own equal to the rebuilt
ones. Release 2.1's LEF has release 2.0's pins.

## Closed and open

Closed with release 2.1: `scan_en` timed in capture against both tester clocks at every scan
flop and clock gate, with its arcs in the Liberty views and its window in the integration notes;
spare cells for metal-only changes (64 groups of 13 spares of the
design's own types, on a 200 um grid) and decap inserted ahead of detailed routing, with DRC
and LVS clean; every SRAM read register within 71 um of its pin and reads at +2.080 ns; the
release and status output registers within 67 um of their pins; units placed along the data
flow; every logic cell with its unit in the unit picture; the logic of every wake term beside
its gate at the hub, so that each channel's longest wake path is 981 to 1,063 um (1.58 to
3.01 mm in the first hand-off layout); and idle power at 6.0 % of busy by the own check and by
the sign-off's power check, with 115 clock tree cells ahead of the gates against 338. A
metal-only trial on a copy of the routed database used one spare and passed the frozen check
with the base layers kept. The plan was reviewed by reading before the layout was judged
(DR-26 to DR-35), and its wake-logic change afterwards (DR-36 to DR-43). Continuous integration
runs the flow through placement and its checks on release 2.1, and `make signoff` builds and
signs off all four releases, three sign-offs at a time.
Closed with release 2.0: the planned Chien parallelism of 8 and its throughput (2,078 cycles
per sector against 2,100) and latency (2,339 against 2,448), in a layout of its own, and the
findings that release 1.0's floorplan left open (DR-20 to DR-25). Closed with release 1.1: the
configuration crossing is a strict four-phase handshake through a reset of either side (DR-16
to DR-19). Closed with release 1.0: the locked outline goal, a scripted timing ECO on the routed
database, lint with written waivers, the worst paths by class, the model check of the views and
the synchronizer MTBF.

Open, each with its reason in the document named:

- `make signoff` took 1.9 hours in its last clean run and 4.6 hours in the one before, on a
  machine whose DRC ran about three times slower (`runs/release-2.1.rst`). Release 1.1's
  sign-off waits for another release's sign-off and its own checks to end, so in the last part
  of the run only its sign-off and own checks run, on part of the machine.
- Releases 1.0, 1.1 and 2.0 stay as released: their capture modes hold `scan_en` at 0, so
  their sign-offs time no path from it and their Liberty views give it no arc. Release 2.1 is
  the hand-off.
- In release 2.1 the solver's locator queues place in the south-east corner beside the array,
  and the correction unit's buses from the north SRAMs run about 1.7 mm (specification,
  Placement along the data flow).
- Five timing rules that the interface description and the specification give the integrator
  have no testbench run that holds them: when a freed buffer half takes the next sector, a
  clean sector's release time, the latency of a search that stops early, the wait on byte
  2,077, and `tready` of a disabled idle channel (`tb/pending`).
- Four mutants survive in releases 1.1 and 2.x (two of all, two of control), and five in
  release 1.0. No port shows what they change, and the sign-off's mutant check runs a flattened
  copy, which the bound unit checks that catch the two of control cannot see
  (`doc/verification.rst`).
- After a fabric reset that falls on a round's start edge, one round can carry a mix of old and
  reset enable bits to the core. Each bit is right, the interface says so, and no simulation
  without wire delays can show it (DR-16).
- Synthesis warns (FLOW-064) that clock gate enables are unknown in its own runs from power-up
  without a reset. No check runs the gates that way (`doc/verification.rst`).
- The slow and fast SPEF carry the kit's one RC model with the capacitance scaled, the IR drop
  is the block's own share with ideal TopMetal1 feeds, power figures leave out glitches, and
  the decap's capacitance is an estimate from its gate area (`doc/integration.rst`).
- The macro has no memory BIST, and scan does not reach the SRAM arrays.
- The block places about 45,000 cells at P = 8 against the requirements' estimate of 30,000
  (`runs/units-p8.rst`); the specification plans that size.

## Using the repository

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command of continuous integration: the steps of `make test`, one by one, with their count |
| `make bench`, `make coverage`, `make mutants` | the sign-off's testbench, coverage and mutant checks |
| `make lint`, `make unit`, `make event-hold` | lint, the unit testbenches, the event holding register check |
| `make place`, `make early`, `make check-floorplan`, `make equivalence` | synthesis and placement, and the checks that continuous integration runs on it |
| `make views` | clock tree, routing, GDS, the timing ECO and the hand-off views |
| `make release-views`, `make release-sums` | copy the views into `views/`, and the sums of the GDS, netlist and SPEF |
| `make eco1-source`, `make eco1-bench`, `make eco1-crossing` | ECO 1's patched copy of the sources, its lock, design and bench checks, and its crossing tests (`eco1-crossing-bad` runs them on release 1.0) |
| `make eco1-layout`, `make eco1-views`, `make eco1-release-views` | ECO 1 on release 1.0's routed layout, release 1.1's views, and their copy into `views/1.1` |
| `make eco1-signoff` | ECO 1's whole sign-off and the own checks on its layout |
| `make p8-source`, `make p8-bench`, `make p8-unit` | release 2.0's sources (release 1.1's patched copy at P = 8), its lock, design and bench checks, and its unit benches |
| `make p8-place`, `make p8-early`, `make p8-check-floorplan`, `make p8-placed-equivalence` | release 2.0's synthesis and placement, and its floorplan and equivalence checks |
| `make p8-views`, `make p8-release-views`, `make p8-release-sums` | release 2.0's layout to GDS and its views, their copy into `views/2.0`, and the sums of the GDS, netlist and SPEF |
| `make p8-unit-cells`, `make p8-placed-units`, `make p8-input-cap` | cells by unit at P = 8, and the input capacitance of release 2.0's views |
| `make p8-signoff` | release 2.0's whole sign-off and the own checks on its layout |
| `make spares-place`, `make spares-early`, `make spares-check-floorplan`, `make spares-placed-equivalence`, `make spares-measures-placed` | release 2.1's floorplan and placement from release 2.0's netlist, and the checks that continuous integration runs on it |
| `make spares-views`, `make spares-release-views`, `make spares-release-sums` | release 2.1's layout to GDS and its views, their copy into `views/2.1`, and the sums of the GDS, netlist and SPEF |
| `make spares-measures`, `make spares-trial` | registers at their pins, wake terms, buses and spares of the routed layout; the metal-only trial of a spare cell on a copy of it |
| `make spares-bench`, `make spares-signoff` | release 2.1's lock, design and bench checks; its whole sign-off and the own checks on its layout |
| `make signoff` | every release to GDS, then the whole sign-off and the own checks of each, the four releases side by side |

`make help` lists every target. The sign-off is the installed `signoff` command, configured in
`signoff/bch_decoder.toml` for release 1.0, `signoff/bch_decoder_eco1.toml` for release 1.1,
which both include the specification's limits in `signoff/bch_decoder.limits.toml`, and
`signoff/bch_decoder_p8.toml` for release 2.0 and `signoff/bch_decoder_spares.toml` for release
2.1, which both include the limits at P = 8 in `signoff/bch_decoder_p8.limits.toml`. The build needs the installed EDA tools, the IHP SG13G2 PDK
in `$PDK_ROOT` and OpenROAD-flow-scripts in `$FLOW_HOME`. Which tool runs each step, and their
versions, is in `tools/README.rst`. Build products go to `build/`.

## Documents

- `doc/specification.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: ports, registers and behaviour at the ports
- `doc/design_review.rst`: the review of the plan and where each finding is covered
- `doc/integration.rst`: notes for the chip team
- `doc/verification.rst`: the reference model, the testbench runs, coverage, mutants, lint and the own checks
- `doc/release.rst`: releases 2.1, 2.0, 1.1 and 1.0, their views, checksums, runs and open items
- `runs/`: the table of runs and a record of each run that decided something
