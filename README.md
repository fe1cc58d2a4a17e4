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
df7d1a7) gives `SIGNOFF PASS` with 29 checks passed. The top's whole run of the sixth closure
pass (`signoff run signoff/puv_top.toml --record` at commit 499af0a, flow of commit 31a37f7, on
that quadrant, layout of the ECO round `eco11`) gives `SIGNOFF OPEN` with 30 checks passed and
one open: the locked outline-aspect goal, which sign-off cannot measure and ends as an error of
the tool (`tool:` row; our floorplan check gives 4.499:1, inside 4.45 to 4.55). Setup (+0.010
ns at slow) and hold at every corner, clocks, slew and capacitance, the rebuilt hand-off views,
LVS, levels, DRC on the routine decks, routing, IR, power, bench, gate-level simulation,
mutants and the rest pass (`runs/signoff.rst` and `runs/closure.rst`, "Sixth closure pass").
The sixth pass found why the ECO rounds had not converged (a design-wide capacitance limit in
the ECO's sweep took about 1,000 large-buffer outputs a round), fixed it, and closed the last
setup paths with useful skew. `eco11` was made by ECO rounds run by hand from the fourth
pass's layout; `make eco-top` at this commit, which runs three rounds from the routed database,
was not run from the start (see Open).
Every open item stands in `signoff/pending` with its figure and in the list below. The release
notes are `doc/release_notes.rst`, and the integration notes `doc/integration.rst`.

**RTL freeze: commit 0b24219** (the change set after the first full pass: clock gating for
idle, registered paths across the top). `rtl/` has not changed since.

## Targets against results

The quadrant's figures come from its whole run `signoff run signoff/puv_quadrant.toml --record`
of the third closure pass, on the layout of its third ECO round (variant `eco`, flow of commit
df7d1a7). The top's sign-off figures come from the whole run `signoff run signoff/puv_top.toml
--record` of the sixth pass (commit 499af0a, layout `eco11`), and `runs/signoff.csv` holds that
run's figures. The own measurements (the rows that name a make target) were run on the same
two layouts in the sixth pass.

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
| top setup, slow | no negative slack | +0.010 ns (worst `u_xing_seq.ref_select[1]` to `rd_xing[7]`), pass; the round before (`eco10`) -0.089 ns on 3 endpoints | top run |
| top hold | no negative slack | pass: +0.059 ns slow, +0.027 ns typ, +0.040 ns fast; output hold +0.007 ns at fast | same |
| top slew, capacitance | within Liberty limits | pass (28 of 28 items) | same |
| top clocks | port skew 0.5 ns, clock slew 150 ps at typ | pass: port skew 0.352 ns at slow (`u_veto_out.word_id_q[8]`), clock slew 107.6 ps | same, `clocks` |
| top routing, antennas | no opens, no violations | pass | same |
| top IR at the workload's power | 1.2% | VDD 0.437%, VSS 0.426% (pass) | same |
| top power at the workload, typ | recorded | 199.5 mW (clock 9.2 mW), each quadrant counted with its own run's 42.62 mW | same, `power` |
| top DRC | clean | clean on the routine decks (590 rules, 1,846 s); the kit's extra decks: see Open | same |
| top LVS and levels | clean | pass (the top's ten LVS items; levels finds the quadrant's run passing on the same GDS) | same |
| top hand-off views | equal to the rebuilt ones | pass (4 of 4; `make handoff-views views-commit` from `eco11` before the run) | same, `rebuilt` |
| top die area, outline | 11,125,000 um2 at most, 4.45 to 4.55 | 11,124,000 um2 (pass); 7,074.24 x 1,572.48 um, 4.499:1 by our floorplan check, since sign-off's aspect goal ends as an error (`tool:` row) | top run, `goals`; `make floorplan-check-final` |
| flat timing over both levels | no negative slack | pass: setup +0.010 ns, hold +0.059 ns at slow, +0.015 ns at fast; across the boundaries setup +0.232 ns, hold +0.089 / +0.082 ns | `make flat-timing` |
| partition utilization (final) | 46% within 2 points | 47.1% (563,150 um2 of cells over 1,194,825 um2, pass) | `make floorplan-check-final` |
| plain channels between partitions | 40 um at most | 39.84 um, band 444.78 um (pass) | same |
| flops behind clock gates | 92% at least | 97.83% of 19,315 flops (pass) | `make clock-gating` |
| static IR at 1.25 x full load, both levels | 2% | VDD 0.639% (top 0.514%, quadrant 0.125%), VSS 0.782% (top 0.499%, quadrant 0.284%), pass | `make ir-drop` |
| idle / partial power against full load | 15% / 55% at most | 22.0% / 57.1% of 140.84 mW (miss) | `make power-ratios` |
| scan shift through every chain | no broken or misordered chain | quadrant 4 chains (3,877 flops) pass; top 20 chains (19,315 flops) pass | `make netlist-checks` |
| no control output unknown after reset | none | quadrant pass (7 outputs, 21 bits); top pass (5 outputs, 102 bits) | same |
| MBIST on the final netlist | 16 fail bits clear | pass, `MBIST_FAIL` 0000 within 61,680 core cycles; a stuck bit planted in one macro gives 0040 | `make netlist-mbist-top` |

## Open

- **The top is not signed off only for the outline-aspect goal** (`tool:` row below). Its
  timing closed in the sixth pass: the ECO's sweep now counts each capacitance pin against its
  own Liberty limit (a design-wide limit had made each round touch about 1,000 drivers), and
  the last setup paths (`u_xing_seq.ref_select` to `rd_xing`, across the band twice, launched
  0.75 ns after their capture clock) got repeaters on one long net and then useful skew at the
  capturing registers (`flow/puv_top/useful_skew.tcl`). From the fifth pass's `eco3` (setup
  -0.136 ns, hold -0.030 ns, 3 capacitance pins) six rounds led to `eco11` (setup +0.010 ns,
  everything else passing); the rounds are in `runs/closure.rst`, "Sixth closure pass".
- **`eco11` is not what `make eco-top` builds.** It was made by ECO rounds run by hand, each
  from the one before, from the fourth pass's layout; `make eco-top` at this commit runs three
  rounds of this commit's ECO from the routed database, and was not run from the start in this
  pass. The build folder's stamps were brought to this commit by hand so that the own
  measurements and the hand-off read `eco11`.
- **Own measurements** were all run again on the final layouts of this pass (the quadrant's of
  the third pass and `eco11`; `runs/closure.rst`, "Sixth closure pass"). Flat timing now
  passes; the power ratios miss; the rest pass.
- **Power ratios** miss (see the table): the tree above the clock gates runs without beam;
  attempts are recorded in `runs/power_breakdown.rst` and `runs/closure.rst`.
- **Top DRC with the kit's extra decks** (`signoff/puv_top_extra.toml`, `patience = 10`): run
  on the fifth pass's `eco3` GDS from the start of the sixth pass; two of its decks (the n-well
  rules and the latch-up rules LU.c and LU.c1, flat, one thread each) had not ended after five
  hours when this record was written (the session's end stops them), and it has never run to its end on any top GDS. The
  decks that ended report 4 markers of M4.d (Metal4 area 0.144 um2 at least), one at the same
  place in each quadrant (quadrant coordinates 1022.30, 2.79); in the flow's GDS and in the
  quadrant's own run the Metal4 there merges with a Via3/Via4 landing to 0.146 um2, but
  sign-off's checked copy of the top GDS lacks those two via instances and reads 0.114 um2.
  Not yet raised as a `tool:` row: the run has not ended.
- **Aspect goal**: sign-off measures no `width_um` or `height_um`, so the locked outline-aspect
  goal ends as an error (`tool:` row, tried again with signoff 1.6d in this pass's whole run);
  our floorplan check stands in.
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
    make eco-top                 # views of the quadrant, then the top to GDS and three ECO rounds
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
180 minutes in the first pass, and past 3.5 hours on the fifth pass's GDS). `signoff/puv_top_extra.toml` runs them with `patience = 10`.

`build/` holds every result and is never committed.
