# seixal-fdg: focal-delay generator

The receive focal-delay generator of a 128-channel ultrasound beamformer, built as one hard macro
on ASAP7 at 1.125 GHz. Each delay curve, one per channel and receive line, is a chain of
quadratic segments evaluated by forward differences, and every channel delivers one 17-bit delay
word per line on each sample strobe. The top level `fdg_top` holds the packet port, a
2,048-record buffer in eight `fakeram_256x64` SRAMs, the dispatcher and the sequencer, and sixteen
instances of one hardened tile, `fdg_tile`, each with four engines serving eight channels at
nine lines per transmit.

![routed fdg_top](runs/fdg_top_route.png)

**Release 1.1** (`core_clk` at 888.8 ps in the standard grade and 833.3 ps, 1.2 GHz, in the fast
grade). One `make signoff THREADS=8` in a fresh clone of commit ef4b1b5 with an empty build folder
built both grades and gave SIGNOFF PASS for `fdg_tile` (28 checks), `fdg_top` (30 checks),
`fdg_tile_g1200` (29 checks) and `fdg_top_g1200` (31 checks), the record check passing against
`runs/signoff.csv` for each, with flat timing clean in every mode and corner and every check of
the project's own passing at both grades, in 5 h 20 min (runs/15). The fast grade is a timing ECO on
the standard grade's databases that keeps their outline, pins, placement and wiring apart from
the nets that it touches, clock nets included. The standard grade's netlists and routed DEF are
byte for byte those of release 1.0 (runs/13).

**Release 1.2** (the load hold). Release 1.1 lets a load turn take the next transmit's records
while the current load end still counts, so with a small load and the next transmit sent right
behind it, a stream of the next transmit runs during the current one (design review, row L1). The
mend holds those records at the dispatcher's decode stage and is made as an ECO on the routed top of
both grades, with `rtl/` frozen and the change in `eco/load_hold.patch` (specification, Load end
and Load-hold ECO). The patched RTL passes the testbench with its new case `loadhold`, which fails
on the frozen RTL. One `make signoff THREADS=8` in a fresh clone of commit 08588ed gave SIGNOFF PASS
for `fdg_tile` (28 checks), `fdg_tile_g1200` (29), `fdg_top_load_hold` (31) and
`fdg_top_g1200_load_hold` (31), the record check passing for each, with every check of the
project's own passing at both grades (runs/17). The clone's build folder started empty; both tiles and the standard top
were built first in it by the same make targets at the same thread counts, at commit b581517, whose
inputs to them are those of 08588ed, and `make signoff` found them current and built the rest, the
fast top and both ECOs included. The delivered tops are the ECO's
(`build/load_hold`); release 1.1's tops are the ECO's start.

## Targets and results

The two tables below are those of release 1.1, whose tops are the load-hold ECO's start, and hold
for release 1.2 where its table, which follows them, gives no other figure.

### Standard grade

Every figure below was read in runs/15, the release run of 1.1 (`make signoff THREADS=8` in a
fresh clone of commit ef4b1b5), and is the same as in runs/13, the release run of 1.0, since the
netlists and routed DEF of both levels are byte for byte those of runs/13. The records of runs/11
and runs/12 give the causes and fixes behind them. Top-level figures that cross an SRAM rest on
its typical-only model and are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Compute clock, setup at SS | 888.8 ps | tile +26.5 ps, top +14.9 ps (sign-off); flat across the hierarchy +13.5 ps | runs/15, runs/13 |
| Hold at SS, TT and FF | met | tile +2.1 ps (sign-off); top +9.5 ps (sign-off, worst of both modes; +25.9, +17.3, +9.5 ps at SS, TT, FF in the flow's report); flat +21.2, +9.8, +2.7 (SS, TT, FF) ps | runs/15, runs/13 |
| Tile-to-tile chain and return paths | met in flat timing | setup +307.5 ps (SS), hold +70.2 ps (FF) | runs/15, runs/13 |
| Fabric clock | 1,250 ps, asynchronous | met; crossings into the fabric bounded by one core_clk period | runs/15, runs/13 |
| Strobe to slot-0 word | at most 9 cycles, equal on all channels | 8 cycles, spread 0 (`make check-latency`) | runs/15, runs/13 |
| Words per line per strobe | 128 | 128 | runs/15, runs/13 |
| Compute skew | 100 ps (split 30 ps tile, 45 ps top, 25 ps drift; revised from the plan's 35/35/30 on the measured figures, specification, Skew) | 51.3, 39.8, 34.8 ps at SS, TT, FF; tile part 24.4, 20.5, 18.7 ps, top part 38.7, 30.9, 31.4 ps, drift at most 8.2 ps (`make check-skew`) | runs/15, runs/13 |
| Idle power ratio | at most 15% | 2.79%: 13.2 mW idle, 471.5 mW sustained at TT, sixteen tiles taken equal to a gate-level `u_tile_0` (estimate, `make check-idle-power`) | runs/15, runs/13 |
| Static IR drop | 3% (1% tile, 2% top) | tile 0.67%, top 0.89% fed on its M9 pins, 1.56% together (`make check-ir-levels`) (own analysis); sign-off's ir check passes at both levels | runs/15, runs/13 |
| Tile utilization | 58% | 59.9% placed, 66.9% routed with the clock tree and hold buffers | runs/07 (same tile) |
| Top utilization | 54% of the west region | 54.0% placed, region 63.5 um wide | runs/15, runs/13 |
| Die area | tile at most 6,800 um2, top at most 151,000 um2 | tile 6,641 um2; top 684.18 x 214.65 um, 146,859 um2 | runs/15, runs/13 |
| Channels between tiles | at most 10 um | 9.88 um, neighbour pins level (1,386 pairs, largest offset 0.000 um, `make check-pin-alignment`) | runs/15, runs/13 |
| SLVT share | at most 28% | tile 0.3% (60 of 23,636 cells), top 0.6% (115 of 20,167) | runs/15, runs/13 |
| Scan chains | at most 600 flops, one partition and domain | 546 per tile chain, 557 at the top; shift simulation passes on both final netlists | runs/15, runs/13 |
| Cells | 24,000 per tile, 12,000 top (estimates) | 23,636 per tile and 20,841 at the top in the final netlists, 14,618 top in synthesis; 398,351 in the flat netlist | runs/15, runs/13 |
| Power | | 453.6 mW at TT on the workload (sign-off, estimate, typical-only SRAM); tile 25.0 mW | runs/15, runs/13 |
| Sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS, 28 checks; top SIGNOFF PASS, 30 checks; record check passes at both | runs/15, runs/13 |

### Fast grade

Every figure below was read in runs/15 (commit ef4b1b5), whose fast-grade netlists, routed DEF
and views are byte for byte those of the working build of runs/14, which gives the ECO's method and
its stages. Figures that cross an SRAM are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Compute clock, setup at SS | 833.3 ps | tile +20.4 ps, top +20.0 ps (sign-off); flat across the hierarchy +18.5 ps | runs/15 |
| Hold at SS, TT and FF | met | tile +3.8 ps, top +10.1 ps (sign-off); flat +21.2, +9.8, +4.4 ps (SS, TT, FF) | runs/15 |
| Tile-to-tile chain and return paths | met in flat timing | setup +252.0 ps (SS), hold +70.2 ps (FF) | runs/15 |
| Strobe path | 8 cycles, one relay stage | relay hop +203.9 ps at SS in flat timing | runs/15 |
| Strobe to slot-0 word, words per line | 8 cycles, 128 | 8 cycles, spread 0; 128 (bench at 833.3 ps) | runs/15 |
| Compute skew | 100 ps (30/45/25) | 51.3, 39.8, 34.8 ps at SS, TT, FF, as in the standard grade: the clock wiring is held | runs/15 |
| SLVT share | at most 28% | tile 1.1% (254 of 23,638), top 6.6% (1,329 of 20,174) | runs/15 |
| Idle power ratio | at most 15% | 2.76%: 13.9 mW idle, 502.4 mW sustained at TT (estimate) | runs/15 |
| Static IR drop | 3% (1% tile, 2% top) | tile 0.71%, top 0.95%, 1.66% together | runs/15 |
| Outline and pins | those of release 1.0 | tile and top LEF equal to the standard grade's in outline and pins | runs/15 |
| Power | | tile 26.6 mW at TT (sign-off, 25.0 mW in the standard grade); top 480.4 mW at TT (sign-off, estimate; 453.6 mW in the standard grade) | runs/15 |
| Sign-off | SIGNOFF PASS at both levels | `fdg_tile_g1200` SIGNOFF PASS, 29 checks, record 20 of 20; `fdg_top_g1200` SIGNOFF PASS, 31 checks, record 21 of 21 | runs/15 |

### Release 1.2: the load-hold ECO's tops

Figures of runs/17 (`make signoff THREADS=8`, commit 08588ed); the tiles are those of release 1.1.
Figures that cross an SRAM are estimates.

| Target | Specification | Standard grade | Fast grade |
|---|---|---|---|
| Compute clock, setup at SS | 888.8 ps, 833.3 ps | top +23.4 ps (sign-off); flat +22.0 ps | top +17.1 ps (sign-off); flat +15.7 ps |
| Hold at SS, TT and FF | met | top +2.2 ps (sign-off); flat +19.2, +9.8, +1.6 ps (SS, TT, FF) | top +8.7 ps (sign-off); flat +21.2, +9.8, +4.3 ps (SS, TT, FF) |
| Slew | at most 320 ps at every pin | met (sign-off's electrical check) | met |
| Strobe to slot-0 word, words per line | at most 9 cycles, 128 | 8 cycles, spread 0; 128 (`make check-latency`) | 8 cycles, spread 0; 128 |
| Compute skew | 100 ps | 53.0, 41.1, 38.7 ps at SS, TT, FF | 49.4, 38.0, 35.6 ps at SS, TT, FF |
| SLVT share | at most 28% | top 0.7% (133 of 20,187) | top 6.7% (1,352 of 20,199) |
| Idle power ratio | at most 15% | 2.79%: 13.2 mW of 471.6 mW (estimate) | 2.76%: 13.9 mW of 502.5 mW (estimate) |
| Static IR drop | 3% (1% tile, 2% top) | tile 0.67%, top 0.89%, 1.56% together | tile 0.71%, top 0.95%, 1.66% together |
| Outline and pins | those of release 1.1 | kept (sign-off's frozen check); LEF equal to the fast grade's | kept |
| Equivalence with the patched RTL | proved | proved | proved |
| Power | | 453.6 mW at TT (sign-off, estimate) | 480.4 mW at TT (sign-off, estimate) |
| Sign-off | SIGNOFF PASS | `fdg_top_load_hold` SIGNOFF PASS, 31 checks, record 21 of 21 | `fdg_top_g1200_load_hold` SIGNOFF PASS, 31 checks, record 21 of 21 |

## Status

Closed:
- The specification, interface, integration notes, release notes and design review table in
  `doc/`.
- RTL of both levels, frozen (specification, RTL freeze), `LINES` = 9 from the first synthesis.
- The reference model, the case generator and the self-checking testbench: all nine runs pass on
  the frozen RTL and all ten, `loadhold` with them, on the ECO's patched RTL; coverage is 100% of
  lines and branches in CI.
- Constraints by mode, synthesis, floorplan, pins, power grid, scan, placement, clock tree,
  routing, ECO and GDS at both levels.
- Release 1.0: both levels signed off from one `make signoff` in a fresh clone (runs/13).
- Release 1.1: both grades of both levels built and signed off from one `make signoff
  THREADS=8` in a fresh clone of commit ef4b1b5, 39 steps passing in 5 h 20 min, with the
  standard grade's netlists and DEF byte for byte those of runs/13 (runs/15).
- The top's clock tree is built from the data flow: relays on their column's tap, the spine's
  dispatcher registers, the west region and the SRAMs on branches of their own, all balanced to
  the tiles. The top's part of the skew fell from 59.9 to 65.1 ps to 30.9 to 38.7 ps (runs/12);
  the specification's split is revised on the measured figures (Skew).
- The top's ECO routes and extracts its clock retaps before it repairs, repairs in passes on the
  routed extraction, and ends with every net routed again in a session of its own (runs/12).
- The west region is sized from what placement keeps there and holds 54.0% placed.
- Flat timing fails on any negative slack, tile-to-tile paths included.
- Hand-off: `make handoff` writes the views, a stand-alone SDC of each mode, and a Liberty whose
  clock tree path figures follow the measured latency; `make check-handoff` and
  `make check-handoff-sdc` pass on the views of runs/13.
- The project's own checks, each run by `make signoff`: four-state reset, the inside watchers
  (output gate and credits), scan shift, strobe latency, SLVT share, flat timing and skew, idle
  power and IR drop, tile pin alignment, floorplan, hand-off views and stand-alone SDC.
- The fast grade's ECO at both levels (runs/14): swaps to SLVT twins on the failing paths, scan
  flops by script, hold repair, and routing of the touched nets alone with every other net held
  as signed off, checked net by net against the standard grade's DEF. Its estimate stood after
  routing (+19.97 ps at the top), where the trial through a full reroute lost 9.0 ps.
- Sign-off configurations, design descriptions and generated constraints of the fast grade
  (`signoff/*_g1200.toml`, `designs/*_g1200.json`, `constraints/g1200/` from
  `scripts/fast_grade.py`); the top's passes the lock check and the bench passes all nine runs at
  833.3 ps.
- Early timing models for hold in both grades' views, and `make check-handoff` compares setup on
  the late and hold on the early models with the netlist under the stand-alone constraints, each
  port group within 5 ps (integration notes, Timing models).
- The standard grade's configurations include `signoff/*.common.toml`, shared with the fast grade;
  run again on the unchanged release 1.0 databases, `fdg_tile` and `fdg_top` gave SIGNOFF PASS
  with the record check passing 20 of 20 and 21 of 21 (runs/14).
- The tile's route, final and ECO stages call the flow library for routing, fill and final
  views, with the standard grade's netlists and DEF unchanged in the release run (runs/15).
- `make check-fifo`: the coefficient FIFO against a reference queue, in `make checks`, CI and
  `make signoff` from commit 5eb8ff0; it kills the mutant that survives at the fast grade
  (runs/15, After the run).
- The load hold (specification, Load end): the RTL, model, case generator and testbench change in
  `eco/load_hold.patch`, applied by `make load-hold-sources` to a copy; the bench's case
  `loadhold` fails on the frozen RTL and on a hold that ends with the counting flag, and passes on
  the patched RTL; coverage and mutants of the patched top pass (runs/16).
- The load-hold ECO's edit on both grades' routed tops, found and checked by script
  (`scripts/load_hold_nets.py`, `flow/fdg_top/load_hold_eco.tcl`), with its equivalence to the
  patched RTL's synthesis proved at both grades, and every signal net routed again with no
  violation (runs/16).
- Release 1.2: the ECO's slew repair after the reroute (`flow/fdg_top/load_hold_slew.tcl`): the
  wires over 290 ps split (15 at the standard grade, 20 at the fast grade), every net
  detailed-routed along its guides, and the paths under the grade's setup margin swapped to SLVT
  twins (17 and 23 cells); both ECO tops signed off from one `make signoff THREADS=8` in a fresh
  clone of commit 08588ed (runs/17). Nothing stands in `signoff/pending`.
- The interface and specification give the decode latency and the full row queue's behaviour
  (Dispatcher), that an accepted strobe restarts the active bit's hold, the front end's 17
  records, and which beats a fabric reset alone keeps, each measured in simulation of the RTL.

Open:
- In runs/17 both tiles and the standard top were built in the clone by the same make targets
  before `make signoff` ran, at commit b581517, whose inputs to them are those of 08588ed; `make
  signoff` found them current, so it did not build those three in that one call.
- The load-hold tops' setup margins rest on SLVT swaps made after their last detailed route
  (17 and 23 cells), since a detailed route of every net along unchanged guides moved paths by up
  to 16 ps (runs/17); hold in the standard grade's top is +2.2 ps in sign-off, which the
  swaps do not raise.
- An extraction in a session orders each net's wire anew and leaves the router's minimum-area
  patches out of a database written after it (runs/17), so the load-hold stages write each routed
  database before they extract it. The comment in `flow/fdg_top/eco.tcl` (the standard grade's
  own ECO) gives a second detailed route in one session as the cause of the same loss; it is left
  as it stands, since a change to that file builds the signed-off top again.
- Routing an ECO's touched nets with every other net held as special wiring, the fast grade's
  method, left corner-spacing and end-of-line violations against held wires near the spine, which
  the router does not check there (runs/16).
- The standard grade's hand-off Liberty models were written again with early models added, from
  the same databases (integration notes); the late models changed by 4 to 7 ps at SS from those
  of runs/13.
- Setup at the standard grade's top rests on the ECO's 15 ps repair margin; the worst 50 paths at
  SS are all dispatcher paths (runs/12).
- Survivors of sign-off's mutant check: tile mutant 91 (`output_busy` stuck at 1 holds the output
  gate open, which no port shows), caught by `make check-inside-watch`, and top mutant 20
  (`credit_full` at a credit of 5), which no input reaches; the same check holds every credit at
  4 or below. At the fast grade the top's run also left mutant 23 (`write_select[0]` inverted in
  an engine FIFO of `u_tile_5`), which the standard grade's run kills; the testbench is locked,
  and `make check-fifo` kills it (runs/15).
- The fast grade's resizer step, which sizes where the swaps leave a path under the margin, had no
  work at either level. Given work in a scratch build of the fast tile (a 40 ps margin), OpenROAD
  stopped with a segmentation fault in each of three forms (runs/15), so a grade that needs more
  than the swaps needs another sizing method.
- Figures that cross an SRAM, the power and the idle ratio are estimates on the kit's
  typical-only SRAM model (release notes, Known limitations).

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD with OpenSTA and the standalone `sta`, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout with its Python module, Python 3, GNU make and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. No kit file is copied into the repository.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: the load-hold ECO's patched sources, sign-off of lock, design, bench, coverage and mutants on its top, both levels through placement, the floorplan check and the early sign-off of both levels |
| `make signoff` | both grades of both levels from a clean checkout to GDS, the load-hold ECO on both tops and the hand-off views, `signoff run` on the tile and the ECO's top of each grade with that grade's own checks beside it; the grades' ECOs and sign-offs run side by side |
| `make tile`, `make top` | each level through placement, with its views and picture |
| `make tile-eco tile-views` | the tile's clock tree, routing, final stage, hold ECO, GDS and routed views |
| `make top-eco` | the top's back end with the routed tile, its ECO stage and GDS (the routed tile views are taken once they exist) |
| `make top-congestion-picture` | global routing's congestion map of the top's clock tree stage |
| `make load-hold-sources`, `make load-hold` | the load-hold ECO: the patched copy of the RTL, model and bench in `build/load_hold/src`, its synthesis, and the edit, reroute, slew repair and GDS of both grades' tops (`build/load_hold`) |
| `make g1200-tile g1200-top` | the fast grade's ECO on the standard grade's routed databases, its GDS, views and held-wiring check (`build/g1200`) |
| `make handoff` | both grades' GDS, LEF, late and early Liberty at SS, TT and FF, netlists, SPEF and SDC in `build/handoff` and `build/handoff/g1200` (`handoff-standard`, `handoff-g1200` for one) |
| `make flat-timing check-skew` | flat timing across the hierarchy and the skew check (`flat-timing-g1200 check-skew-g1200` for the fast grade) |
| `make checks` | four-state reset, inside watchers, the coefficient FIFO, scan shift, strobe latency, SLVT share, idle power, IR drop and tile pin alignment |
| `make check-handoff check-handoff-sdc` | the hand-off views and stand-alone SDC read in a fresh session, the models compared with the netlist (`-g1200` for the fast grade) |
| `make check-fast-grade-sources` | fails unless `constraints/g1200` and `designs/*_g1200.json` are what `scripts/fast_grade.py` writes |
| `python3 model/make_cases.py` | regenerates the bench's cases in `tests/cases/` |

`THREADS` sets the thread count (default 4). Results go under `build/`, which the flow creates.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, frozen |
| `eco/` | the load-hold ECO's change to the frozen RTL, model and testbench, as a patch |
| `tb/`, `tests/` | testbench, SRAM model, generated cases and the benches of the own checks |
| `model/` | reference model, delivery checker and case generator |
| `constraints/` | SDC by level and mode; `constraints/g1200/` the fast grade's, generated |
| `flow/` | the Tcl flow library and the scripts of each level |
| `designs/`, `signoff/` | sign-off configurations and the specification's locked limits |
| `scripts/` | CI, `make signoff` and the project's own checks |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run records, figures and pictures |
