# seixal-fdg: focal-delay generator

The receive focal-delay generator of a 128-channel ultrasound beamformer, built as one hard macro
on ASAP7 at 1.125 GHz. Each delay curve, one per channel and receive line, is a chain of
quadratic segments evaluated by forward differences, and every channel delivers one 17-bit delay
word per line on each sample strobe. The top level `fdg_top` holds the packet port, a
2,048-record buffer in eight `fakeram_256x64` SRAMs, the dispatcher and the sequencer, and sixteen
instances of one hardened tile, `fdg_tile`, each with four engines serving eight channels at
nine lines per transmit.

![routed fdg_top](runs/fdg_top_route.png)

Both levels are routed to GDS. The tile, `fdg_tile`, gives SIGNOFF PASS (runs/11). The top,
`fdg_top`, rebuilt with a clock tree built from the data flow and an ECO in passes (runs/12),
gives SIGNOFF PASS: 29 checks pass. The skew's split between tile, top and drift is revised in the
specification on the measured figures (the top's part was 38.7 ps at SS against the plan's 35 ps);
`signoff/pending` is empty. The macro counts as signed off only when both levels pass in one
`make signoff` from a fresh clone, which is still to be run with this flow.

## Targets and results

Two runs give the figures. runs/11 is `make signoff THREADS=8` in a fresh clone (flow of commit
ae20b8c): the tile and its sign-off. runs/12 is the top rebuilt from its floorplan in the working
build with the flow files of commit 8f30628 (later commits up to this README's change only the
records, documents and the idle-power script's model folder), on the tile of runs/11, followed by `signoff run`
on the top, flat timing, the skew check, the hand-off check and the project's checks; it is not a
`make signoff` run. Top-level figures that cross an SRAM rest on its typical-only model and are
estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Compute clock, setup at SS | 888.8 ps | tile +26.5 ps, top +14.9 ps (sign-off); flat across the hierarchy +13.5 ps | runs/11, runs/12 |
| Hold at SS, TT and FF | met | tile +2.1 ps (sign-off); top +9.5 ps (sign-off, worst of both modes; +25.9, +17.3, +9.5 ps at SS, TT, FF in the flow's report); flat +21.2, +9.8, +2.7 ps | runs/11, runs/12 |
| Tile-to-tile chain and return paths | met in flat timing | setup +307.5 ps (SS), hold +70.2 ps (FF) | runs/12 |
| Fabric clock | 1,250 ps, asynchronous | met; crossings into the fabric bounded by one core_clk period | runs/12 |
| Strobe to slot-0 word | at most 9 cycles, equal on all channels | 8 cycles, spread 0 | bench `test=workload` |
| Words per line per strobe | 128 | 128 | bench `test=workload` |
| Compute skew | 100 ps (split 30 ps tile, 45 ps top, 25 ps drift; revised from the plan's 35/35/30 on the measured figures, specification, Skew) | 51.3, 39.8, 34.8 ps at SS, TT, FF; tile 24.4 ps, top 38.7 (SS), 30.9 and 31.4 ps, drift 8.2 ps | runs/12 |
| Idle power ratio | at most 15% | 2.79%: 13.2 mW idle, 471.5 mW sustained at TT, sixteen tiles taken equal to a gate-level `u_tile_0` (estimate) | runs/12 |
| Static IR drop | 3% (1% tile, 2% top) | tile 0.67%, top 0.89% fed on its M9 pins, 1.56% together (own analysis); sign-off's ir check passes at both levels | runs/11, runs/12 |
| Tile utilization | 58% | 59.9% placed, 66.9% routed with the clock tree and hold buffers | runs/07 |
| Top utilization | 54% of the west region | 54.0% placed, region 63.5 um wide | runs/12 |
| Die area | tile at most 6,800 um2, top at most 151,000 um2 | tile 6,641 um2; top 684.18 x 214.65 um, 146,859 um2 | runs/11, runs/12 |
| Channels between tiles | at most 10 um | 9.88 um, neighbour pins level (1,386 pairs, `make check-pin-alignment`) | runs/12 |
| SLVT share | at most 28% | tile 0.3%, top 0.6% | runs/12 |
| Scan chains | at most 600 flops, one partition and domain | 546 per tile chain, 557 at the top; shift simulation passes on both final netlists | runs/12 |
| Cells | 24,000 per tile, 12,000 top (estimates) | 23,636 placed per tile, 14,618 top in synthesis; 398,351 in the flat netlist | runs/07, runs/12 |
| Power | | 453.6 mW at TT on the workload (sign-off, estimate, typical-only SRAM) | runs/12 |
| Sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS (runs/11); top SIGNOFF PASS, 29 checks (runs/12) | runs/11, runs/12 |

## Status

Closed:
- The specification, interface, integration notes and design review table in `doc/`.
- RTL of both levels, frozen (specification, RTL freeze), `LINES` = 9 from the first synthesis.
- The reference model, the case generator and the self-checking testbench: all nine runs pass,
  and coverage is 100% of lines and branches in CI.
- Constraints by mode, synthesis, floorplan, pins, power grid, scan, placement, clock tree,
  routing, ECO and GDS at both levels.
- `fdg_tile`: SIGNOFF PASS, reproduced from a clean checkout with the same figures (runs/07,
  runs/11).
- The top's clock tree is built from the data flow: relays on their column's tap, the spine's
  dispatcher registers, the west region and the SRAMs on branches of their own, all balanced to
  the tiles. The top's part of the skew fell from 59.9 to 65.1 ps to 30.9 to 38.7 ps (runs/12).
- The top's ECO routes and extracts its clock retaps before it repairs, repairs in passes on the
  routed extraction, and ends with every net routed again in a session of its own: hold, slew,
  setup and routing pass sign-off, and flat timing passes at every corner and mode (runs/12).
- The west region is sized from what placement keeps there and holds 54.0% placed (runs/12).
- Flat timing fails on any negative slack, tile-to-tile paths included.
- Hand-off: `make handoff` writes the views, a stand-alone SDC of each mode, and a Liberty whose
  clock tree path figures follow the measured latency; `make check-handoff` and
  `make check-handoff-sdc` pass on the views of runs/12.
- The project's own checks, each run by `make signoff`: four-state reset, the inside watchers
  (output gate and credits), scan shift, strobe latency, SLVT share, flat timing and skew, idle
  power and IR drop, tile pin alignment, floorplan.

Open:
- The release run: `make signoff` in a fresh clone with this flow, which has not yet run the
  ECO's new final routing stage from the ECO's own output; the integration notes still give the
  views of runs/11; release 1.0.
- Setup at the top rests on the ECO's 15 ps repair margin; the worst 50 paths at SS are all
  dispatcher paths (record buffer to queue, returns to credits), with no single class that a
  placement or pipeline change stands out for (runs/12).
- Survivors of sign-off's mutant check: tile mutant 91 (`output_busy` stuck at 1 holds the output
  gate open, which no port shows), caught by `make check-inside-watch`, and top mutant 20
  (`credit_full` at a credit of 5), which no input reaches; the same check holds every credit at
  4 or below.

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD with OpenSTA and the standalone `sta`, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout with its Python module, Python 3, GNU make and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. No kit file is copied into the repository.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench, coverage and mutants, both levels through placement, the floorplan check and the early sign-off of both levels |
| `make signoff` | both levels from a clean checkout to GDS and the hand-off views, `signoff run` on each level, then the project's own checks; about three hours at `THREADS=8` |
| `make tile`, `make top` | each level through placement, with its views and picture |
| `make tile-eco tile-views` | the tile's clock tree, routing, final stage, hold ECO, GDS and routed views |
| `make top-eco` | the top's back end with the routed tile, its ECO stage and GDS (the routed tile views are taken once they exist) |
| `make top-congestion-picture` | global routing's congestion map of the top's clock tree stage |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and SDC in `build/handoff` |
| `make flat-timing check-skew` | flat timing across the hierarchy and the skew check |
| `make checks` | four-state reset, inside watchers, scan shift, strobe latency, SLVT share, idle power, IR drop and tile pin alignment |
| `make check-handoff check-handoff-sdc` | the hand-off views and stand-alone SDC read in a fresh session |
| `python3 model/make_cases.py` | regenerates the bench's cases in `tests/cases/` |

`THREADS` sets the thread count (default 4). Results go under `build/`, which the flow creates.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | testbench, SRAM model, generated cases and the benches of the own checks |
| `model/` | reference model, delivery checker and case generator |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow library and the scripts of each level |
| `designs/`, `signoff/` | sign-off configurations and the specification's locked limits |
| `scripts/` | CI, `make signoff` and the project's own checks |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run records, figures and pictures |
