# Kwango-BCH decoder

`bch_decoder` is the read-path ECC of an industrial SSD controller: a four-channel BCH decoder
for 2 KB NAND sectors (binary BCH over GF(2^15), x^15 + x + 1, t = 16, 240 parity bits), built as
a hard macro in IHP SG13G2 at 120 MHz. Four syndrome units take one byte per cycle each, four
512x64 SRAMs buffer the sectors in ping-pong, one inversionless Berlekamp-Massey solver and one
Chien search array (P = 4 positions per cycle) find the errors, and the corrected sectors leave
on one 64-bit AXI4-Stream with a status word each. A 32-bit AHB-Lite register bank on its own
60 MHz clock holds the enables, the threshold, the counters and the interrupt.

![Routed layout](doc/images/bch_decoder.png)

The hand-off layout passes the whole sign-off (SIGNOFF PASS, `runs/signoff-03.rst`, again from
an empty build folder in `runs/signoff-04.rst`, and with the final configuration in
`runs/signoff-05.rst`) and the project's own checks, and every target below is met.

## Targets and results

All figures come from the layout built from the RTL of `6c39e18` and the constraints of
`966a347`, and from the whole sign-off run at `3155f18` recorded in `runs/signoff-03.rst`,
unless the row names another run. Power figures rest on a gate-level run without cell delays
at the typical corner, so they are estimates.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock `clk`, slow corner (1.08 V, 125 C), 5 % OCV, 250 ps uncertainty | 8.333 ns | setup slack +0.623 ns | sign-off `slack`, mode func |
| Hold at the fast corner, 50 ps uncertainty | slack >= 0 | +0.078 ns | sign-off `slack` |
| Fabric clock `hclk`, asynchronous | 16.666 ns | met, both crossings bounded | sign-off `slack`, `crossings` |
| `hresetn` released synchronously to `hclk`, AHB-Lite input budget | recovery and removal >= 0 | met (+0.17 ns removal at fast, `runs/review-2.rst`) | sign-off `slack` |
| Scan shift and capture at 25 MHz, 8 chains, clock gates with test enable | 40 ns | met; chains of 3 x 1,197, 4 x 1,196 and 472 flops shift clean | sign-off `slack` (modes shift and capture), `make scan-shift` |
| Port budgets (3.8, 4.2, 7.5 in / 6.7 out ns), drivers and loads | as specified | met from the mean clock arrival | sign-off `sdc`, `slack`, `clocks` |
| Outline 1.3:1 at 46 % starting utilization | 1.3, 46 % | 1.3000, 45.9 %; die 2,024.16 x 1,557.36 um | `flow/outline.mk`, `make check-floorplan` |
| Pin edges: streams north, release and status south, AHB, clocks, resets and scan west | as specified | as specified | `make check-floorplan` |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | no signal above Metal5 | met | sign-off `routing` |
| Static IR drop per rail | 2 % | 0.05 % (VDD), 0.04 % (VSS), fed at every TopMetal1 pin shape | sign-off `ir` |
| Idle standard-cell power | at most 15 % of busy | 9.9 % (1.62 mW idle, 16.31 mW busy) | `make idle-power` on the same layout |
| Chien parallelism P | 4 to 16 | 4 (set by the sizing rule) | `runs/sizing-p.rst` |
| Throughput: cycles per corrected sector | 16624 / P + 22 = 4,178 | 4,156 | `+test=workload` |
| Latency: last parity byte to first corrected beat | 16624 / P + 370 = 4,526 | 4,417 | `+test=latency` |
| Placed cells (estimate 30,000) | 60,000 (sign-off size) | 42,284 standard cells | sign-off `placement` |
| DRC and LVS with the kit's decks | no violation | 0 DRC markers; LVS matches every pin and port | sign-off `drc`, `lvs` |

The sign-off timed the layout flat: the block is one level, and its hand-off views
(`make views`) are the abstract LEF, slow and fast Liberty models, the netlist, SPEF and SDC.

## Using the repository

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command of continuous integration: the steps of `make test`, one by one, with their count |
| `make test` | the same steps in one make call |
| `make model-test` | self-test of the reference model |
| `make bench` | the sign-off's lock, design and testbench checks (12 runs) |
| `make unit` | the unit testbenches in `tests/unit` |
| `make coverage` | the sign-off's line and branch coverage of the testbench |
| `make mutants` | the sign-off's mutant check |
| `make place` | synthesis, floorplan, scan insertion and placement |
| `make final views` | clock tree, routing, GDS and the hand-off views in `build/flow/views` |
| `make early` | the sign-off's early check of constraints on the placed layout |
| `make check-floorplan` | the floorplan and scan targets on the placed layout |
| `make event-hold` | no flop cleared by the core reset feeds the event holding register |
| `make equivalence` | equivalence of the placed netlist with the RTL |
| `make scan-shift` | a pattern through all eight scan chains of the routed netlist |
| `make xcheck` | four-state check that no control output is unknown after reset |
| `make idle-power` | idle against busy standard-cell power on the routed netlist |
| `make signoff` | every stage to GDS, then the whole sign-off and the checks above |

The sign-off is the installed `signoff` command, configured in `signoff/bch_decoder.toml`, which
includes the specification's limits in `signoff/bch_decoder.limits.toml`. The build needs the
installed EDA tools, the IHP SG13G2 PDK in `$PDK_ROOT` and OpenROAD-flow-scripts in
`$FLOW_HOME`. Which tool runs each step, and their versions, is in `tools/README.rst`. Build
products go to `build/`.

## Documents

- `doc/specification.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: ports, registers and behaviour at the ports
- `doc/design_review.rst`: the review of the plan and where each finding is covered
- `doc/integration.rst`: notes for the chip team
- `doc/verification.rst`: the reference model, the testbench runs, coverage, mutants and the own checks
- `runs/`: the table of runs and a record of each run that decided something

## Status

The whole sign-off of the hand-off layout with the committed configuration gave SIGNOFF PASS,
with 30 checks passed and none open (`runs/signoff-05.rst`), so `signoff/pending` and `tb/pending` are empty and absent. The project's own checks
(scan shift, four-state reset check, idle power, event holding register) pass on the same
layout or RTL, and each was seen to fail on its bad input. `make signoff` in a fresh clone with
no `build/` folder rebuilt the same DEF and netlist byte for byte, passed the whole sign-off,
including the comparison with the recorded figures, and ran the own checks, in 94 minutes on 8
cores (`runs/signoff-04.rst`). Continuous integration (`bash .ci/run`, 12 steps) passed in a
fresh clone with an empty `HOME` in 17 minutes.

The outline was derived from the netlist of the RTL frozen at `c70a7cf` and fixed in
`flow/outline.mk`. A second review of the plan then led to one RTL change (`6c39e18`, nine
event flops without reset) and to timing `hresetn` as an AHB-Lite input, both within the same
outline (`doc/design_review.rst`, DR-12 to DR-15, and `runs/review-2.rst`). Open points and
estimates:

- The SPEF of the slow and fast corners carries the same RC, because the kit's extraction rules
  have one model. The sign-off scales it by 1.12 and 0.88 for its own corners.
- The IR drop is the block's own share, fed at every TopMetal1 pin. The chip's drop down to
  those pins comes on top (see `doc/integration.rst`).
- Idle and busy power rest on a zero-delay gate-level run, so glitch power is not counted.
- Three mutants of the "all" draw and two of the control draw survive because no port shows
  what they change; they are listed in `doc/verification.rst`.
- `bch_syndrome` can read `result_rest` past its end in a cycle where the value is not used.
  Synthesis warns of it, and the equivalence check lets that read take any value.
- The AHB-Lite port flops clear on `hresetn` itself, so that the port answers in the first
  cycle after reset. This holds only if the chip releases `hresetn` synchronously to `hclk`, as
  AHB-Lite requires. The sign-off times recovery and removal at those flops against the
  AHB-Lite input budget and checks the one crossing of `hresetn`, into a `clk` reset
  synchronizer, as a reset chain.
- A core reset asserted next to the `clk` edge of a status acceptance may keep or lose that
  sector's event (never a torn one). Which of the two happens is not defined.
- The block places about 42,000 cells against the specification's estimate of 30,000, even at
  the smallest Chien parallelism (`runs/sizing-p.rst`).
- P = 4 halves the throughput of the planned P = 8: one corrected sector every 4,178 cycles
  instead of 2,100. The limits are written in terms of P and are met.
