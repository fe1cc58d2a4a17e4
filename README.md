# Varna-PUV

Varna-PUV is the pile-up veto vertex processor of a Level-0 trigger ASIC, in IHP SG13G2 at
120.24 MHz. Every 25 ns bunch crossing it takes the radial hit bitmaps of two backward silicon
planes in four quadrants, histograms the z positions of all A-B rays, finds the main vertex,
masks its hits, histograms again and sets a veto when a second vertex is large enough. It is
hardened as two levels: `puv_quadrant` (one partition with its four two-port SRAMs, placed four
times) and `puv_top` (the quadrants and the band logic).

![puv_top routed](runs/puv_top_routed.png)

**Status: not signed off. Release 1.0 is not signed off.** Neither level gives `SIGNOFF PASS`.
The quadrant's whole run is `SIGNOFF OPEN` with one item open (port skew 0.521 ns against 0.5);
the top's is `SIGNOFF FAIL`. Both levels are built on the RTL of commit 0b24219 with the flow
of commit 76d2228 (this pass's records are the "Second closure pass" sections of
`runs/closure.rst` and `runs/signoff.rst`). Every miss stands in `signoff/pending` with its
figure and in the list below. The release notes are `doc/release_notes.rst`, and the
integration notes `doc/integration.rst`.

**RTL freeze: commit 0b24219** (the change set after the first full pass: clock gating for
idle, registered paths across the top). `rtl/` has not changed since.

## Targets against results

The quadrant's figures come from its whole run `signoff run signoff/puv_quadrant.toml --record`
on the layout of its third ECO round (variant `eco`), the top's from its whole run `signoff run
signoff/puv_top.toml --record` on the layout of its one ECO round (variant `eco`). Both are of
the flow of commit 76d2228 and are written to `runs/signoff.csv`. Own measurements name their
make target; each was run on the same layouts.

| target | limit | measured | where |
|---|---|---|---|
| bench throughput (full load) | 3.0 cycles per crossing at most | 3.000 | whole runs, `bench` |
| bench latency, bank read to veto word | 24 cycles at most | 17 | same |
| bench, functional runs | BENCH PASS | 15 of 15 at the quadrant, 16 of 16 at the top | same |
| gate-level simulation | pass | 24 of 24 at the quadrant, 24 of 24 at the top | same |
| mutants | 85% of 30 and 70% of 20 | quadrant 29 of 30 and 20 of 20, top 30 of 30 and 17 of 20 | `make ci`, `runs/bench_coverage.rst` |
| coverage, lines and branches | 90% | 100% and 100% with reasoned exclusions | `make ci` |
| quadrant cells at synthesis | 34,000 locked (sign-off's bar 1.5 times) | 25,047 | quadrant run, `size` |
| top cells at synthesis | 24,000 locked (sign-off's bar 1.5 times) | 32,214 (`size` passes) | top run, `size` |
| quadrant setup and hold, slow, 5% OCV | no negative slack | setup +0.036 ns, hold +0.037 ns (pass) | quadrant run |
| quadrant slew, capacitance | within Liberty limits | pass | same |
| quadrant port skew | 0.5 ns at most | 0.521 ns at `link_b_valid_q` (the one open item) | same, `clocks` |
| quadrant DRC, LVS, antennas, IR (0.4%), equivalence, crossings | pass | pass (DRC 2,139 s) | same |
| top setup, slow | no negative slack | -0.290 ns, 10 endpoints (`u_xing_seq.ref_select` to `rd_xing`) | top run |
| top hold | no negative slack | -0.133 ns at slow (20 endpoints, quadrant status bits into `g_status`); typ and fast pass | same |
| top slew, capacitance | within Liberty limits | 29 slew and 26 capacitance pins (hold delay cells on the register port's offset inputs) | same |
| top clocks | port skew 0.5 ns, clock slew 150 ps at typ | port skew 0.569 ns (1 of 55), 1.251 ns in shift (at most 1.2); clock slew 321.6 ps on 73 pins | same, `clocks` |
| top routing | no opens | 2 nets open after the ECO round (one raised buffer's input and output) | same, `routing` |
| top IR at the workload's power | 1.2% | VDD 0.438%, VSS 0.426% (pass) | same |
| top DRC | clean | clean on the routine decks (590 rules, 1,741 s); the kit's extra decks not run | same |
| top LVS and levels | clean | LVS: 2 opens (the two open nets), the rest passes; levels open (the quadrant's run is open) | same |
| top die area, outline | 11,125,000 um2 at most, 4.45 to 4.55 | 11,124,000 um2 (pass); 7,074.24 x 1,572.48 um, 4.499:1 by our floorplan check, since sign-off's aspect goal ends as an error (`tool:` row) | top run, `goals`; `make floorplan-check-final` |
| flat timing over both levels | no negative slack | setup -0.304 ns, hold -0.133 ns at slow (fast hold passes); across the boundaries setup -0.071 ns (u_quad0), hold -0.133 ns (u_quad0) and -0.017 ns (u_quad2); every session also fails on the two open nets, which have no parasitics | `make flat-timing` |
| partition utilization (final) | 46% within 2 points | 47.1% (563,046 um2 of cells over 1,194,825 um2) | `make floorplan-check-final` |
| plain channels between partitions | 40 um at most | 39.84 um, band 444.78 um | same |
| flops behind clock gates | 92% at least | 97.83% of 19,315 flops | `make clock-gating` |
| static IR at 1.25 x full load, both levels | 2% | VDD 0.650% (top 0.515%, quadrant 0.135%), VSS 0.787% (top 0.499%, quadrant 0.288%), pass | `make ir-drop` |
| idle / partial power against full load | 15% / 55% at most | 22.3% / 57.3% of 141.32 mW (miss) | `make power-ratios` |
| scan shift through every chain | no broken or misordered chain | quadrant 4 chains (3,877 flops) pass; top 20 chains (19,315 flops) pass | `make netlist-checks` |
| no control output unknown after reset | none | quadrant pass (7 outputs); top pass (5 outputs, 102 bits) | same |
| MBIST on the final netlist | 16 fail bits clear | pass, `MBIST_FAIL` 0000 within 61,680 core cycles; a stuck bit planted in one macro gives 0040 | `make netlist-mbist-top` |

## Open

- **Top timing.** Setup -0.290 ns on 10 endpoints and hold -0.133 ns at slow on 20. The worst
  setup path starts on the tree builder's separate tree for the root's 69 ungated registers,
  which it puts behind about 23 delay buffers to meet the gated branches (6.85 ns); the same
  tree's leaves break the clock slew limit (321.6 ps at typ). Building the root's registers into
  the gated trees' levels, or giving that tree its delay at its root, is the next step.
- **Top routing**: two nets of one buffer that the ECO raised after its antenna loop are open
  (and so lack parasitics); the ECO's pass that raises drivers of new diodes made them, and its
  reroute did not join them. One more ECO round cannot start on an open net's extraction.
- **Top electrical**: 29 slew and 26 capacitance pins on hold delay cells feeding the register
  port's offsets.
- **Port skew**: quadrant 0.521 ns at `link_b_valid_q`, which the ECO's trim did not see
  because its port-register search follows one buffer and this register's input comes through
  a hold delay cell as well; top 0.569 ns at one register (1.251 ns in shift).
- **Detours**: the repair at global route still makes some; the ECO routes them again.
- **Power ratios** miss (idle 22.3%, partial 57.3%): the tree above the clock gates runs
  without beam; attempts are recorded in `runs/power_breakdown.rst` and `runs/closure.rst`.
- **Top DRC with the kit's extra decks** (latch-up, `signoff/puv_top_extra.toml`, `patience =
  4`) has not run to its end on any top GDS: over two and a half hours on the previous one.
- **Aspect goal**: sign-off measures no `width_um` or `height_um`, so the locked outline-aspect
  goal ends as an error (`tool:` row, tried again with signoff 1.6d); our floorplan check reads
  4.499:1 and stands in.
- **Levels at the top** wait for a quadrant whose whole run passes.
- **Hand-off views** of `puv_top` (LEF, Liberty at three corners) are rebuilt from these layouts and committed; `signoff run signoff/puv_top.toml --only rebuilt` passes 4 of 4. They carry the open nets and misses above.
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
