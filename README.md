# Varna-PUV

Varna-PUV is the pile-up veto vertex processor of a Level-0 trigger ASIC, in IHP SG13G2 at
120.24 MHz. Every 25 ns bunch crossing it takes the radial hit bitmaps of two backward silicon
planes in four quadrants, histograms the z positions of all A-B rays, finds the main vertex,
masks its hits, histograms again and sets a veto when a second vertex is large enough. It is
hardened as two levels: `puv_quadrant` (one partition with its four two-port SRAMs, placed four
times) and `puv_top` (the quadrants and the band logic).

![puv_top routed](runs/puv_top_routed.png)

**Status: `puv_quadrant` is signed off; `puv_top` and release 1.0 are not.** The quadrant's
whole run (`signoff run signoff/puv_quadrant.toml --record`, third closure pass, flow of commit
df7d1a7) gives `SIGNOFF PASS` with 29 checks passed. The fourth closure pass built the top
twice on that quadrant's layout and views. The second top (flow of commit 024f7cc, the current
flow) gives `SIGNOFF OPEN` in its whole run (`--record`), 26 checks passed and every miss
under a pending row: setup -0.010 ns on 3 endpoints, hold -0.268 ns at slow on 61, one port
register 0.608 ns from the mean, 14 slew and 33 capacitance pins, the outline-aspect goal
(`tool:`), and the hand-off views, which were committed after the run started and then pass
in a run of that check alone. LVS, levels, DRC on the routine decks, routing, IR, power, bench,
gate-level simulation, mutants and the rest pass (`runs/signoff.rst` and `runs/closure.rst`,
"Fourth closure pass").
A fifth pass (flow of this commit) ran three more ECO rounds on that top by hand and read each layout with `signoff run --only parasitics,slack,clocks,electrical`; its layout of record, variant `eco3`, passes the clocks check (port skew fixed by padding the registers that drive the quadrants' inputs) and slew, and misses setup by 0.136 ns (11 endpoints), hold at slow by 0.030 ns (19) and capacitance on 3 pins. No whole run was made on it, so the table below still gives the fourth pass's whole run (`runs/closure.rst`, "Fifth closure pass").
Every open item stands in `signoff/pending` with its figure and in the list below. The release
notes are `doc/release_notes.rst`, and the integration notes `doc/integration.rst`.

**RTL freeze: commit 0b24219** (the change set after the first full pass: clock gating for
idle, registered paths across the top). `rtl/` has not changed since.

## Targets against results

The quadrant's figures come from its whole run `signoff run signoff/puv_quadrant.toml --record`
of the third closure pass, on the layout of its third ECO round (variant `eco`, flow of commit
df7d1a7). The top's sign-off figures come from the whole run `signoff run signoff/puv_top.toml
--record` of the fourth pass's second top (flow 024f7cc, layout of its one ECO round), and
`runs/signoff.csv` holds that run's figures. The own measurements (the rows that name a make
target) were run on the same two layouts in this pass, except where a row says otherwise.

| target | limit | measured | where |
|---|---|---|---|
| bench throughput (full load) | 3.0 cycles per crossing at most | 3.000 | whole runs, `bench` |
| bench latency, bank read to veto word | 24 cycles at most | 17 | same |
| bench, functional runs | BENCH PASS | 15 of 15 at the quadrant, 16 of 16 at the top | same |
| gate-level simulation | pass | 24 of 24 at the quadrant, 24 of 24 at the top | same |
| mutants | 85% of 30 and 70% of 20 | quadrant 29 of 30 and 20 of 20, top 30 of 30 and 17 of 20 | whole runs, `runs/bench_coverage.rst` |
| coverage, lines and branches | 90% | 100% and 100% with reasoned exclusions | whole runs, `make ci` |
| quadrant cells at synthesis | 34,000 locked (sign-off's bar 1.5 times) | 25,047 | quadrant run, `size` |
| top cells at synthesis | 24,000 locked (sign-off's bar 1.5 times) | 32,214 (`size` passes) | top run, `size` |
| quadrant setup and hold, 5% OCV | no negative slack | setup +0.030 ns, hold +0.044 ns (pass) | quadrant run |
| quadrant slew, capacitance | within Liberty limits | pass | same |
| quadrant port skew, clock slew | 0.5 ns at most, 150 ps at typ | 0.451 ns at `link_b_valid_q`, 98.0 ps (pass) | same, `clocks` |
| quadrant DRC, LVS, antennas, IR (0.4%), equivalence, crossings | pass | pass (DRC 0 of 862 rules, 2,185 s; IR 0.047%) | same |
| top setup, slow | no negative slack | -0.010 ns, 3 endpoints (`u_xing_seq.ref_select[0]` to `rd_xing[9]`); first top of the pass -0.104 ns | top run |
| top hold | no negative slack | -0.268 ns slow (61 endpoints, quadrants' `hist_valid` into `u_hist_sum`), -0.075 ns typ, -0.036 ns fast; first top -0.084 / -0.025 / -0.013 ns | same |
| top slew, capacitance | within Liberty limits | 14 slew pins (2.863 ns) and 33 capacitance pins (389.9 fF, group-sum registers); first top 9 and 21 | same |
| top clocks | port skew 0.5 ns, clock slew 150 ps at typ | port skew 0.608 ns at slow on one register (`u_mbist_ctrl.mbist_bg[1]`, early), typ and fast pass; clock slew passes; first top 0.626 ns on 25; fifth pass `eco3`: passes (`--only` run) | same, `clocks` |
| top routing, antennas | no opens, no violations | pass | same |
| top IR at the workload's power | 1.2% | VDD 0.437%, VSS 0.425% (pass) | same |
| top power at the workload, typ | recorded | 198.6 mW (clock 9.2 mW), each quadrant counted with its own run's 42.62 mW | same, `power` |
| top DRC | clean | clean on the routine decks (590 rules, 1,858 s); the kit's extra decks see the open list | same |
| top LVS and levels | clean | pass (the top's ten LVS items; levels finds the quadrant's run passing on the same GDS) | same |
| top hand-off views | equal to the rebuilt ones | pass in `signoff run signoff/puv_top.toml --only rebuilt`, after `make handoff-views views-commit`; the whole run had started before the views were committed | own run of the check |
| top die area, outline | 11,125,000 um2 at most, 4.45 to 4.55 | 11,124,000 um2 (pass); 7,074.24 x 1,572.48 um, 4.499:1 by our floorplan check, since sign-off's aspect goal ends as an error (`tool:` row) | top run, `goals`; `make floorplan-check-final` |
| flat timing over both levels | no negative slack | setup -0.024 ns, hold -0.175 ns at slow (across the boundaries: hold -0.175 ns at `u_quad1`, -0.147 ns at `u_quad2`; setup there passes), hold -0.036 ns at fast (miss) | `make flat-timing` |
| partition utilization (final) | 46% within 2 points | 47.1% (563,150 um2 of cells over 1,194,825 um2, pass) | `make floorplan-check-final` |
| plain channels between partitions | 40 um at most | 39.84 um, band 444.78 um (pass) | same |
| flops behind clock gates | 92% at least | 97.83% of 19,315 flops (pass) | `make clock-gating` |
| static IR at 1.25 x full load, both levels | 2% | VDD 0.639% (top 0.514%, quadrant 0.125%), VSS 0.782% (top 0.498%, quadrant 0.284%), pass | `make ir-drop` |
| idle / partial power against full load | 15% / 55% at most | 21.9% / 57.1% of 140.31 mW (miss) | `make power-ratios` |
| scan shift through every chain | no broken or misordered chain | quadrant 4 chains (3,877 flops) pass; top 20 chains (19,315 flops) pass | `make netlist-checks` |
| no control output unknown after reset | none | quadrant pass (7 outputs, 21 bits); top pass (5 outputs, 102 bits) | same |
| MBIST on the final netlist | 16 fail bits clear | pass, `MBIST_FAIL` 0000 within 61,680 core cycles; a stuck bit planted in one macro gives 0040 | `make netlist-mbist-top` |

## Open

- **The top is not signed off.** The fourth pass rebuilt it twice on the signed-off quadrant.
  The first (flow 253782a) reordered the tree stage (fanout, long leaves and slew before any
  balancing; the chain trim walks through clock gates) and added an electrical repair after
  global route's hold repair: clock slew, LVS and levels passed, setup -0.104 ns, hold -0.084
  ns, port skew 0.626 ns, 9 slew and 21 capacitance pins. The second (flow 024f7cc) estimates
  clock wires at the routed tree's figure in the tree stage, and puts repeaters on long nets in
  the ECO: setup -0.010 ns, port skew 0.608 ns on one register, but hold -0.268 ns at slow on 61
  endpoints, where quadrant outputs meet registers at the end of a ten-level tree that the tree
  builder made for `u_hist_sum`'s ungated registers, 0.93 ns after the mean; the ECO's session
  saw those paths repaired. 14 slew and 33 capacitance pins remain: group-sum registers far from
  their adders, which the ECO's sweep raises, and a larger register does not lower the net's
  capacitance. The ECO's port trim also loads a clock gate's output when it moves a late
  register (first top); that file is shared with the signed-off quadrant and was not changed.
- **Own measurements** were all run again on the two final layouts of this pass (the
  quadrant's of the third pass and the fourth pass's second top; `runs/closure.rst`, "Own
  measurements of the fourth pass"). Flat timing misses (setup -0.024 ns, hold -0.175 ns at
  slow, -0.036 ns at fast) and so do the power ratios; the rest pass.
- **Power ratios** miss (see the table): the tree above the clock gates runs without beam;
  attempts are recorded in `runs/power_breakdown.rst` and `runs/closure.rst`.
- **Top DRC with the kit's extra decks** (latch-up, `signoff/puv_top_extra.toml`, `patience =
  4`): started on the fourth pass's first top GDS (flow 253782a) beside the other runs; it had
  not ended when these records were written (over two hours), and has never run to its end on
  any top GDS.
- **Aspect goal**: sign-off measures no `width_um` or `height_um`, so the locked outline-aspect
  goal ends as an error (`tool:` row, tried again with signoff 1.6d); our floorplan check stands
  in.
- **Release**: `make release` (`signoff run --release` on both levels) was not run again; the
  top does not pass.
- Surviving mutants: the quadrant's reset synchroniser stage 2 without reset, the register
  port's `respond` without reset, a link-timing term and the hit buffer's write enable at the
  top (`runs/bench_coverage.rst`).
- Every miss above stands in `signoff/pending` with its figure.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `puv_pair_pkg.sv` is generated by `model/pair_table.py` |
| `tb/` | self-checking testbench `puv_tb`, the macro model used in simulation, and the netlist benches in `tb/netlist/` |
| `model/` | reference model `puv_model.py`, the pair-table and mask-probe generators and their tables, Murphi models |
| `tests/cases/` | generated bench data and the bad inputs that each own check must fail on |
| `constraints/` | SDC per level and mode (`func`, `mbist`, `shift`, and `flow` for implementation) |
| `flow/` | Tcl flow per level on ORFS: setup, floorplan, power grid, clock, routing, ECO |
| `mk/` | make fragments: CI, netlist checks, timing, power and IR, pictures, hand-off and sign-off |
| `scripts/` | own measurements: floorplan and scan targets, flat timing, clock-gating share, power and IR, hand-off writers, pictures |
| `signoff/` | sign-off configuration of each level, the specification's limits, the pending list |
| `views/` | committed hand-off views of `puv_top` (LEF, Liberty at three corners), generated by `make views-commit` |
| `doc/` | specification, interface, design review, model checking, integration notes, release notes |
| `runs/` | run table, run records, `signoff.csv` and the layout pictures |

## Tools

The project needs the machine's IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog,
KLayout (and `$PYTHON_EXE` with its Python module) and the sign-off command `signoff` (1.6d
here), which alone signs the design off. `make model` also needs Debian's `rumur`.

## Use

    make ci                      # the test command: bench, mutants and coverage of both levels,
                                 # the quadrant's flow through placement with its checks, early runs
    make eco-quadrant            # quadrant: synthesis to GDS, then three ECO rounds (variant eco)
    make eco-top                 # views of the quadrant, then the top to GDS and its ECO round
    make VIEW_STAGE=cts place-top   # the top early, on views of the quadrant after its tree
    signoff run signoff/puv_quadrant.toml   # whole sign-off of a level (then puv_top.toml)
    signoff run signoff/puv_top_extra.toml  # the top with the kit's extra DRC rules (latch-up)
    make flat-timing clock-gating power-ratios ir-drop netlist-checks floorplan-check-final
                                 # own measurements on the final layouts; each has a *-fails target
    make handoff                 # build/handoff: GDS, LEF, Liberty, netlists, DEF, SPEF, SDC, scan, manifest
    make signoff                 # everything above from a clean checkout, both whole runs, the verdicts
    make release                 # signoff run --release on both levels
    make model                   # the Murphi models (outside CI)

The routine top run (`signoff/puv_top.toml`) sets `extra_rules = false`: with the kit's extra
decks its DRC passed sign-off's time limit at this die size (the latch-up deck alone ran past
180 minutes in the first pass). `signoff/puv_top_extra.toml` runs them with `patience = 4`.

`build/` holds every result and is never committed.
