# Cavally-EGR

Cavally-EGR is the embedding gather-and-reduce engine of one DDR5 subchannel in a CXL memory
buffer. It takes one lookup a cycle (table, row index, bag, last flag), reads each table's
descriptor, shares fetches that are already in flight through a 32-entry duplicate filter, and
issues tagged 48-bit read requests. Rows return out of order on a 256-bit port, are drained per
bag in lookup order into eight BF16-to-FP32 reduction lanes and a banked FP32 accumulator, and
finished bags leave as BF16 in the order they opened. The block is flat on ASAP7 at 1.1 GHz, with
eight SRAM macros, and is fed from its own bump array.

![Routed layout](doc/images/layout.png)

The routed layout (198.18 x 99.09 um, drawn by `make doc-picture` from the routed DEF, supply
straps hidden): the accumulator banks in the north-east, the row buffer's two mirrored pairs in the
south, the descriptor and lookup-order queue macros in the west third.

## Status

Signed off. A `make signoff` from a clean checkout of commit e032c32 rebuilt the design to GDS and
gave SIGNOFF PASS (29 checks passed, five not applicable), and the project's own checks passed.
The verdict lines are in `runs/signoff_excerpt.txt`. The RTL is frozen from commit aab81fd, and
after it an RTL change needs a reason from a report, a review or a failing test. `signoff/pending`
is empty.

## Targets and results

Every figure below comes from the sign-off run of the frozen RTL (`make signoff BUILD=build/final`,
commit 4427d4a, and the same layout rebuilt from a clean checkout of e032c32), unless the row names
another run. The SRAM views are typical only, so every figure
that rests on a macro is an estimate. The record of each run is in `runs/`.

| target (the requirements, Targets) | required | measured |
| --- | --- | --- |
| core clock, setup at SS (27 ps uncertainty, 5% OCV) | 909 ps, slack >= 0 | +20.6 ps func, +4.36 ns shift |
| fabric clock 400 MHz, scan shift 100 MHz | slack >= 0 | 36 of 36 slack items pass (func and shift at SS, TT, FF) |
| hold (8 ps uncertainty) | slack >= 0 | +0.38 ps at FF, +11.6 ps at SS |
| port budgets (north 450/480 ps, south 330 ps, west 1.1 ns) | as stated | sdc and slack checks pass |
| latency, last row beat to first pooled beat | <= 16 cycles | 12 (`+test=latency`) |
| sustained rate, random bags among 16 open | 8.0 cycles a row | 8.000 (`+test=workload`, seeds 1 to 4) |
| outline | near 2:1, long edges north and south | 198.18 x 99.09 um (2.000) |
| starting utilization | 54% | 53.9% at the floorplan, 54.4% after placement |
| signal layers | M1 to M7, M8 and M9 power only | routing check passes, no signal wire above M7 |
| SLVT share | <= 35% of cells | 4.3% (1,629 of 38,283) |
| static IR drop | <= 3% at 1.25 x peak (2.4% at peak) | 1.52% at peak (30.6 mW), so 1.90% at 1.25 x peak |
| full scan | every flop in a chain | 8 chains: 7 x 1,189 on core_clk, 149 on fabric_clk |
| clock gating | register banks behind clock gates | 120 clock gates in the netlist |
| DRC and LVS | no class beyond a stock block's | 0 violations beyond the kit's stock markers, LVS passes |
| cells | about 47,000 (estimate) | 31,261 synthesized, 38,283 placed |

Other figures of that run: clock latency 257 ps and skew 36 ps at SS, clock slew 28 ps, port skew
24 ps, wire length 243,919 um, power 30.6 mW (18.9 mW of it in the macros at the figures of the
requirements), line coverage 99.6%, branch coverage 99.4%, mutants 100% (control 95%).

## Known limits

- Hold at the fast corner passes by 0.38 ps, so every change of the layout needs a new sign-off
  timing run.
- The SRAM views are typical only and carry no real power, so SRAM timing, power and drop are
  estimates.
- One mutant of the lookup-order queue (a link written for an entry that leaves in the same cycle)
  survives. A side-by-side simulation found no port-visible effect, but no proof was run
  (doc/verification.rst, Results).
- Only `LANES` = 8 is supported. The sign-off DRC ran on 40 of the die's 200 windows, glitch power
  is not counted, and the crossing check does not search the shift mode.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command on the sources (lock, design, bench, coverage, mutants), synthesis,
equivalence of the synthesized and the placed netlists with the RTL, the flow through placement,
the early sign-off on the placed layout, and the project's floorplan, scan and four-state checks.
`make signoff` rebuilds every result from a clean checkout to GDS and runs the sign-off command and
the project's own checks. `make views` writes the hand-off views (GDS, LEF, Liberty, netlist, SPEF,
SDC) into `build/views`. `make model` runs the protocol models, outside CI.

The project needs the installed sign-off command `signoff`, OpenROAD and KLayout with the ASAP7
platform, and the synthesis, layout, simulation and equivalence tools described in `tools/README.rst`,
which also says which tool runs each step.

## Contents

| folder | contents |
| --- | --- |
| `doc/` | the plan (specification, floorplan, clocking), interface, integration notes, design review, verification plan |
| `rtl/` | the RTL, one module per file, and the macros' simulation models |
| `tb/` | the self-checking testbench |
| `model/` | the reference model, its vector generator and the protocol models |
| `constraints/` | the functional and shift-mode constraints |
| `flow/` | the layout stages, the bump view and its generator |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the specification's locked limits and the open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the tools: synthesis script, make include, versions |
