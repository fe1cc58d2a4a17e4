# Varna-PUV

Varna-PUV is the pile-up veto vertex processor of a Level-0 trigger ASIC, in IHP SG13G2 at
120.24 MHz. Every 25 ns bunch crossing it takes the radial hit bitmaps of two backward silicon
planes in four quadrants, histograms the z positions of all A-B rays, finds the main vertex,
masks its hits, histograms again and sets a veto when a second vertex is large enough. It is
hardened as two levels: `puv_quadrant` (one partition with its four two-port SRAMs, placed four
times) and `puv_top` (the quadrants and the band logic).

![puv_quadrant routed](runs/puv_quadrant_routed.png)

**Status: not signed off.** Both levels are routed to GDS on the frozen RTL, and each has had a
whole sign-off run. Every miss stands in `signoff/pending` with its figure and in the list below.

**RTL freeze: commit 64c45c5.** `rtl/` has not changed since. From here on an RTL change needs a
reason from a report, a review or a failing test, written in its commit and in `runs/` or `doc/`.

## Targets against results

Layout figures come from the runs recorded in `runs/`, made with the flow of this commit and
the RTL of commit 64c45c5; sign-off figures from the whole `signoff run` of each level, recorded
in `runs/signoff.rst`.

| target | limit | measured | where |
|---|---|---|---|
| bench throughput (full load) | 3.0 cycles per crossing at most | 3.000 | `signoff ... --only bench`, run `workload` |
| bench latency, bank read to veto word | 24 cycles at most | 17 | same |
| bench, 12 runs | BENCH PASS | 12 of 12 pass, about 24 s a level | same, both levels |
| mutants | 85% of 30 and 70% of 20 | top 27 of 30 and 17 of 20, quadrant 29 of 30 and 18 of 20 | `make ci`, `runs/bench_coverage.rst` |
| coverage, lines and branches | 90% | 100% and 100% with five reasoned exclusions (99.7% and 98.0% at the top without) | `make ci` |
| quadrant cells at synthesis | 17,000 planned | 21,981 without buffers and ties (24,263 all) | `runs/sizing.rst` |
| top cells at synthesis | 12,000 planned | 25,198 without buffers and ties | `runs/sizing.rst` |
| quadrant setup, slow, 5% OCV | no negative slack | -0.342 ns, 9 endpoints (BIST compare) | whole sign-off run, `runs/signoff.rst` |
| quadrant hold, slow and fast | no negative slack | +0.030 ns | same |
| top setup, slow | no negative slack | -1.266 ns, 69 endpoints (band paths) | same |
| top hold, slow and fast | no negative slack | -0.101 ns at fast, one scan input | same |
| flat timing over both levels | no negative slack | setup -1.309 ns, hold -0.101 ns | `make flat-timing` |
| quadrant DRC, LVS, antennas | clean | clean | whole sign-off run |
| top DRC, LVS, antennas | clean | antennas clean; LVS waits for the quadrant's sign-off; DRC, gate-level simulation, mutants and the RTL match of the top were still running when this README was written | same |
| partition utilization (final) | 46% within 2 points | 44.5% | floorplan check on the final layout |
| plain channels between partitions | 40 um at most | 39.84 um | same |
| band height | 320 um at least (plan) | 444.78 um, outline 4.499:1 | same |
| SRAM clock lead over channel flops | about 0.8 ns | 0.822 ns slow, 0.376 ns fast | `runs/quadrant_routed.rst` |
| flops behind clock gates | 92% at least | 94.25% of 18,983 | `make clock-gating` |
| static IR at 1.25 x full load | 2% (1.25% top, 0.75% quadrant) | VDD 2.229%, VSS 14.620% | `make ir-drop` |
| idle / partial power against full load | 15% / 55% at most | 28.3% / 59.9% of 141.0 mW | `make power-ratios` |
| scan shift through every chain | no broken or misordered chain | 20 chains pass | `make netlist-scan-top` |
| no control output unknown after reset | none | `scan_out` unknown at both levels | `make netlist-xcheck-*` |
| MBIST on the final netlist | 16 fail bits clear | pass, `MBIST_FAIL` 0000 | `make netlist-mbist-top` |

## Open

- Setup misses after the ECO stage: the quadrant's BIST compare (-0.342 ns) and the top's
  `hist_valid` fan-out across the band into the pair sums (-1.266 ns). The ECO repairs against
  the sign-off extraction but reroutes thousands of nets at the top, and its estimate there was
  off by 0.3 ns. Next: a buffer tree for `hist_valid` placed along the pair adders, and a
  third ECO round.
- Slew and capacitance at the top (91 and 159 pins): long quadrant-output nets with diodes,
  and ECO fan-out buffers that drive 800 fF.
- The top was routed on views of the quadrant before its ECO stage; `make eco-top` rebuilds it
  on the views after it, which this session did not rerun. Its whole sign-off run read the
  shift constraints before the change that gives the clock-to-clock paths a bound.
- Top LVS waits for the quadrant to pass sign-off.
- Power ratios miss (idle 28.3%, partial 59.9%): the clock network above the gates runs
  without beam. The link port registers load every cycle. Both need design changes.
- IR: the top's VSS drop is 1.884% at the workload's power in sign-off (limit 1%) and 14.4% at
  1.25 times load in our own run; VDD passes sign-off and reads 1.9% in ours. The quadrant's
  share holds.
- `scan_out` is unknown after reset (chains end on data flops without reset); gating the chain
  end with `scan_en` waits for the next full run.
- Surviving mutants (none a design change): the quadrant's reset synchroniser stage 2 without
  reset, `A_BIST_WEN` or `B_BIST_WEN` stuck at 1 (needs a read-path fault in the macro model),
  and six shown equivalent (`runs/bench_coverage.rst`).
- The cell counts are above the plan's estimates at both levels (`runs/sizing.rst`).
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
| `scripts/` | own measurements: floorplan and scan targets, flat timing, clock-gating share, power and IR, quadrant feed points |
| `signoff/` | sign-off configuration of each level, the specification's limits, the pending list |
| `doc/` | specification, interface, design review, model checking |
| `runs/` | run table, run records and the layout picture |

## Tools

The project needs the machine's IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog,
KLayout and the sign-off command `signoff`, which alone signs the design off. `make model` also
needs Debian's `rumur`.

## Use

    make ci                      # the test command: bench, mutants and coverage of both levels,
                                 # the quadrant's flow through placement with its checks, early runs
    make eco-quadrant            # quadrant: synthesis to GDS, then the ECO stage (variant eco)
    make eco-top                 # views of the quadrant, then the top to GDS and its ECO stage
    make VIEW_STAGE=cts place-top   # the top early, on views of the quadrant after its tree
    signoff run signoff/puv_quadrant.toml   # whole sign-off of a level (then puv_top.toml)
    make flat-timing clock-gating power-ratios ir-drop netlist-checks floorplan-check-final
                                 # own measurements on the final layouts; each has a *-fails target
    make model                   # the Murphi models (outside CI)

`build/` holds every result and is never committed.
