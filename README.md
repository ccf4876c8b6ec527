# Kwango-BCH decoder

`bch_decoder` is the read-path ECC of an industrial SSD controller: a four-channel BCH decoder
for 2 KB NAND sectors (binary BCH over GF(2^15), x^15 + x + 1, t = 16, 240 parity bits), built as
a hard macro in IHP SG13G2 at 120 MHz. Four syndrome units take one byte per cycle each, four
512x64 SRAMs buffer the sectors in ping-pong, one inversionless Berlekamp-Massey solver and one
Chien search array (P = 4 positions per cycle) find the errors, and the corrected sectors leave
on one 64-bit AXI4-Stream with a status word each. A 32-bit AHB-Lite register bank on its own
60 MHz clock holds the enables, the threshold, the counters and the interrupt.

![Routed layout of release 1.1](doc/images/bch_decoder.png)

The shipped layout is release 1.1: release 1.0 with ECO 1, which makes the configuration
crossing a strict four-phase handshake through a reset of either side (`doc/release.rst`). ECO 1
is a patch in `eco/` and a script on release 1.0's routed layout, with its own sign-off
configuration `signoff/bch_decoder_eco1.toml`. It passes the whole sign-off (SIGNOFF PASS,
frozen included, `runs/signoff-eco1.rst`) and the project's own checks, and every target below
is met. The RTL was frozen at `93763de`, from which `make views` still builds release 1.0's
layout byte for byte; release 1.1's RTL is that RTL with `eco/rtl.patch` (`36ffeaf`). Release
1.0 is commit `2546a3b` (`runs/release-1.0.rst`), and release 1.1 is commit `bc9c586`, on which a fresh clone passed
`make signoff` (release 1.0 and then ECO 1) and the ECO configuration's `--release` run
(`runs/release-1.1.rst`).

## Targets and results

Release 1.1's figures come from the layout that `make eco1-layout` builds from release 1.0's,
and its whole sign-off with `--record` (`signoff-eco1`, working tree at `fdb6974`). Release
1.0's come from the layout that `make views` builds from the RTL of `93763de` through the
timing ECO, and its whole sign-off `signoff-06` (working tree at `8cd22b8`). Runs are recorded
in `runs/`. Power figures rest on activity without cell delays at the typical corner, so they
are estimates.

| Target (specification) | Limit | Release 1.1 | Release 1.0 | Runs (1.1; 1.0) and commits |
|---|---|---|---|---|
| Core clock `clk`, slow corner (1.08 V, 125 C), 5 % OCV, 250 ps uncertainty | 8.333 ns | setup slack +1.212 ns | +1.212 ns | `signoff-eco1`, `slack`, `fdb6974`; `signoff-06`, `8cd22b8` |
| Hold at the fast corner, 50 ps uncertainty | slack >= 0 | +0.072 ns | +0.072 ns | `signoff-eco1`, `slack`, `fdb6974`; `signoff-06`, `8cd22b8` |
| Fabric clock `hclk`, asynchronous | 16.666 ns | met, both crossings bounded | met | `signoff-eco1`, `slack`, `crossings`, `fdb6974`; `signoff-06`, `8cd22b8` |
| Enables follow `CTRL` through either reset, `hclk` from 1/8 to 8 times `clk` (interface) | 8 `hclk` + 12 `clk` cycles | met at all three settings, worst 90 % of the bound; no handshake violation | fails (74 to 77 misses, 263 to 279 violations) | `make eco1-crossing` and `eco1-crossing-bad`, `runs/eco1-crossing.rst`, `fdb6974` |
| `hresetn` released synchronously to `hclk`, AHB-Lite input budget | recovery and removal >= 0 | met | met; removal +0.196 ns at fast | `signoff-eco1`, `slack`, `fdb6974`; `signoff-06`, `paths-01`, `8cd22b8`, `d4a1e44` |
| Scan shift and capture at 25 MHz, 8 chains, clock gates with test enable | 40 ns | met; chains of 3 x 1,197, 4 x 1,196 and 472 flops shift clean | the same | `signoff-eco1`, `make scan-shift` on the ECO netlist, `fdb6974`; `signoff-06`, `8cd22b8`, `0152e2b` |
| Port budgets (3.8, 4.2, 7.5 in / 6.7 out ns), drivers and loads | as specified | met | met | `signoff-eco1`, `sdc`, `slack`, `clocks`, `fdb6974`; `signoff-06`, `8cd22b8` |
| Outline 1.3:1 at 46 % starting utilization; locked die area 3,152,000 to 3,152,700 um2 | 1.3, 46 % | unchanged (frozen): die 2,024.16 x 1,557.36 um = 3,152,346 um2 | 1.3000, 45.9 % | `signoff-eco1`, `frozen`, `goals`, `fdb6974`; `signoff-06`, `make check-floorplan`, `8cd22b8`, `0152e2b` |
| Pin edges: streams north, release and status south, AHB, clocks, resets and scan west | as specified | unchanged (frozen pins and order) | as specified | `signoff-eco1`, `frozen`, `fdb6974`; `make check-floorplan`, `0152e2b` |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | no signal above Metal5 | met | met | `signoff-eco1`, `routing`, `fdb6974`; `signoff-06`, `8cd22b8` |
| Static IR drop per rail | 2 % | 0.037 % | 0.034 % (VDD), 0.037 % (VSS) | `signoff-eco1`, `ir`, `fdb6974`; `signoff-06`, `8cd22b8` |
| Idle standard-cell power | at most 15 % of busy | own check 9.74 % (1.591 of 16.333 mW); busy 15.94 mW | 9.8 % (1.563 mW idle, 15.939 mW busy); own check 9.7 % | `make idle-power` on the ECO layout, `signoff-eco1`, `power`, `fdb6974`; `signoff-06`, `8cd22b8` |
| Chien parallelism P | 4 to 16 | 4 | 4 (set by the sizing rule) | `signoff-eco1`, `goals`, `fdb6974`; `runs/sizing-p.rst`, `556847b` |
| Throughput: cycles per corrected sector | 16624 / P + 22 = 4,178 | 4,156 | 4,156 | `signoff-eco1`, `+test=workload`, `fdb6974`; `signoff-06`, `8cd22b8` |
| Latency: last parity byte to first corrected beat | 16624 / P + 370 = 4,526 | 4,417 | 4,417 | `signoff-eco1`, `+test=latency`, `fdb6974`; `signoff-06`, `8cd22b8` |
| Placed cells (estimate 30,000) | 60,000 (sign-off size) | 42,870 standard cells | 42,872 | `signoff-eco1`, `placement`, `fdb6974`; `signoff-06`, `8cd22b8` |
| DRC and LVS with the kit's decks | no violation | 0 DRC markers; LVS matches every pin and port | the same | `signoff-eco1`, `drc`, `lvs`, `fdb6974`; `signoff-06`, `8cd22b8` |
| Testbench coverage and mutants | 90 %; 85 % and 70 % | 99.4 % lines, 99.6 % branches; 28 of 30, 18 of 20 | 99.4 % lines, 99.6 % branches; 27 of 30, 18 of 20 | `signoff-eco1`, `coverage`, `mutants`, `fdb6974`; `signoff-06`, `8cd22b8` |
| ECO 1 against release 1.0's layout (goals from the plan) | at most 40 added, 30 removed, 10 resized, 0 moved, 100 nets | 14 added, 16 removed, 0 resized, 0 moved, 56 nets rerouted | - | `signoff-eco1`, `frozen`, `goals`, `fdb6974` |

The sign-off timed the layout flat, since the block is one level. The hand-off views (the
abstract LEF, the slow and fast Liberty models and the SDC of each mode) are committed in
`views/1.1` for release 1.1 and in `views/` for release 1.0, and each configuration's sign-off
proves its own equal to the rebuilt ones.

## Closed and open

Closed with release 1.1: the configuration crossing is a strict four-phase handshake through a
reset of either side, with one bound for the enables and a stated `hclk` range from one eighth
to eight times `clk`. The change was reviewed by reading before it was made (DR-16 to DR-19),
its tests fail on release 1.0 and pass on release 1.1, and it was made as an ECO on release
1.0's routed layout with its own frozen sign-off. Closed with release 1.0: the locked outline
goal, a scripted timing ECO on the routed database (`make eco`, `runs/eco-01.rst`), the SV-276
and MAP-008 warnings of synthesis, lint with written waivers, the worst paths by class with the
layout pictures (`runs/paths-01.rst`), views without the reset arcs into `clk` and their check
against the layout (`make model-check`), the idle power from the sign-off's own power check,
and the synchronizer MTBF (`runs/mtbf-01.rst`). `signoff/pending` and `tb/pending` are empty
and absent.

Open, each with its reason in the document named:

- Four mutants survive in release 1.1 (two of all, two of control), and five in release 1.0.
  No port shows what they change, and the sign-off's mutant check runs a flattened copy, which
  the bound unit checks that catch the two of control cannot see (`doc/verification.rst`).
- After a fabric reset that falls on a round's start edge, one round can carry a mix of old and
  reset enable bits to the core. Each bit is right, the interface says so, and no simulation
  without wire delays can show it (DR-16).
- Synthesis warns (FLOW-064) that clock gate enables are unknown in its own runs from power-up
  without a reset. No check runs the gates that way (`doc/verification.rst`).
- The slow and fast SPEF carry the kit's one RC model with the capacitance scaled, the IR drop
  is the block's own share with ideal TopMetal1 feeds, and power figures leave out glitches
  (`doc/integration.rst`).
- The macro has no memory BIST, and scan does not reach the SRAM arrays.
- The block places about 43,000 cells against the specification's estimate of 30,000, even at
  the smallest Chien parallelism (`runs/sizing-p.rst`), and P = 4 halves the throughput of the
  planned P = 8. The limits are written in terms of P and are met.
- The floorplan changes that the worst paths suggest are not made (specification, Floorplan).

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
| `make signoff` | every stage to GDS, the whole sign-off and the own checks of release 1.0, then ECO 1 and its own |

`make help` lists every target. The sign-off is the installed `signoff` command, configured in
`signoff/bch_decoder.toml` for release 1.0 and `signoff/bch_decoder_eco1.toml` for release 1.1,
which both include the specification's limits in `signoff/bch_decoder.limits.toml`. The build needs the installed EDA tools, the IHP SG13G2 PDK
in `$PDK_ROOT` and OpenROAD-flow-scripts in `$FLOW_HOME`. Which tool runs each step, and their
versions, is in `tools/README.rst`. Build products go to `build/`.

## Documents

- `doc/specification.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: ports, registers and behaviour at the ports
- `doc/design_review.rst`: the review of the plan and where each finding is covered
- `doc/integration.rst`: notes for the chip team
- `doc/verification.rst`: the reference model, the testbench runs, coverage, mutants, lint and the own checks
- `doc/release.rst`: releases 1.1 and 1.0, their views, checksums, runs and open items
- `runs/`: the table of runs and a record of each run that decided something
