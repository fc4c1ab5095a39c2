# KLADNO-CES

KLADNO-CES is the copy-engine scheduler of a multi-instance GPU. Up to eight
isolated GPU instances share eight copy engines through it: it queues each
instance's transfer descriptors, cuts every transfer into chunks that never
cross a 2 MiB page, translates them through a four-way TLB shared by all
instances, hands them to the engines by deficit round robin, and writes one
semaphore for each transfer in queue order. A translation fault halts only its
own instance. The block is one flat level, `kladno_ces`, in SystemVerilog for
ASAP7 at 850 MHz, with about 52,000 cells and 14 SRAM macros.

![Placed layout](runs/kladno_ces.png)

The picture is the placed design of run `place-146f7a5`: the TLB macros on the
west edge, the eight descriptor-queue macros in facing pairs, the semaphore
and count macros on the east, and the chunkers along the engine ports on the
south.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, `func` | 1.176 ns (850 MHz) | setup WNS -1.0 ps after detailed placement, SS, ideal clock | `place-146f7a5` |
| Clock, `shift` | 10 ns | not timed after placement yet | |
| Cells | about 52,000 (104,000 ceiling) | 52,177 synthesized, `CHUNK_BUF_DEPTH` = 4 | `place-146f7a5` |
| SLVT share | at most 35% of cells | 9.5% synthesized | `place-146f7a5` |
| Starting utilisation | 52% | 51.95% of a 268.4 x 179.0 um core, 1.5:1 | `place-146f7a5` |
| Scan chains | at most 300 flops | 64 chains of 204 to 205 | `place-146f7a5` |
| Sustained issue | at most 3.0 cycles a chunk | 2.000 | `bench-df1da25` |
| Share error | at most 5% | 0.000% (40 rounds), 0.059% at 4 KiB chunks | `bench-df1da25` |
| Queue head to chunk | at most 9 cycles | 8 | `bench-df1da25` |
| Last completion to semaphore | at most 8 cycles | 5 | `bench-df1da25` |
| Static IR drop | 3% per rail | not measured yet | |
| Sign-off | SIGNOFF PASS | not run on a routed layout yet | |

The runs are listed in `runs/runs.csv` with their records.

## Status

The design is not signed off. Closed: the specification, the RTL of every
unit, the self-checking testbench (twelve runs, all passing), synthesis,
constraints for both modes, the flow through detailed placement with its
floorplan and scan checks, the early constraint check and the proof of the
placed netlist against the RTL. Open: the mutant bar (24 of 30 caught, 26
needed), the clock tree, routing, the whole sign-off run, and RTL freeze.
Open items stand in `signoff/pending` with their reasons.

## Using the repository

The project needs the machine's `signoff` command (the sign-off, configured
in `signoff/kladno_ces.toml` with the specification's limits in
`signoff/kladno_ces.limits.toml`), OpenROAD-flow-scripts with the ASAP7
platform at `$FLOW_HOME`, `openroad`, Verilator, and the four tools that
`tools/README.rst` lists with their versions and steps.

| Command | Result |
|---|---|
| `make ci` | The test command: lock, design, bench and mutants; synthesis and the flow through placement; the floorplan check; the early constraint check; the proof of the placed netlist against the RTL |
| `make synth` | Netlist, cell count and timing by class in `build/synth` |
| `make place` | Floorplan and placement in `build/flow` |
| `make sim` | One bench run on the RTL |
| `make model` | The protocol models, outside CI |

## Documents

- `doc/specification.rst`: the specification, with pipeline, memories,
  clocking and floorplan
- `doc/interface.rst`: ports, packet formats, handshakes and ordering
- `doc/design_review.rst`: review findings and the test or run for each
- `doc/floorplan.rst`: floorplan, pins, power grid and scan, derived
- `doc/integration.rst`: constraints and integration notes
- `tb/README.rst`: the testbench and its runs
