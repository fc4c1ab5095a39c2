# KLADNO-CES

KLADNO-CES is the copy-engine scheduler of a multi-instance GPU. Up to eight
isolated GPU instances share eight copy engines through it: it queues each
instance's transfer descriptors, cuts every transfer into chunks that never
cross a 2 MiB page, translates them through a four-way TLB shared by all
instances, hands them to the engines by deficit round robin, and writes one
semaphore for each transfer in queue order. A translation fault halts only its
own instance. The block is one flat level, `kladno_ces`, in SystemVerilog for
ASAP7 at 850 MHz, with about 52,000 cells and 14 SRAM macros.

![Routed layout](runs/kladno_ces.png)

The picture is the routed block of run `signoff-b1eb6e7`: the TLB macros on
the west edge, the eight descriptor-queue macros in facing pairs, the
semaphore and count macros on the east, the clock tree, and the chunkers
along the engine ports on the south.

## Targets and results

All figures come from run `signoff-b1eb6e7`, a clean clone of commit
`b1eb6e7` (RTL freeze), unless another run is named.

| Target | Limit | Measured |
|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, 6 not applicable |
| Clock, `func` (SS, 5% OCV, 35 ps) | 1.176 ns (850 MHz) | setup slack +31.5 ps |
| Hold, SS / TT / FF (8 ps) | 0 ps | +17.6 / +10.7 / +4.4 ps |
| Clock, `shift` | 10 ns | setup slack +6,371 ps |
| Cells | about 52,000 (104,000 ceiling) | 52,376 synthesized, `CHUNK_BUF_DEPTH` = 4 |
| SLVT share | at most 35% of cells | 9.1% synthesized |
| Outline | 1.5:1, 52% starting utilisation | core 268.11 x 178.74 um, 55.8% after routing |
| Scan chains | at most 300 flops | 64 chains of 204 to 205, all flushed (`make scan-flush`) |
| Routing layers | signals on M1 to M7 | M2 to M7; M8 and M9 power only |
| Static IR drop | 3% per rail | 1.78% (estimate: abstract SRAM models) |
| Sustained issue | at most 3.0 cycles a chunk | 2.000 |
| Share error | at most 5% | 0.000% (40 rounds); 0.859% at 4 KiB chunks |
| Queue head to chunk | at most 9 cycles | 8 |
| Last completion to semaphore | at most 8 cycles | 5 |
| TLB lookup reserve for the write check | 60 ps at SS | 319.6 ps (`make tlb-path`) |

Power in the workload run is 92.4 mW, of which 81.5 mW is the macros'
estimated power. Run records are in `runs/`, with the table of runs in
`runs/runs.csv` and the recorded sign-off figures in `runs/signoff.csv`.

## Status

The frozen design is signed off: run `signoff-b1eb6e7` gave SIGNOFF PASS,
and the project's own checks (scan flush, four-state reset check, floorplan
check, kept-register check) pass on it. The RTL was frozen at commit
`b1eb6e7`, which also fixes the outline: core 268.11 x 178.74 um
(47,922 um2), die 272.214 x 183.06 um, 1.5:1 and wider than tall, from 52%
starting utilisation of cells and macros. A later RTL change needs a reason
from a report, a review or a failing test. Commits after `b1eb6e7` move the
router's own options into `tools/` without changing them (the final DEF was
rebuilt byte for byte) and add documents and reports.

Not done yet: the write-permission ECO and its sign-off, and a release run.
The macros' timing views are typical only and their power is an estimate,
so paths through them, the power and the IR drop are estimates. Five mutants
survive the bench (three that no output can show before the ECO), within the
sign-off bars; they are listed in the run record.

## Using the repository

The project needs the machine's `signoff` command (the sign-off, configured
in `signoff/kladno_ces.toml` with the specification's limits in
`signoff/kladno_ces.limits.toml`), OpenROAD-flow-scripts with the ASAP7
platform at `$FLOW_HOME`, `openroad`, Verilator, and the four tools that
`tools/README.rst` lists with their versions and steps.

| Command | Result |
|---|---|
| `make ci` | The test command: lock, design, bench, coverage and mutants; synthesis and the flow through placement; the floorplan, kept-register, scan-flush and four-state checks, each with its bad case; the early constraint check; the proof of the placed netlist against the RTL |
| `make synth` | Netlist, cell count and timing by class in `build/synth` |
| `make place`, `make eco` | The layout flow to placement, and to the routed and repaired block |
| `make signoff` | The whole sign-off on the final layout |
| `make views` | GDS, LEF, Liberty and SPEF of each corner, netlist and SDC in `build/views` |
| `make model` | The protocol models, outside CI |

## Documents

- `doc/specification.rst`: the specification, with pipeline, memories,
  clocking and floorplan
- `doc/interface.rst`: ports, packet formats, handshakes and ordering
- `doc/design_review.rst`: review findings and the test or run for each
- `doc/floorplan.rst`: floorplan, pins, power grid, scan, clock tree and
  routing, derived
- `doc/integration.rst`: constraints, hand-off views and integration notes
- `tb/README.rst`, `tests/README.rst`, `model/README.rst`: the testbench,
  the project's own checks and the protocol models
