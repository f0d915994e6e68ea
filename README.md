# seixal-fdg: focal-delay generator

The receive focal-delay generator of a 128-channel ultrasound beamformer, built as one hard macro
on ASAP7 at 1.125 GHz. Each delay curve, one per channel and receive line, is a chain of
quadratic segments evaluated by forward differences, and every channel delivers one 17-bit delay
word per line on each sample strobe. The top level `fdg_top` holds the packet port, a
2,048-record buffer in eight `fakeram_256x64` SRAMs, the dispatcher and the sequencer, and sixteen
instances of one hardened tile, `fdg_tile`, each with four engines serving eight channels at
nine lines per transmit.

![routed fdg_top](runs/fdg_top_route.png)

Both levels are routed to GDS. The tile, `fdg_tile`, gives SIGNOFF PASS. The top, `fdg_top`,
gives SIGNOFF FAIL: 27 checks pass, routing among them; hold misses by up to 18.9 ps on 12
endpoints, the figures' record was out of date, and four slew misses stand open in
`signoff/pending`. The macro as a whole is **not signed off** until both levels pass.

## Targets and results

The figures come from `make signoff THREADS=8` run in a fresh clone (runs/11): the tile built
there from an empty build folder, the top with the flow files of commit ae20b8c, which later
commits leave unchanged up to the one that holds this README (they change the pending list, the
Makefile's parse of `make signoff`, add the congestion picture's target, records and documents). Top-level figures that cross an SRAM
rest on its typical-only model and are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Compute clock, setup at SS | 888.8 ps | tile +26.5 ps, top +3.2 ps (sign-off); flat across the hierarchy +1.5 ps | runs/11 |
| Hold at SS and FF | met | tile +2.1 ps (sign-off); top **-8.5 ps at SS, -18.9 ps at FF** on 5 and 12 endpoints (sign-off and flat timing alike) | runs/11 |
| Tile-to-tile chain and return paths | met in flat timing | setup +303.1 ps (SS), hold +66.8 ps (FF) | runs/11 |
| Fabric clock | 1,250 ps, asynchronous | met, crossings listed and checked | runs/11 |
| Strobe to slot-0 word | at most 9 cycles, equal on all channels | 8 cycles, spread 0 | bench `test=workload` |
| Words per line per strobe | 128 | 128 | bench `test=workload` |
| Compute skew | 100 ps (35 ps tile, 35 ps top, 30 ps drift) | 68.4, 70.8, 75.4 ps at SS, TT, FF; tile 24.4 ps, top 59.9 to 65.1 ps (over its share), drift -16.9 ps | runs/11 |
| Idle power ratio | at most 15% | 2.78%: 13.1 mW idle, 471.5 mW sustained at TT, sixteen tiles taken equal to a gate-level `u_tile_0` (estimate) | runs/11 |
| Static IR drop | 3% (1% tile, 2% top) | tile 0.67%, top 0.89% fed on its M9 pins, 1.55% together (own analysis); sign-off's ir check passes at both levels | runs/11 |
| Tile utilization | 58% | 59.9% placed, 66.9% routed with the clock tree and hold buffers | runs/07 |
| Top utilization | 54% of the west region | 50.1% placed | runs/11 |
| Channels between tiles | at most 10 um | 9.88 um, neighbour pins level on one net | runs/11 |
| SLVT share | at most 28% | tile 0.3%, top 1.9% | runs/11 |
| Scan chains | at most 600 flops, one partition and domain | 546 per tile chain, 557 at the top; shift simulation passes on both final netlists | runs/11 |
| Cells | 24,000 per tile, 12,000 top (estimates) | 23,636 placed per tile, 14,618 top in synthesis | runs/07, runs/11 |
| Power | | 453.5 mW at TT on the workload (estimate, typical-only SRAM) | runs/11 |
| Sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS (27 checks); top SIGNOFF FAIL (27 passed; slack and record failed; electrical open) | runs/11 |

## Status

Closed:
- The specification, interface, integration notes and design review table in `doc/`.
- RTL of both levels, frozen (specification, RTL freeze), `LINES` = 9 from the first synthesis.
- The reference model, the case generator and the self-checking testbench: all nine runs pass,
  coverage is 100% of lines and branches in CI, and mutants are caught at both levels.
- Constraints by mode, synthesis, floorplan, pins, power grid, scan, placement, clock tree,
  routing, ECO and GDS at both levels, and the hand-off views (`make handoff`).
- `fdg_tile`: SIGNOFF PASS, reproduced from a clean checkout with the same figures (runs/07,
  runs/11). Its views now carry a 320 ps slew limit on every input pin.
- `make signoff` run whole in a fresh clone: both levels to GDS, `signoff run` on each, and every
  own check, each of which passed (runs/11).
- The top's routing: the trunk's wide rule now keeps the spacing that the technology's table asks
  beside wide wires, and sign-off's routing check passes (runs/10, runs/11).
- Flat timing across the hierarchy at SS, TT and FF in `func` and at SS and FF in `shift`, and the
  skew run at SS, TT and FF (runs/11).
- The project's own checks: four-state reset, scan shift, strobe latency, SLVT share, floorplan
  and pin alignment, skew, idle power and IR drop, each run by `make signoff`.

Open:
- `fdg_top` is not signed off. Hold misses on 12 endpoints at FF (worst -18.9 ps): the ECO
  repairs hold before the clock nets that it retapped are routed, and the routing moves them. A
  second pass of repairs and routing on the ECO's routed database, run by hand, closed hold
  (+9.6 ps at FF) and left one slew miss; it is not yet a stage of the flow (runs/10).
- Four slew misses at the top, up to 426.8 ps against 320 ps, on nets that the ECO's split does not
  take (`signoff/pending`).
- Sign-off's record check of runs/11 compared the figures with the record of runs/09; the
  figures of this database were then recorded in `runs/signoff.csv` (runs/11).
- The top's part of the skew, 59.9 to 65.1 ps, is over its 35 ps share, although the total is
  within 100 ps (runs/11).
- One tile mutant survives (`output_busy` stuck at 1 holds the output gate open, which no port
  shows), and one top mutant (`credit_full` at a credit of 5, which no input reaches).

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
| `make TOP_TILE_VIEWS=routed top-eco` | the top's back end with the routed tile, its ECO stage and GDS |
| `make TOP_TILE_VIEWS=routed top-congestion-picture` | global routing's congestion map of the top's clock tree stage |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and SDC in `build/handoff` |
| `make flat-timing check-skew` | flat timing across the hierarchy and the skew check |
| `make checks` | four-state reset, scan shift, strobe latency, SLVT share, idle power and IR drop |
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
