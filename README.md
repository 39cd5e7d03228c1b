# Tranas-U3A

Tranas-U3A is the USB3 tunnel adapter of a USB4 dock router. Each adapter
engine terminates one SuperSpeedPlus link from the dock's internal hub, checks
and acknowledges its packets, and carries them across the USB4 transport layer
as HopID-tagged TLPs with per-path credits. The block is flat on ASAP7 with a
709 ps core clock, an asynchronous 200 MHz register ring, memory BIST and full
scan. This build has five engines (ENGINES = 5) and 30 SRAM macros.

![Placed layout: macros in mirrored pairs against the north and south edges, placement density between them](runs/placed.png)

**Status: SIGNOFF PASS, with one target of the project's own open.** The RTL
is frozen. The routed GDS of commit `76ada80` passed the whole `signoff run`
in the modes func, bist and shift at the slow, typical and fast corners (run
whole4 in `runs/first_signoff.rst`, figures in `runs/signoff.csv`), and
later commits change only documents and run records and rebuild the same
layout. The
tunnel-to-hub rate with late credits, which the locked limits do not hold,
stays open in `signoff/pending`. The figures below come from that run and the
bench runs named.

| target | limit | measured | run |
|---|---|---|---|
| per-engine rate, 1,024-byte packets | at least 20 Gb/s | 20.00 Gb/s | bench workload |
| header latency, hub_in to tunnel_out | at most 9 cycles | 7 | bench latency |
| LGOOD latency | at most 7 cycles | 4 | bench latency |
| BIST of all macros, start to last result read | under 50,000 cycles | 5,670 | bench bist |
| setup slack at SS, 709 ps, 5% OCV, every mode | not negative | +17.7 ps | sign-off slack |
| hold slack at FF, every mode | not negative | +4.5 ps | sign-off slack |
| clock slew at TT, port skew | 60 ps, 35.5 ps | 49.8 ps, 30.2 ps | sign-off clocks |
| longest scan chain | at most 1,000 flops | 886 (42 chains) | scan shift check |
| SLVT share of cells | at most 25% | 7.1% | `scripts/vt_share.py` on the routed DEF |
| static IR drop | at most 3% per rail | 1.96% VDD, 1.76% VSS | sign-off ir |
| DRC, LVS | as a stock block | pass | sign-off drc, lvs |
| coverage, lines and branches | 90% | 98.6%, 98.7% | sign-off coverage |
| mutants caught | 85% of 30, 70% of 20 | 96.7%, 95.0% | sign-off mutants |
| power under the workload, TT | - | 170.4 mW, 120.2 in macros | sign-off power |
| tunnel-to-hub rate, credits 1.2 us late | 20 Gb/s | 17.56 Gb/s, open | bench credit_delay |

The frozen outline is a core of 375.786 x 150.120 um and a die of
379.885 x 154.354 um (58,636 um2). The design is flat, so there is one level,
and flat timing across a hierarchy does not apply.

## Closed and open

Closed: specification (`doc/interface.rst`, `doc/plan.rst`), review table
(`doc/design_review.rst`), both Murphi models (`formal/`), the reference model
(`model/`), the RTL (frozen), the testbench (twelve runs), scan stitched by
placement, clock trees, routing to GDS with no router violation, the ECO
stage, the hand-off views, and every check of the whole sign-off run.

Open:
- Tunnel-to-hub throughput with credits returned 1.2 us late (17.56 Gb/s).
  The transmit path is store-and-forward and returns credits only after the
  hub's LGOOD, so 64 credits cover about 1.06 us. The fix is an architecture
  change.
- Two surviving mutants that no port shows and the untested ready-low path
  of `hub_in_ready`, listed in `doc/design_review.rst`.
- `make signoff` has not been run as one target. Its parts were run one by
  one: the flow, `make views` (on the layout of run whole2, before the grid
  change), the whole `signoff run` with `--record` (whole4), and the own
  checks in CI.

## Building and testing

The test command, which CI runs from a clean clone through `.ci/run`:

    make ci

It runs the model's and scripts' tests, `signoff run signoff/tranas_u3a.toml
--only lock,design,bench,coverage,mutants`, synthesis and the flow to GDS, a
layout gate after placement, `signoff run --early` on the placed DEF, the
floorplan check, a gate on router violations and the flow's final slack, the
SLVT share, the equivalence check of the routed netlist, and the four-state
and scan shift simulations. A clean clone of commit d6e9b70 passed it in
19 minutes on this machine, with the same final slack report as the layout
of the sign-off run.

Other targets:

| target | what it does |
|---|---|
| `make final` | synthesis and the flow to GDS |
| `make views` | GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and SDC in `build/views/` |
| `make signoff` | the flow, the views, the whole `signoff run` (recorded in `runs/signoff.csv`) and the project's own checks; outside CI |
| `make picture`, `make routed-picture` | layout pictures in `runs/` |
| `make model` | the Murphi models, outside CI |

The project needs the installed sign-off command `signoff`; only its SIGNOFF
PASS signs the block off. Synthesis, place and route, simulation and
equivalence tools, their versions and which step each runs are described in
`tools/README.rst`. The flow is OpenROAD-flow-scripts from `$FLOW_HOME` on the
ASAP7 platform.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` behavioural SRAM models |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model, its tests and the vector generator |
| `tests/cases/` | generated vectors; `tests/fourstate/`, `tests/scanshift/` own checks; `tests/scripts/` tests of the own scripts |
| `formal/` | Murphi models of the link layer |
| `constraints/` | SDC for the func, bist and shift modes |
| `flow/` | flow settings and the floorplan, pin, grid, scan, clock, routing, ECO and view scripts |
| `scripts/` | the project's own checks and reports |
| `tools/` | everything tied to the team's tools |
| `signoff/` | sign-off configuration, locked limits and pending misses |
| `doc/` | plan, interface, design review, integration notes |
| `runs/` | run table, run records, sign-off figures and layout pictures |
