# Varna-PUV

Varna-PUV is the pile-up veto vertex processor of a Level-0 trigger ASIC, in IHP SG13G2 at
120.24 MHz. Every 25 ns bunch crossing it takes the radial hit bitmaps of two backward silicon
planes in four quadrants, histograms the z positions of all A-B rays, finds the main vertex,
masks its hits, histograms again and sets a veto when a second vertex is large enough. It is
hardened as two levels: `puv_quadrant` (one partition with its four two-port SRAMs, placed four
times) and `puv_top` (the quadrants and the band logic).

![puv_top routed](runs/puv_top_routed.png)

**Status: the RTL of record is commit ce424b4, which mends five defects of the RTL of release
1.0, and both levels have been laid out on it (the top by the flow of commit bfc8bc1).
`puv_quadrant` gives `SIGNOFF PASS` in its whole run and in its release run. `puv_top` gives
`SIGNOFF OPEN` in its whole run: 30 checks pass, and the one open item is the locked
outline-aspect goal, which divides figures that sign-off does not measure and so ends as an
error of the tool (`tool:` row); sign-off's own goal `die_aspect` on the measured outline passes
(4.4988, inside 4.45 to 4.55), as does our floorplan check. Its release run gives `SIGNOFF FAIL`
on that item alone, since a release run allows nothing open. So the top is not signed off, for
that item only.**
The mends (`xing_seq`: one clear for each
`READ_DELAY` or `OFFSET` write; `link_rx`: no commit in a clear's cycle; `align_bank`: no macro
write against a read of its address; `mbist_ctrl`: the MBIST tail counted from the release;
`bist_slice`: `BIST_EN` reset at an edge) each have a check in `reg_hazards`, `link_errors` or
`mbist_traffic` that fails on the RTL of commit 0b24219 and passes on the mended RTL, and the
bench, mutants and coverage pass at both levels (`runs/bench_coverage.rst`, "Checks for the
five RTL mends").

The quadrant was built again from synthesis on the mended RTL (eleventh closure pass, flow of
commit 54865be, three ECO rounds). Its whole run (`signoff run signoff/puv_quadrant.toml
--record`) gives `SIGNOFF PASS`, 29 passed (setup +0.011 ns, hold +0.032 ns, DRC with the kit's
extra decks clean), and its release run `SIGNOFF PASS`, 30 passed (`runs/signoff.rst`,
"Eleventh closure pass"); `make netlist-checks-quadrant` passes on it. Two flow fixes closed the
MBIST pins' clock-gate enable, which had missed by 0.037 ns: the ECO now reads sign-off's
extraction before the constraints, so that its port budgets count from sign-off's reference
register, and a clock gate whose enable misses setup from an input port gets a buffer in front
of its clock (`runs/closure.rst`, "Eleventh closure pass").

The top was built on the mended RTL by `make eco-top` (twelfth and thirteenth closure passes):
synthesis 32,310 cells, global route without overflow, detailed route without violations, eight
ECO rounds, the trunk stage and the antenna stage (layout `eco12` of the thirteenth pass, the
top's layout of record). The trunk stage balances the quadrants' clock trunk to the top's mean
at slow on sign-off's extraction: each quadrant's clock pin has four more `sg13g2_buf_8` in front of it,
one ECO round mended the boundary holds that this moved, and in the flat netlist of the layout
of record each quadrant's registers' mean `core_clk` arrival lies -0.041 to +0.026 ns from the
top's 5.402 ns at slow, but +0.180 to +0.199 ns after the top's 2.106 ns at fast, so `make
flat-timing` fails its balance item at fast while every slack passes (see Open). The whole run
(`signoff run signoff/puv_top.toml --record`) reads setup +0.104 ns at slow, hold +0.128 ns at
slow and +0.040 ns at fast, DRC clean on the routine decks, LVS 10 of 10, IR 0.435%,
198.4 mW (`runs/signoff.rst`, "Thirteenth closure pass"). The hand-off views in `views/puv_top`
were rebuilt from that layout before the run. Of the own measurements on it, the power ratios
miss as before and the Metal4-area check fails as written, since its point belongs to the old
quadrant's layout, and flat timing fails its clock-balance item at fast (see Open); the rest
pass.

Every open item stands in `signoff/pending` with its figure and in the list below. The
release notes are `doc/release_notes.rst`, and the integration notes `doc/integration.rst`.
Figures below come from the runs named with them, on the layouts built by the flow of commit
bfc8bc1 (top; later commits change the flow's comments only) and 54865be (quadrant) from the
RTL of commit ce424b4.

**RTL of record: commit ce424b4** (the five mends on the change set of commit 0b24219, which
added clock gating for idle and registered paths across the top).

## Targets against results

The quadrant's rows come from its whole run `signoff run signoff/puv_quadrant.toml --record` of
the eleventh closure pass (flow of commit 54865be, RTL of commit ce424b4). The mutant and
coverage rows are of the mended RTL, from `signoff run --only lock,design,bench,mutants,coverage`
at both levels (`runs/bench_coverage.rst`); the whole runs give the same counts. The top's
sign-off figures come from its whole run `signoff run signoff/puv_top.toml --record` of the
thirteenth closure pass (flow of commit bfc8bc1, layout `eco12` of that pass, RTL of commit
ce424b4). `runs/signoff.csv` holds the figures of those two whole runs. The own measurements
(the rows that name a make target) were run in the thirteenth pass on those two layouts, with
`make netlist-checks-quadrant` from the eleventh (`runs/closure.rst`, "Thirteenth closure
pass").

| target | limit | measured | where |
|---|---|---|---|
| bench throughput (full load) | 3.0 cycles per crossing at most | 3.000 | whole runs, `bench` |
| bench latency, bank read to veto word | 24 cycles at most | 17 | same |
| bench, functional runs | BENCH PASS | 15 of 15 at the quadrant, 16 of 16 at the top | same |
| gate-level simulation | pass | 24 of 24 at the quadrant, 24 of 24 at the top | same |
| mutants | 85% of 30 and 70% of 20 | quadrant 29 of 30 and 20 of 20, top 30 of 30 and 17 of 20 | whole runs, `runs/bench_coverage.rst` |
| coverage, lines and branches | 90% | 100% and 100% with reasoned exclusions | whole runs, `make ci` |
| quadrant cells at synthesis | 34,000 locked (sign-off's bar 1.5 times) | 25,102 | quadrant run, `size` |
| top cells at synthesis | 24,000 locked (sign-off's bar 1.5 times) | 32,310 (`size` passes) | top run, `size` |
| quadrant setup and hold, 5% OCV | no negative slack | setup +0.011 ns (`mbist_addr[6]` to `mbist_addr_q[6]`), hold +0.032 ns at fast (pass) | quadrant run |
| quadrant slew, capacitance | within Liberty limits | pass | same |
| quadrant port skew, clock slew | 0.5 ns at most, 150 ps at typ | 0.476 ns at `mbist_addr_q[4]`, 145.2 ps at `link_b_valid_q` (pass) | same, `clocks` |
| quadrant DRC, LVS, antennas, IR (0.4%), equivalence, crossings | pass | pass (DRC 0 markers of 862 rules with the kit's extra decks, 4,608 s; IR VDD 0.051%, VSS 0.046%) | same |
| top setup, slow | no negative slack | +0.104 ns (worst `u_reg_if.access_word[1]` to `u_reg_if.offset_pick[0]`), pass; +1.979 ns typ, +2.762 ns fast | top run |
| top hold | no negative slack | pass: +0.128 ns slow, +0.084 ns typ, +0.040 ns fast; output hold +0.153 ns at fast (`reg_rdata[14]`) | same |
| top slew, capacitance | within Liberty limits | pass (28 of 28 items; worst capacitance 285.9 of 300 fF, worst slew 2.348 of 2.507 ns) | same |
| top clocks | port skew 0.5 ns, clock slew 150 ps at typ | pass: port skew 0.386 ns at slow (`u_hist_sum.g_group[5].group_total[11]`), clock slew 111.2 ps | same, `clocks` |
| top routing, antennas | no opens, no violations | pass (sign-off notes that it cannot check the quadrants' inputs, whose LEF has no antenna values) | same |
| antenna ratios across the quadrants' edges, strict copy of the kit's deck | 200, up to 220 on this copy | pass: 7 gates over 200, worst 211.4, none over 220 | `make antenna-strict-top` |
| top IR at the workload's power | 1.2% | VDD 0.435%, VSS 0.424% (pass) | same |
| top power at the workload, typ | recorded | 198.4 mW, each quadrant counted with its own run's 42.36 mW | same, `power` |
| top DRC | clean | clean on the routine decks (590 rules, 4,000 s); the kit's extra decks: see Open | same |
| top LVS and levels | clean | pass (the top's ten LVS items; levels finds the quadrant's run passing on the same GDS) | same |
| top hand-off views | equal to the rebuilt ones | pass (4 of 4; `make handoff-views views-commit` from `eco12` before the run; each pin's timing groups put in one order by `scripts/handoff/lib_order.py`) | same, `rebuilt` |
| top die area, outline | 11,125,000 um2 at most, 4.45 to 4.55 | 11,124,101 um2 (pass); `die_aspect` 4.4988 (pass); the locked aspect item ends as an error (`tool:` row); 7,074.24 x 1,572.48 um, 4.499:1 by our floorplan check | top run, `goals`; `make floorplan-check-final` |
| flat timing over both levels | no negative slack; each quadrant's registers' mean `core_clk` arrival within 0.06 ns of the top's | slack passes in `func`, `mbist` and `shift` at both corners: setup +0.104 ns and hold +0.124 ns at slow, hold +0.017 ns at fast; across the quadrant boundaries setup +0.158 ns and hold +0.432 ns at slow, hold +0.017 ns at fast; balance -0.041 to +0.026 ns at slow, but +0.180 to +0.199 ns at fast (fail, see Open) | `make flat-timing` |
| partition utilization (final) | 46% within 2 points | 46.9% (559,849 um2 of cells over 1,194,825 um2, pass) | `make floorplan-check-final` |
| plain channels between partitions | 40 um at most | 39.84 um, band 444.78 um (pass) | same |
| flops behind clock gates | 92% at least | 97.83% of 19,315 flops (pass) | `make clock-gating` |
| static IR at 1.25 x full load, both levels | 2% | VDD 0.670% (top 0.512%, quadrant 0.158%), VSS 0.778% (top 0.497%, quadrant 0.281%), pass | `make ir-drop` |
| idle / partial power against full load | 15% / 55% at most | 21.6% / 56.9% of 140.10 mW (miss) | `make power-ratios` |
| scan shift through every chain | no broken or misordered chain | quadrant 4 chains (3,877 flops) pass; top 20 chains (19,315 flops) pass | `make netlist-checks` |
| no control output unknown after reset | none | quadrant pass (7 outputs, 21 bits); top pass (5 outputs, 102 bits) | same |
| MBIST on the final netlist | 16 fail bits clear | pass, `MBIST_FAIL` 0000 within 61,680 core cycles; a stuck bit planted in one macro gives 0040 | `make netlist-mbist-top` |
| Metal4 area where the extra rules flag sign-off's copy | 0.144 um2 | fails as written: no Metal4 at its point (1022.40, 3.00) in the mended quadrant's GDS, a point of the old quadrant's layout; where the extra rules would flag the new copy is not known (see Open) | `make metal-area-top` |

## Open

- **The top is not signed off only for the outline-aspect goal** (`tool:` row below): the
  locked goal's formula names `width_um` and `height_um`, which sign-off does not measure (it
  measures `die_width_um` and `die_height_um`), so the item ends as an error in every run, and
  again in the thirteenth pass's whole run on the mended RTL. Sign-off's own `die_aspect` goal on
  those figures passes, and so does our floorplan check.
- **Release**: `signoff run --release` on the mended RTL: `puv_quadrant` gives `SIGNOFF PASS`
  (30 passed; eleventh pass); `puv_top` on `eco12` of the thirteenth pass gives `SIGNOFF FAIL` with 31 passed,
  failing only `goals` on the locked outline-aspect item, since a release run allows nothing
  open (`runs/signoff.rst`, "Thirteenth closure pass"). The release is therefore not signed
  off.
- **Metal4 area check** (`make metal-area-top`) fails on the mended layout: it measures the
  Metal4 at one point of the quadrant, where sign-off's black-box copy of the old quadrant kept
  a wire piece without its via landing and the kit's extra rules flagged M4.d; the mended
  quadrant was laid out anew and has no Metal4 at that point. Where the extra rules would flag
  the new copy is not known, since the top's extra-rules DRC has not run on its GDS (below); the
  quadrant's own extra-rules DRC is clean.
- **Flat timing's clock balance at fast**: `make flat-timing` fails at fast in `func`, `mbist`
  and `shift`, because each quadrant's registers' mean `core_clk` arrival lies +0.180 to
  +0.199 ns after the top's registers' mean (2.106 ns), against 0.06 ns; at slow it lies within
  -0.041 to +0.026 ns of the top's 5.402 ns, and every endpoint's slack passes at both corners.
  The trunk stage pads the quadrants' clock pins to meet the top's mean at slow, and the trunk's
  delay and the top's tree change by different amounts between the corners: on the ECO rounds'
  last layout, before the stage, the quadrants sat -0.438 to -0.405 ns at slow and -0.010 to
  +0.027 ns at fast, so padding meets one corner only. At fast the block's mean over all its
  registers, from which a flat netlist's port budgets count, lies about 0.15 ns after the top's
  (`runs/closure.rst`, "Thirteenth closure pass").
- **Power ratios** miss (see the table): the tree above the clock gates runs without beam;
  attempts are recorded in `runs/power_breakdown.rst` and `runs/closure.rst`.
- **Top DRC with the kit's extra decks** (`signoff/puv_top_extra.toml`, `patience = 10`) has
  never run to its end on a top GDS, and has not run on the mended RTL's. On `eco9`'s (tenth pass) every deck but two ended with only
  the four M4.d markers below, and it was stopped after 1 h 53 min to land the pass. In the ninth pass it ran on
  `eco8`'s GDS from 08:34: the routine decks, three of the four latch-up parts and the back end
  of the maximum rule set ended, and the front end of the maximum rule set and the fourth
  latch-up part (flat, one thread each) had not ended after 7 h 8 min, when the pass's work
  stopped (`runs/closure.rst`, "Ninth closure pass"); that is more than a session leaves.
  On `eco3`, `eco11` and `eco8` the maximum-rule-set back-end deck reported 4 markers of M4.d
  (Metal4 area 0.144 um2 at least), one at the same place in each quadrant (quadrant
  coordinates 1022.30, 2.79). They come from sign-off's black-box copy of the quadrant, which
  keeps a Metal4 wire piece there but not the Via3/Via4 landing that it joins (0.114 um2 alone,
  0.146 um2 in the layout); `make metal-area-top` stood in for them on those layouts (on the mended one see the Metal4 area item above) (`runs/closure.rst`, "Seventh
  closure pass").
- **`make signoff` from a clean checkout** has not run from an empty `build/` in one session
  (about 7 h 30 min at eight threads), and not at all on the mended RTL. A clean checkout built both levels to `eco8` byte for
  byte from an empty `build/` in the ninth pass; in the tenth, brought to commit 76627a9, its
  `make signoff` ran the antenna stage (giving `eco9` byte for byte), the hand-off (views equal
  to the committed ones), both whole runs (`runs/signoff.csv` equal to the record) and every
  own check to the verdicts of record in 2 h 6 min (`runs/closure.rst`, "Tenth closure pass").
- **Antennas**: the strict deck flags 7 gates of the top at ratios from 200.1 to 211.4
  (worst at 4638.4, 1187.7 um), within its allowance of 220; they were located by coordinates
  only, not traced to their nets or drivers. OpenROAD's and sign-off's antenna checks pass
  them.
- Surviving mutants: the quadrant's reset synchroniser stage 2 without reset, the register
  port's `respond` without reset, a link-timing term and the hit buffer's write enable at the
  top (`runs/bench_coverage.rst`).
- The smallest margins are the top's setup at slow (+0.104 ns, `u_reg_if.access_word[1]` to
  `u_reg_if.offset_pick[0]`), its hold at fast (+0.040 ns, `reg_wdata[11]` to
  `u_reg_if.held_wdata[11]`) and the flat timing's figures (see the table). The hold margin at the
  functional outputs rests on the difference between the port budgets' reference register on
  the views and in the flat netlist, about 0.125 ns at fast on the old RTL's `eco4`
  (`runs/closure.rst`, "Eighth closure pass").
- The quadrant of the mended RTL passes with small margins: setup +0.011 ns at slow
  (`mbist_addr[6]` to `mbist_addr_q[6]`), port skew 0.476 ns against 0.5 at `mbist_addr_q[4]`
  (the MBIST pin registers behind the padded clock gate) and clock slew 145.2 ps against 150
  at `link_b_valid_q`.
- Every sign-off item that fails and every own measurement that misses stands in
  `signoff/pending` with its figure; the extra-rules DRC, which has not ended, is listed here
  only.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `puv_pair_pkg.sv` is generated by `model/pair_table.py` |
| `tb/` | self-checking testbench `puv_tb`, the macro model used in simulation, and the netlist benches in `tb/netlist/` |
| `model/` | reference model `puv_model.py`, the pair-table and mask-probe generators and their tables, Murphi models |
| `tests/cases/` | generated bench data and the bad inputs that each own check must fail on |
| `constraints/` | SDC per level and mode (`func`, `mbist`, `shift`, and `flow` for implementation) |
| `flow/` | Tcl flow per level on ORFS: setup, floorplan, power grid, clock, routing, ECO, the top's trunk and antenna stages |
| `mk/` | make fragments: CI, netlist checks, timing, power and IR, pictures, hand-off and sign-off |
| `scripts/` | own measurements: floorplan and scan targets, flat timing, clock-gating share, power and IR, hand-off writers, pictures, the strict antenna deck's writer and summary; `gds_digest.py` compares two GDS files without their dates |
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
    make eco-top                 # views of the quadrant, then the top to GDS, eight ECO rounds,
                                 # the trunk stage (the quadrants' clock balanced to the top's
                                 # mean in the flat netlist, then ECO rounds) and the antenna
                                 # stage (variant eco); a rerun keeps each finished round or
                                 # step whose inputs are unchanged (its round.key)
    make VIEW_STAGE=cts place-top   # the top early, on views of the quadrant after its tree
    signoff run signoff/puv_quadrant.toml   # whole sign-off of a level (then puv_top.toml)
    signoff run signoff/puv_top_extra.toml  # the top with the kit's extra DRC rules (latch-up)
    make flat-timing clock-gating power-ratios ir-drop netlist-checks floorplan-check-final metal-area-top \
         antenna-strict-top
                                 # own measurements on the final layouts; each has a *-fails target
    make handoff                 # build/handoff: GDS, LEF, Liberty, netlists, DEF, SPEF, SDC, scan, manifest
    make signoff                 # everything above from a clean checkout, both whole runs, the verdicts
    make release                 # signoff run --release on both levels
    make model                   # the Murphi models (outside CI)

The routine top run (`signoff/puv_top.toml`) sets `extra_rules = false`: with the kit's extra
decks its DRC passed sign-off's time limit at this die size (the latch-up deck alone ran past
180 minutes in the first pass, and past five hours on later GDS files), and a release run of
over 10,000 cells leaves them out as well. `signoff/puv_top_extra.toml` runs them with
`patience = 10`.

`build/` holds every result and is never committed.
