# Kwango-BCH decoder

`bch_decoder` is the read-path ECC of an industrial SSD controller: a four-channel BCH decoder
for 2 KB NAND sectors (binary BCH over GF(2^15), x^15 + x + 1, t = 16, 240 parity bits), built as
a hard macro in IHP SG13G2 at 120 MHz. Four syndrome units take one byte per cycle each, four
512x64 SRAMs buffer the sectors in ping-pong, one inversionless Berlekamp-Massey solver and one
Chien search array (P = 4 positions per cycle) find the errors, and the corrected sectors leave
on one 64-bit AXI4-Stream with a status word each. A 32-bit AHB-Lite register bank on its own
60 MHz clock holds the enables, the threshold, the counters and the interrupt.

![Routed layout](doc/images/bch_decoder.png)

The hand-off layout passes the whole sign-off (SIGNOFF PASS, `runs/signoff-06.rst`) and the
project's own checks, and every target below is met. Release 1.0 is commit `2546a3b`, on which a
fresh clone passed `make signoff` and the sign-off's `--release` run (`runs/release-1.0.rst`,
`doc/release.rst`).

## Targets and results

Every figure comes from the one layout that `make views` builds from the RTL of `93763de`
through the timing ECO. Runs are recorded in `runs/` (`signoff-06` is the whole sign-off with
`--record`, `paths-01` the worst paths by class), and the commit is the one each ran on. Power
figures rest on activity without cell delays at the typical corner, so they are estimates.

| Target (specification) | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock `clk`, slow corner (1.08 V, 125 C), 5 % OCV, 250 ps uncertainty | 8.333 ns | setup slack +1.212 ns | `signoff-06`, `slack`, mode func | `8cd22b8` |
| Hold at the fast corner, 50 ps uncertainty | slack >= 0 | +0.072 ns | `signoff-06`, `slack` | `8cd22b8` |
| Fabric clock `hclk`, asynchronous | 16.666 ns | met, both crossings bounded | `signoff-06`, `slack`, `crossings` | `8cd22b8` |
| `hresetn` released synchronously to `hclk`, AHB-Lite input budget | recovery and removal >= 0 | met; removal +0.196 ns at fast | `signoff-06`, `slack`; `paths-01` | `8cd22b8`; `d4a1e44` |
| Scan shift and capture at 25 MHz, 8 chains, clock gates with test enable | 40 ns | met; chains of 3 x 1,197, 4 x 1,196 and 472 flops shift clean | `signoff-06`, modes shift and capture; `make scan-shift` | `8cd22b8`; `0152e2b` |
| Port budgets (3.8, 4.2, 7.5 in / 6.7 out ns), drivers and loads | as specified | met from the mean clock arrival | `signoff-06`, `sdc`, `slack`, `clocks` | `8cd22b8` |
| Outline 1.3:1 at 46 % starting utilization; locked die area 3,152,000 to 3,152,700 um2 | 1.3, 46 % | 1.3000, 45.9 %; die 2,024.16 x 1,557.36 um = 3,152,346 um2 | `signoff-06`, `goals`; `make check-floorplan` | `8cd22b8`; `0152e2b` |
| Pin edges: streams north, release and status south, AHB, clocks, resets and scan west | as specified | as specified | `make check-floorplan` | `0152e2b` |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | no signal above Metal5 | met | `signoff-06`, `routing` | `8cd22b8` |
| Static IR drop per rail | 2 % | 0.034 % (VDD), 0.037 % (VSS), fed at every TopMetal1 pin shape | `signoff-06`, `ir` | `8cd22b8` |
| Idle standard-cell power | at most 15 % of busy | 9.8 % (1.563 mW idle, 15.939 mW busy); own check 9.7 % | `signoff-06`, `power`, busy and idle windows; `make idle-power` | `8cd22b8` |
| Chien parallelism P | 4 to 16 | 4 (set by the sizing rule) | `runs/sizing-p.rst`; `signoff-06`, `goals` | `556847b`; `8cd22b8` |
| Throughput: cycles per corrected sector | 16624 / P + 22 = 4,178 | 4,156 | `signoff-06`, `+test=workload` | `8cd22b8` |
| Latency: last parity byte to first corrected beat | 16624 / P + 370 = 4,526 | 4,417 | `signoff-06`, `+test=latency` | `8cd22b8` |
| Placed cells (estimate 30,000) | 60,000 (sign-off size) | 42,872 standard cells | `signoff-06`, `placement` | `8cd22b8` |
| DRC and LVS with the kit's decks | no violation | 0 DRC markers; LVS matches every pin and port | `signoff-06`, `drc`, `lvs` | `8cd22b8` |
| Testbench coverage and mutants | 90 %; 85 % and 70 % | 99.4 % lines, 99.6 % branches; 27 of 30, 18 of 20 | `signoff-06`, `coverage`, `mutants` | `8cd22b8` |

The sign-off timed the layout flat, since the block is one level. Its hand-off views (the
abstract LEF, the slow and fast Liberty models and the SDC of each mode) are committed in
`views/`, and the sign-off proves them equal to the rebuilt ones.

## Closed and open

Closed with this layout: the locked outline goal, a scripted timing ECO on the routed database
(`make eco`, shown to repair tightened constraints in `runs/eco-01.rst`), the SV-276 and MAP-008
warnings of synthesis (fixed in the RTL), lint with written waivers, a test for the reset bypass
mutant, the worst paths by class with the layout pictures (`runs/paths-01.rst`), views without
the reset arcs into `clk` and their check against the layout (`make model-check`), the idle
power from the sign-off's own power check, and the synchronizer MTBF (`runs/mtbf-01.rst`).
`signoff/pending` and `tb/pending` are empty and absent.

Open, each with its reason in the document named:

- Five mutants survive (three of all, two of control). No port shows what they change, and the
  sign-off's mutant check runs a flattened copy, which the bound unit checks that catch the
  last two cannot see (`doc/verification.rst`).
- The configuration crossing's rounds run out of step after a core reset in mid-round, and with
  an `hclk` faster than `clk` after short fabric resets. The enables still cross whole, and no
  run covers `hclk` above `clk` (`doc/verification.rst`).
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
| `make signoff` | every stage to GDS, the whole sign-off, then the project's own checks |

`make help` lists every target. The sign-off is the installed `signoff` command, configured in
`signoff/bch_decoder.toml`, which includes the specification's limits in
`signoff/bch_decoder.limits.toml`. The build needs the installed EDA tools, the IHP SG13G2 PDK
in `$PDK_ROOT` and OpenROAD-flow-scripts in `$FLOW_HOME`. Which tool runs each step, and their
versions, is in `tools/README.rst`. Build products go to `build/`.

## Documents

- `doc/specification.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: ports, registers and behaviour at the ports
- `doc/design_review.rst`: the review of the plan and where each finding is covered
- `doc/integration.rst`: notes for the chip team
- `doc/verification.rst`: the reference model, the testbench runs, coverage, mutants, lint and the own checks
- `doc/release.rst`: release 1.0, its views, checksums, runs and open items
- `runs/`: the table of runs and a record of each run that decided something
