# Varna-PUV implementation: synthesis to placement of puv_quadrant and puv_top on ORFS

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
NUM_CORES := 8
BUILD ?= build/flow
PUV_ROOT := $(CURDIR)
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# The top reads the quadrant as the hardened block's Liberty view, not as RTL.
QUADRANT_RTL ?= $(sort $(filter-out rtl/puv_top.sv,$(wildcard rtl/*.sv)))
TOP_RTL ?= $(sort $(filter-out rtl/puv_quadrant.sv,$(wildcard rtl/*.sv)))

Q := $(BUILD)/puv_quadrant
T := $(BUILD)/puv_top
Q_RESULTS := $(Q)/results/ihp-sg13g2/puv_quadrant/base
T_RESULTS := $(T)/results/ihp-sg13g2/puv_top/base

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM := RM_IHPSG13_2P_512x32_c2_bm_bist
CELLS_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELLS_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
CELLS_typ := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_slow := $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
SRAM_fast := $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
SRAM_typ := $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

# The platform sets MATCH_CELL_FOOTPRINT, which keeps the resizer from upsizing a weak buffer to
# a wider cell; a platform setting wins over a design's, so ours goes on the command line.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES) PUV_ROOT=$(PUV_ROOT) \
	MATCH_CELL_FOOTPRINT=0
ORFS_Q = $(ORFS) DESIGN_CONFIG=$(PUV_ROOT)/flow/puv_quadrant/config.mk WORK_HOME=$(PUV_ROOT)/$(Q) \
	PUV_QUADRANT_RTL="$(abspath $(QUADRANT_RTL))"
ORFS_QB = $(ORFS_Q) DESIGN_CONFIG=$(PUV_ROOT)/flow/puv_quadrant/backend.mk
ORFS_T = $(ORFS) DESIGN_CONFIG=$(PUV_ROOT)/flow/puv_top/config.mk WORK_HOME=$(PUV_ROOT)/$(T) \
	PUV_TOP_RTL="$(abspath $(TOP_RTL))" PUV_QUADRANT_VIEWS=$(PUV_ROOT)/$(Q)/views
ORFS_TB = $(ORFS_T) DESIGN_CONFIG=$(PUV_ROOT)/flow/puv_top/backend.mk PUV_QUADRANT_GDS=$(PUV_ROOT)/$(Q)/results/ihp-sg13g2/puv_quadrant/eco/6_final.gds
OPENROAD = PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -threads $(NUM_CORES) -exit

FLOORPLAN_LIB := flow/lib/pins.tcl flow/lib/tracks.tcl flow/lib/routing.tcl flow/lib/layer_rc.tcl
Q_FLOORPLAN := $(addprefix flow/puv_quadrant/,setup.tcl floorplan.tcl pdn.tcl)
T_FLOORPLAN := $(addprefix flow/puv_top/,setup.tcl floorplan.tcl pdn.tcl taps.tcl pair_guides.tcl)
PLACE_LIB := flow/lib/global_place.tcl flow/lib/pin_registers.tcl flow/lib/scan.tcl flow/lib/repair.tcl
Q_FLOW_SDC := constraints/puv_quadrant/flow.sdc constraints/puv_quadrant/ports.sdc
T_FLOW_SDC := $(addprefix constraints/puv_top/,flow.sdc crossings.sdc ports.sdc scan_pins.sdc)
Q_CLOCK := flow/puv_quadrant/backend.mk flow/lib/early_clock.tcl flow/lib/clock_procs.tcl flow/puv_quadrant/clock.tcl
T_CLOCK := flow/puv_top/backend.mk flow/lib/clock_procs.tcl flow/lib/rebuffer_chains.tcl flow/lib/trunk.tcl flow/puv_top/clock_pre.tcl flow/puv_top/clock_rc.tcl flow/puv_top/clock.tcl
Q_GRT := flow/lib/routing.tcl flow/puv_quadrant/route.tcl flow/lib/antennas.tcl
T_GRT := flow/lib/routing.tcl flow/puv_top/route_layers.tcl flow/puv_top/route.tcl flow/puv_top/post_grt.tcl flow/lib/antennas.tcl
ROUTE_LIB :=
MODES := func mbist shift flow

.PHONY: eco-quadrant eco-top quadrant-feeds all synth-quadrant floorplan-quadrant place-quadrant views-quadrant \
	synth-top floorplan-top place-top flow-checks-quadrant flow-checks-top ci-flow \
	floorplan-check floorplan-check-quadrant floorplan-check-top floorplan-check-fails floorplan-check-final \
	cell-counts timing pictures FORCE
all: eco-top

# Content stamps: a stage reruns when the hash of its inputs changes, whatever their dates.
# The hash file keeps its date while its content stays the same.
define stamp
	@mkdir -p $(@D)
	@{ echo "$(strip $(2))"; cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# puv_quadrant
$(Q)/stamp/synth.hash: FORCE
	$(call stamp,$(QUADRANT_RTL) flow/puv_quadrant/config.mk $(Q_FLOW_SDC),$(QUADRANT_RTL) $(NUM_CORES))

$(Q)/synth.done: $(Q)/stamp/synth.hash
	$(ORFS_Q) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

$(Q)/stamp/floorplan.hash: $(Q)/synth.done FORCE
	$(call stamp,$(Q)/stamp/synth.hash $(Q_FLOORPLAN) $(FLOORPLAN_LIB))

$(Q)/floorplan.done: $(Q)/stamp/floorplan.hash
	$(ORFS_Q) do-floorplan
	touch $@

$(Q)/stamp/place.hash: $(Q)/floorplan.done FORCE
	$(call stamp,$(Q)/stamp/floorplan.hash $(PLACE_LIB))

$(Q)/place.done: $(Q)/stamp/place.hash
	$(ORFS_Q) do-place
	touch $@

$(Q)/stamp/cts.hash: $(Q)/place.done FORCE
	$(call stamp,$(Q)/stamp/place.hash $(Q_CLOCK))

$(Q)/cts.done: $(Q)/stamp/cts.hash
	$(ORFS_QB) do-cts
	touch $@

$(Q)/stamp/grt.hash: $(Q)/cts.done FORCE
	$(call stamp,$(Q)/stamp/cts.hash $(Q_GRT))

$(Q)/grt.done: $(Q)/stamp/grt.hash
	$(ORFS_QB) do-5_1_grt
	touch $@

$(Q)/stamp/route.hash: $(Q)/grt.done FORCE
	$(call stamp,$(Q)/stamp/grt.hash $(ROUTE_LIB))

$(Q)/route.done: $(Q)/stamp/route.hash
	$(ORFS_QB) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(Q)/final.done: $(Q)/route.done
	$(ORFS_QB) do-finish
	$(ORFS_QB) do-gds
	touch $@

# ECO on the routed quadrant: sign-off's extraction of the routed database, then repair of
# timing, slew and capacitance, routing of the changed nets and fill (flow/lib/eco.tcl), then
# the flow's report and GDS steps as the variant "eco1". Each further round starts from the last
# round's layout and sign-off's extraction of it, until a round finds it clean or ECO_ROUNDS
# have run; the variant "eco" is then a link to the last layout. Each round's layout must pass
# sign-off's routing check (no open, no short) before the next starts or the stage ends: the
# top's second pass ended with two open nets that only the whole run found.
# A round that passed that check leaves round.key, a checksum of the stage's stamp and of the
# layout it started from (scripts/eco_round_key.sh); a rerun of the stage keeps each round whose
# key still matches, so that an interrupted stage goes on from its last whole round.
ECO_ROUNDS ?= 3
# The top's rounds take 35 to 50 minutes each. With one round, the second top of flow 024f7cc
# ended at hold -0.268 ns at slow on sign-off's extraction; a second round on that layout took
# hold to -0.013 ns and the electrical misses from 47 to 7 pins, and a third pads the registers
# that drive the quadrants' inputs (flow/puv_top/macro_port_clocks.tcl). With this flow (the
# sweep per pin, repeaters, stuck-driver buffers and useful skew), rounds 1 to 3 from the routed
# database read setup -0.165, +0.108 and +0.148 ns at sign-off's extraction, and the third left
# two flop outputs 2 and 4% over their 300 fF; the fourth resized 4 drivers (31 nets routed
# again) and every timing and electrical item passes (runs/closure.rst, "Seventh closure pass").
# The flat netlist of that eco4 missed reset recovery at a quadrant input behind a slew that the
# quadrant's views hide, and the hold of veto_word against the flat mean clock arrival: round 5
# (T_ECO_INPUT_ROUNDS) puts repeaters on the slow quadrant inputs (flow/puv_top/quadrant_inputs.tcl),
# rounds from T_ECO_OUTPUT_HOLD_FROM on give the functional outputs T_ECO_OUTPUT_HOLD_MARGIN of
# hold at fast (flow/puv_top/output_hold.tcl), and rounds 6 and 7 mend what the repeaters cost
# (runs/closure.rst, "Eighth closure pass").
# Round 7 left one register output 3.5% over its capacitance limit after a neighbour's resize
# routed its net again; from round 8 registers get a buffer instead (T_ECO_BUFFER_REGISTERS_FROM).
T_ECO_ROUNDS ?= 8
T_ECO_BUFFER_REGISTERS_FROM ?= 8
T_ECO_INPUT_ROUNDS ?= 5
T_ECO_OUTPUT_HOLD_FROM ?= 5
T_ECO_OUTPUT_HOLD_MARGIN ?= 0.2
# eco_rounds takes the level's build folder, its results folder, its sign-off file, its name, the
# ECO's settings, the flow's make command and the last round's number; and optionally the
# layout that the first round starts from (base), that round's number (1) and the stamp that
# keys the rounds (the ECO stage's). It leaves the last layout's variant in the shell's prev.
define eco_rounds
	rm -f $(2)/eco; \
	prev=$(or $(8),base); \
	for round in $$(seq $(or $(9),1) $(7)); do \
	  key=$$(sh scripts/eco_round_key.sh $(or $(10),$(1)/stamp/eco.hash) $$round $(2)/$$prev) || exit 1; \
	  if [ -f $(2)/eco$$round/round.key ] && [ "$$(cat $(2)/eco$$round/round.key)" = "$$key" ]; then \
	    echo "ECO: round $$round is up to date"; \
	    if [ -f $(2)/eco$$round/clean ]; then break; fi; \
	    prev=eco$$round; continue; \
	  fi; \
	  rm -rf $(2)/eco$$round $(1)/eco_parasitics_$$round $(1)/eco_routing_$$round; \
	  signoff run $(3) -D variant=$$prev --only parasitics --out $(1)/eco_parasitics_$$round || exit 1; \
	  mkdir -p $(2)/eco$$round $(1)/logs/ihp-sg13g2/$(4)/eco$$round; \
	  ECO_DB=$(2)/$$prev/6_final.odb ECO_SDC=constraints/$(4)/flow.sdc \
	    ECO_SPEF_slow=$(1)/eco_parasitics_$$round/parasitics/slow_1p08V_125C.spef \
	    ECO_SPEF_fast=$(1)/eco_parasitics_$$round/parasitics/fast_1p32V_m40C.spef \
	    ECO_OUT=$(2)/eco$$round ECO_ROUND=$$round PUV_ROOT=$(PUV_ROOT) FILL_CELLS="sg13g2_fill_2 sg13g2_fill_1" $(5) \
	    $(OPENROAD) flow/lib/eco.tcl > $(1)/logs/ihp-sg13g2/$(4)/eco$$round/6_0_eco.log 2>&1 || exit 1; \
	  grep "FLW-004[0-8]" $(1)/logs/ihp-sg13g2/$(4)/eco$$round/6_0_eco.log; \
	  if [ -f $(2)/eco$$round/clean ]; then echo $$key > $(2)/eco$$round/round.key; break; fi; \
	  cp $(2)/eco$$round/6_1_fill.sdc $(2)/eco$$round/5_route.sdc; \
	  $(6) FLOW_VARIANT=eco$$round do-6_final.sdc do-6_report || exit 1; \
	  $(6) FLOW_VARIANT=eco$$round do-gds || exit 1; \
	  signoff run $(3) -D variant=eco$$round --only routing --out $(1)/eco_routing_$$round \
	    > $(1)/eco_routing_$$round.log 2>&1; \
	  python3 scripts/signoff_status.py $(1)/eco_routing_$$round/report.json routing || exit 1; \
	  echo $$key > $(2)/eco$$round/round.key; \
	  prev=eco$$round; \
	done; \
	echo "ECO: the variant eco is $$prev"; \
	for dir in results logs reports objects; do \
	  if [ -d $(1)/$$dir/ihp-sg13g2/$(4)/$$prev ]; then ln -sfn $$prev $(1)/$$dir/ihp-sg13g2/$(4)/eco; fi; \
	done
endef

Q_ECO := $(Q)/results/ihp-sg13g2/puv_quadrant/eco
ECO_TCL := flow/lib/eco.tcl flow/lib/port_clocks.tcl flow/lib/clock_procs.tcl flow/lib/layer_rc.tcl
$(Q)/stamp/eco.hash: $(Q)/final.done FORCE
	$(call stamp,$(Q)/stamp/route.hash $(ECO_TCL) $(Q_FLOW_SDC),$(ECO_ROUNDS))

$(Q)/eco.done: $(Q)/stamp/eco.hash
	$(call eco_rounds,$(Q),$(Q)/results/ihp-sg13g2/puv_quadrant,signoff/puv_quadrant.toml,puv_quadrant,\
	  ECO_LIBS_slow="$(CELLS_slow) $(SRAM_slow)" ECO_LIBS_fast="$(CELLS_fast) $(SRAM_fast)" \
	  PORT_REGISTER_SKIP="core_clk core_rst_n test_mode scan_*" \
	  ECO_ROUTE_TCL=flow/puv_quadrant/route.tcl MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5,$(ORFS_QB),$(ECO_ROUNDS))
	touch $@

eco-quadrant: $(Q)/eco.done

# Each corner's view comes from a session of its own, on the routed block and its parasitics.
# VIEW_STAGE=cts gives views of the block after its clock tree, with estimated parasitics, so
# that the top can be placed early. A placed block's views are no use: its unbuffered clock net
# gives them an insertion delay of about 20 ns, which the top's tree then copies.
VIEW_STAGE ?= eco
ifeq ($(VIEW_STAGE),cts)
VIEW_FILES := VIEW_DB=$(Q_RESULTS)/4_cts.odb
VIEW_HASH := cts
else
VIEW_FILES := VIEW_DB=$(Q_ECO)/6_final.odb VIEW_SPEF=$(Q_ECO)/6_final.spef
VIEW_HASH := eco
endif

$(Q)/stamp/views.hash: $(Q)/$(VIEW_STAGE).done FORCE
	$(call stamp,$(Q)/stamp/$(VIEW_HASH).hash flow/lib/views.tcl,$(VIEW_STAGE))

define view
	VIEW_CORNER=$(1) VIEW_LIBS="$(CELLS_$(1)) $(SRAM_$(1))" $(VIEW_FILES) \
	  VIEW_SDC=constraints/puv_quadrant/flow.sdc VIEW_OUT=$(Q)/views/puv_quadrant_$(1) $(2) \
	  $(OPENROAD) flow/lib/views.tcl > $(Q)/views/$(1).log 2>&1
endef

$(Q)/views.done: $(Q)/stamp/views.hash
	mkdir -p $(Q)/views
	$(call view,slow,VIEW_LEF=$(Q)/views/puv_quadrant.lef)
	$(call view,fast)
	$(call view,typ)
	touch $@

synth-quadrant: $(Q)/synth.done
floorplan-quadrant: $(Q)/floorplan.done
place-quadrant: $(Q)/place.done
cts-quadrant: $(Q)/cts.done
grt-quadrant: $(Q)/grt.done
route-quadrant: $(Q)/route.done
final-quadrant: $(Q)/final.done
views-quadrant: $(Q)/views.done

# puv_top, on the placed quadrant's views
$(T)/stamp/synth.hash: $(Q)/views.done FORCE
	$(call stamp,$(TOP_RTL) flow/puv_top/config.mk $(T_FLOW_SDC) $(Q)/stamp/views.hash,$(TOP_RTL) $(NUM_CORES))

$(T)/synth.done: $(T)/stamp/synth.hash
	$(ORFS_T) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

$(T)/stamp/floorplan.hash: $(T)/synth.done FORCE
	$(call stamp,$(T)/stamp/synth.hash $(T_FLOORPLAN) $(FLOORPLAN_LIB))

$(T)/floorplan.done: $(T)/stamp/floorplan.hash
	$(ORFS_T) do-floorplan
	touch $@

$(T)/stamp/place.hash: $(T)/floorplan.done FORCE
	$(call stamp,$(T)/stamp/floorplan.hash $(PLACE_LIB))

$(T)/place.done: $(T)/stamp/place.hash
	$(ORFS_T) do-place
	touch $@

$(T)/stamp/cts.hash: $(T)/place.done FORCE
	$(call stamp,$(T)/stamp/place.hash $(T_CLOCK))

$(T)/cts.done: $(T)/stamp/cts.hash
	$(ORFS_TB) do-cts
	touch $@

$(T)/stamp/grt.hash: $(T)/cts.done FORCE
	$(call stamp,$(T)/stamp/cts.hash $(T_GRT))

$(T)/grt.done: $(T)/stamp/grt.hash
	$(ORFS_TB) do-5_1_grt
	touch $@

$(T)/stamp/route.hash: $(T)/grt.done FORCE
	$(call stamp,$(T)/stamp/grt.hash $(ROUTE_LIB))

$(T)/route.done: $(T)/stamp/route.hash
	$(ORFS_TB) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(T)/final.done: $(T)/route.done
	$(ORFS_TB) do-finish
	$(ORFS_TB) do-gds
	touch $@

# ECO on the routed top, as on the quadrant, with the top's own additions (repeaters on long
# nets), which flow/lib/eco.tcl sources as ECO_ROUTE_TCL
T_ECO := $(T)/results/ihp-sg13g2/puv_top/eco
# The ECO's sweep limits and repair margins of the top; empty keeps flow/lib/eco.tcl's own
# (2.25 ns, 0.27 pF, 0.1 ns of setup, 0.04 ns of hold). A fourth round with 2.40, 0.29, 0.15 and
# 0.08 mended hold but left setup worse (runs/closure.rst, "Fifth closure pass").
# The top's sweep counts each capacitance pin against its own Liberty limit (ECO_SWEEP_PER_PIN),
# 5% inside it, and slew 5% inside the library's 2.507 ns; drivers on missing paths that can't
# grow get a buffer (ECO_STUCK_BUFFERS).
T_ECO_SWEEP_SLEW ?= 2.375
T_ECO_SWEEP_CAP ?= 0.285
T_ECO_SETUP_MARGIN ?=
T_ECO_HOLD_MARGIN ?=
T_ECO_TCL := flow/puv_top/eco_hook.tcl flow/puv_top/route_layers.tcl flow/puv_top/long_nets.tcl \
  flow/puv_top/macro_port_clocks.tcl flow/puv_top/useful_skew.tcl flow/puv_top/quadrant_inputs.tcl \
  flow/puv_top/output_hold.tcl flow/puv_top/weak_drivers.tcl
$(T)/stamp/eco.hash: $(T)/final.done FORCE
	$(call stamp,$(T)/stamp/route.hash $(ECO_TCL) $(T_ECO_TCL) $(T_FLOW_SDC),$(T_ECO_ROUNDS) $(T_ECO_SWEEP_SLEW) $(T_ECO_SWEEP_CAP) $(T_ECO_SETUP_MARGIN) $(T_ECO_HOLD_MARGIN) \
	  $(T_ECO_INPUT_ROUNDS) $(T_ECO_OUTPUT_HOLD_FROM) $(T_ECO_OUTPUT_HOLD_MARGIN) $(T_ECO_BUFFER_REGISTERS_FROM))

T_ECO_ENV = ECO_LIBS_slow="$(CELLS_slow) $(Q)/views/puv_quadrant_slow.lib" \
	  ECO_LIBS_fast="$(CELLS_fast) $(Q)/views/puv_quadrant_fast.lib" \
	  PORT_REGISTER_SKIP="core_clk core_rst_n reg_clk reg_rst_n test_mode scan_*" \
	  ECO_SWEEP_PER_PIN=1 ECO_STUCK_BUFFERS=1 \
	  ECO_SWEEP_SLEW=$(T_ECO_SWEEP_SLEW) ECO_SWEEP_CAP=$(T_ECO_SWEEP_CAP) \
	  ECO_SETUP_MARGIN=$(T_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(T_ECO_HOLD_MARGIN) \
	  ECO_INPUT_ROUNDS="$(T_ECO_INPUT_ROUNDS)" ECO_OUTPUT_HOLD_FROM=$(T_ECO_OUTPUT_HOLD_FROM) \
	  ECO_OUTPUT_HOLD_MARGIN=$(T_ECO_OUTPUT_HOLD_MARGIN) ECO_BUFFER_REGISTERS_FROM=$(T_ECO_BUFFER_REGISTERS_FROM) \
	  ECO_ROUTE_TCL=flow/puv_top/eco_hook.tcl MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1

$(T)/eco.done: $(T)/stamp/eco.hash
	$(call eco_rounds,$(T),$(T)/results/ihp-sg13g2/puv_top,signoff/puv_top.toml,puv_top,$(T_ECO_ENV),$(ORFS_TB),$(T_ECO_ROUNDS))
	touch $@

# The quadrants' clock trunk, balanced to the top's mean on sign-off's extraction after the ECO
# rounds (flow/puv_top/eco_trunk.tcl): the tree step balances it on placement's estimates, and
# routing and the rounds move the top's clock after that. Each measurement extracts the last
# layout, and once the quadrant, as sign-off does; measures each quadrant's registers' mean
# core_clk arrival against the top's in the flat netlist at slow (scripts/flat_timing.tcl,
# FLAT_OFFSETS); and, once the trunk has changed, reads the top's worst setup and hold at both
# corners on that extraction (the ECO's own start figures, without its electrical count, which
# stays at 21 fanout pins that sign-off passes). A quadrant off by more than T_TRUNK_TOLERANCE
# gets its clock pin padded or unpadded as the variant eco<10 x n> (the n-th such step, at most
# T_TRUNK_PASSES), and ECO rounds with the top's settings from eco<10 x n + 1> on mend the
# boundary paths that the shift moved, one round between measurements, until setup and hold
# are met or T_TRUNK_REPAIR_ROUNDS rounds have run. Steps and rounds are keyed as the ECO
# stage's rounds are. The stage starts from the ECO stage's last round, found as the ECO stage
# leaves it, ends on a balanced layout, and fails if its steps run out first.
T_TRUNK_PASSES ?= 3
T_TRUNK_REPAIR_ROUNDS ?= 4
T_TRUNK_TOLERANCE ?= 0.06
T_TRUNK_TCL := flow/puv_top/eco_trunk.tcl flow/lib/clock_procs.tcl flow/lib/layer_rc.tcl scripts/flat_timing.tcl \
  mk/timing.mk constraints/puv_top/func.sdc constraints/puv_top/ports.sdc
$(T)/stamp/trunk.hash: $(T)/eco.done FORCE
	$(call stamp,$(T)/stamp/eco.hash $(Q)/stamp/eco.hash $(T_TRUNK_TCL),$(T_TRUNK_PASSES) $(T_TRUNK_REPAIR_ROUNDS) $(T_TRUNK_TOLERANCE))

# worst setup and hold (ns) of a routed top on its extraction, as the ECO reads them at its start
define trunk_timing_tcl
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $$::env(ECO_LIBS_$$corner) { read_liberty -corner $$corner $$lib }
}
read_db $$::env(ECO_DB)
foreach corner {slow fast} { read_spef -corner $$corner $$::env(ECO_SPEF_$$corner) }
set ::clock_tree_built 1
read_sdc $$::env(ECO_SDC)
set file [open $$::env(ECO_TIMING) w]
puts $$file [format "%.4f %.4f" [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::worst_slack_cmd min]}]]
close $$file
endef

$(T)/trunk.done: $(T)/stamp/trunk.hash
	$(file > $(T)/trunk_timing.tcl,$(trunk_timing_tcl))
	results=$(T)/results/ihp-sg13g2/puv_top; work=$(T)/trunk; mkdir -p $$work; \
	prev=base; \
	for round in $$(seq 1 $(T_ECO_ROUNDS)); do \
	  if [ -f $$results/eco$$round/clean ] || [ ! -f $$results/eco$$round/round.key ]; then break; fi; \
	  prev=eco$$round; \
	done; \
	echo "Trunk: starts from $$prev"; \
	if [ ! -f $$work/quadrant.key ] || [ "$$(cat $$work/quadrant.key)" != "$$(cat $(Q)/stamp/eco.hash)" ]; then \
	  rm -rf $$work/quadrant; \
	  signoff run signoff/puv_quadrant.toml -D variant=eco --only parasitics --out $$work/quadrant || exit 1; \
	  cat $(Q)/stamp/eco.hash > $$work/quadrant.key; \
	fi; \
	pads=0; rounds=0; measure=0; \
	while true; do \
	  measure=$$((measure + 1)); \
	  key=$$(sh scripts/eco_round_key.sh $(T)/stamp/trunk.hash measure$$measure $$results/$$prev) || exit 1; \
	  if [ ! -f $$work/offsets_$$measure.key ] || [ "$$(cat $$work/offsets_$$measure.key)" != "$$key" ]; then \
	    rm -rf $$work/top_$$measure $$work/offsets_$$measure $$work/offsets_$$measure.key $$work/timing_$$measure; \
	    signoff run signoff/puv_top.toml -D variant=$$prev --only parasitics --out $$work/top_$$measure || exit 1; \
	    $(call flat_session,func,slow,constraints/puv_top/func.sdc,$$work/flat_$$measure,\
	      FLAT_OFFSETS=$$work/offsets_$$measure FLAT_BALANCE_TOLERANCE=$(T_TRUNK_TOLERANCE) \
	      FLAT_TOP_NETLIST=$$work/top_$$measure/layout/final.v FLAT_QUADRANT_NETLIST=$$work/quadrant/layout/final.v \
	      FLAT_TOP_SPEF=$$work/top_$$measure/parasitics/slow_1p08V_125C.spef \
	      FLAT_QUADRANT_SPEF=$$work/quadrant/parasitics/slow_1p08V_125C.spef); \
	    grep "^clock balance" $$work/flat_$$measure.log; \
	    [ "$$(wc -l < $$work/offsets_$$measure)" -eq 4 ] || { echo "Trunk: no offsets from $$work/flat_$$measure.log"; exit 1; }; \
	    echo $$key > $$work/offsets_$$measure.key; \
	  fi; \
	  if [ $$pads -gt 0 ] && [ ! -f $$work/timing_$$measure ]; then \
	    ECO_DB=$$results/$$prev/6_final.odb ECO_SDC=constraints/puv_top/flow.sdc \
	      ECO_LIBS_slow="$(CELLS_slow) $(Q)/views/puv_quadrant_slow.lib" ECO_LIBS_fast="$(CELLS_fast) $(Q)/views/puv_quadrant_fast.lib" \
	      ECO_SPEF_slow=$$work/top_$$measure/parasitics/slow_1p08V_125C.spef ECO_SPEF_fast=$$work/top_$$measure/parasitics/fast_1p32V_m40C.spef \
	      ECO_TIMING=$$work/timing_$$measure.new $(OPENROAD) $(T)/trunk_timing.tcl > $$work/timing_$$measure.log 2>&1 || exit 1; \
	    mv $$work/timing_$$measure.new $$work/timing_$$measure; \
	  fi; \
	  setup=-; hold=-; if [ $$pads -gt 0 ]; then read setup hold < $$work/timing_$$measure || exit 1; fi; \
	  echo "Trunk: measurement $$measure on $$prev: setup $$setup hold $$hold ns;" $$(cat $$work/offsets_$$measure); \
	  balanced=0; awk -v t=$(T_TRUNK_TOLERANCE) '{ if ($$2 > t || $$2 < -t) off = 1 } END { exit off ? 1 : 0 }' $$work/offsets_$$measure && balanced=1; \
	  met=0; [ $$pads -gt 0 ] && awk -v s=$$setup -v h=$$hold 'BEGIN { exit (s >= 0 && h >= 0) ? 0 : 1 }' && met=1; \
	  if [ $$balanced = 1 ] && { [ $$met = 1 ] || [ $$pads = 0 ]; }; then echo "Trunk: balanced on $$prev"; break; fi; \
	  if [ $$balanced = 0 ]; then \
	    if [ $$pads -eq $(T_TRUNK_PASSES) ]; then echo "Trunk: still off balance after $$pads steps"; exit 1; fi; \
	    pads=$$((pads + 1)); rounds=0; pad=eco$$((10 * pads)); \
	    key=$$(sh scripts/eco_round_key.sh $(T)/stamp/trunk.hash pad$$pads $$results/$$prev) || exit 1; \
	    if [ ! -f $$results/$$pad/round.key ] || [ "$$(cat $$results/$$pad/round.key)" != "$$key" ]; then \
	      rm -rf $$results/$$pad $(T)/logs/ihp-sg13g2/puv_top/$$pad $(T)/eco_routing_$$pad; \
	      mkdir -p $$results/$$pad $(T)/logs/ihp-sg13g2/puv_top/$$pad; \
	      ECO_DB=$$results/$$prev/6_final.odb ECO_SDC_IN=$$results/$$prev/6_final.sdc ECO_SDC=constraints/puv_top/flow.sdc \
	        ECO_LIBS_slow="$(CELLS_slow) $(Q)/views/puv_quadrant_slow.lib" ECO_OFFSETS=$$work/offsets_$$measure \
	        ECO_TOLERANCE=$(T_TRUNK_TOLERANCE) ECO_ROUND=$$((10 * pads)) ECO_OUT=$$results/$$pad \
	        PUV_ROOT=$(PUV_ROOT) FILL_CELLS="sg13g2_fill_2 sg13g2_fill_1" MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
	        $(OPENROAD) flow/puv_top/eco_trunk.tcl > $(T)/logs/ihp-sg13g2/puv_top/$$pad/6_0_eco.log 2>&1 || exit 1; \
	      grep "FLW-011[2-5]" $(T)/logs/ihp-sg13g2/puv_top/$$pad/6_0_eco.log; \
	      cp $$results/$$pad/6_1_fill.sdc $$results/$$pad/5_route.sdc; \
	      $(ORFS_TB) FLOW_VARIANT=$$pad do-6_final.sdc do-6_report || exit 1; \
	      $(ORFS_TB) FLOW_VARIANT=$$pad do-gds || exit 1; \
	      signoff run signoff/puv_top.toml -D variant=$$pad --only routing --out $(T)/eco_routing_$$pad \
	        > $(T)/eco_routing_$$pad.log 2>&1; \
	      python3 scripts/signoff_status.py $(T)/eco_routing_$$pad/report.json routing || exit 1; \
	      echo $$key > $$results/$$pad/round.key; \
	    fi; \
	    prev=$$pad; \
	  fi; \
	  if [ $$rounds -eq $(T_TRUNK_REPAIR_ROUNDS) ]; then echo "Trunk: setup or hold still missed after $$rounds rounds, on $$prev"; break; fi; \
	  rounds=$$((rounds + 1)); next=$$((10 * pads + rounds)); \
	  $(call eco_rounds,$(T),$$results,signoff/puv_top.toml,puv_top,$(T_ECO_ENV),$(ORFS_TB),$$next,$$prev,$$next,$(T)/stamp/trunk.hash); \
	done; \
	for dir in results logs reports objects; do \
	  if [ -d $(T)/$$dir/ihp-sg13g2/puv_top/$$prev ]; then ln -sfn $$prev $(T)/$$dir/ihp-sg13g2/puv_top/eco; fi; \
	done; \
	cp $$work/flat_$$measure.log $$work/balance.log; \
	echo "ECO: the variant eco is $$prev"
	touch $@

trunk-top: $(T)/trunk.done

# Antenna diodes after the ECO rounds (flow/puv_top/eco_antenna.tcl): the rounds' buffers took
# the diodes that the flow puts at the quadrants' pins off 561 nets of eco8, and the strict
# antenna deck (make antenna-strict-top) found three gates over the ratio on them. One more
# round puts the diodes back, as the variant after the last round (its file antenna_from names
# that round, so that a rerun starts from it again), and the variant "eco" then links to it. It
# passes sign-off's routing check before the stage ends.
$(T)/stamp/antenna.hash: $(T)/trunk.done FORCE
	$(call stamp,$(T)/stamp/trunk.hash flow/puv_top/eco_antenna.tcl flow/puv_top/route_layers.tcl flow/lib/routing.tcl,)

$(T)/antenna.done: $(T)/stamp/antenna.hash
	set -e; results=$(T)/results/ihp-sg13g2/puv_top; \
	  last=$$(readlink $$results/eco); case "$$last" in eco[0-9]*) ;; *) echo "eco is $$last, not a round"; exit 1;; esac; \
	  if [ -f $$results/$$last/antenna_from ]; then last=$$(cat $$results/$$last/antenna_from); fi; \
	  next=eco$$(( $${last#eco} + 1 )); \
	  rm -rf $$results/$$next $(T)/logs/ihp-sg13g2/puv_top/$$next; \
	  mkdir -p $$results/$$next $(T)/logs/ihp-sg13g2/puv_top/$$next; \
	  ECO_DB=$$results/$$last/6_final.odb ECO_SDC_IN=$$results/$$last/6_final.sdc ECO_OUT=$$results/$$next \
	    PUV_ROOT=$(PUV_ROOT) FILL_CELLS="sg13g2_fill_2 sg13g2_fill_1" MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
	    $(OPENROAD) flow/puv_top/eco_antenna.tcl > $(T)/logs/ihp-sg13g2/puv_top/$$next/6_0_eco.log 2>&1; \
	  grep "FLW-009[0-2]" $(T)/logs/ihp-sg13g2/puv_top/$$next/6_0_eco.log; \
	  cp $$results/$$next/6_1_fill.sdc $$results/$$next/5_route.sdc; \
	  $(ORFS_TB) FLOW_VARIANT=$$next do-6_final.sdc do-6_report; \
	  $(ORFS_TB) FLOW_VARIANT=$$next do-gds; \
	  signoff run signoff/puv_top.toml -D variant=$$next --only routing --out $(T)/eco_routing_$$next \
	    > $(T)/eco_routing_$$next.log 2>&1 || true; \
	  python3 scripts/signoff_status.py $(T)/eco_routing_$$next/report.json routing; \
	  echo $$last > $$results/$$next/antenna_from; \
	  for dir in results logs reports objects; do \
	    if [ -d $(T)/$$dir/ihp-sg13g2/puv_top/$$next ]; then ln -sfn $$next $(T)/$$dir/ihp-sg13g2/puv_top/eco; fi; \
	  done; \
	  echo "ECO: the variant eco is $$next"
	touch $@

eco-top: $(T)/antenna.done

synth-top: $(T)/synth.done
floorplan-top: $(T)/floorplan.done
place-top: $(T)/place.done
cts-top: $(T)/cts.done
grt-top: $(T)/grt.done
route-top: $(T)/route.done
final-top: $(T)/final.done

# Flow checks on each placed level in every mode: a constraint that matches nothing, an
# unconstrained endpoint, an illegal macro or an unconnected supply fails the target.
define flow_check
	mkdir -p $(BUILD)/$(1)/checks
	CHECK_DB=$(2) CHECK_SDC=constraints/$(1)/$(3).sdc CHECK_LIBS="$(4)" CHECK_OUT=$(BUILD)/$(1)/checks/$(3) \
	  $(OPENROAD) flow/lib/checks.tcl > $(BUILD)/$(1)/checks/$(3).log 2>&1 \
	  || { grep -A8 "FAIL\|Error" $(BUILD)/$(1)/checks/$(3).log | head -60; exit 1; }
	grep "Flow checks" $(BUILD)/$(1)/checks/$(3).log

endef

flow-checks-quadrant: $(Q)/place.done
	$(foreach mode,$(MODES),$(call flow_check,puv_quadrant,$(Q_RESULTS)/3_place.odb,$(mode),$(CELLS_slow) $(SRAM_slow)))

flow-checks-top: $(T)/place.done
	$(foreach mode,$(MODES),$(call flow_check,puv_top,$(T_RESULTS)/3_place.odb,$(mode),$(CELLS_slow) $(Q)/views/puv_quadrant_slow.lib))

# floorplan and scan targets
floorplan-check-quadrant: $(Q)/place.done
	CHECK_BLOCK=puv_quadrant CHECK_DB=$(Q_RESULTS)/3_place.odb CHECK_CONFIG=flow/puv_quadrant/config.mk \
	  $(OPENROAD) scripts/check_floorplan.tcl | tee $(Q)/floorplan_check.log

floorplan-check-top: $(T)/place.done
	CHECK_BLOCK=puv_top CHECK_DB=$(T_RESULTS)/3_place.odb CHECK_CONFIG=flow/puv_top/config.mk \
	  $(OPENROAD) scripts/check_floorplan.tcl | tee $(T)/floorplan_check.log

floorplan-check: floorplan-check-quadrant floorplan-check-top

# the same targets on the final layouts, where utilization is judged as the plan defines it
floorplan-check-final: $(Q)/eco.done $(T)/antenna.done
	CHECK_STAGE=final CHECK_BLOCK=puv_quadrant CHECK_DB=$(Q_ECO)/6_final.odb CHECK_CONFIG=flow/puv_quadrant/config.mk \
	  $(OPENROAD) scripts/check_floorplan.tcl | tee $(Q)/floorplan_check_final.log
	CHECK_STAGE=final CHECK_BLOCK=puv_top CHECK_DB=$(T_ECO)/6_final.odb CHECK_CONFIG=flow/puv_top/config.mk \
	  $(OPENROAD) scripts/check_floorplan.tcl | tee $(T)/floorplan_check_final.log

# The check must catch a quadrant whose A1 SRAM is mirrored away from its pin channel.
floorplan-check-fails: $(Q)/place.done
	if CHECK_BLOCK=puv_quadrant CHECK_DB=$(Q_RESULTS)/3_place.odb CHECK_CONFIG=flow/puv_quadrant/config.mk \
	  CHECK_PATCH=tests/cases/quadrant_mirrored_sram.tcl $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(Q)/floorplan_check_fails.log 2>&1; then \
	  echo "the floorplan check passed a mirrored SRAM"; exit 1; fi
	grep "FAIL orientation" $(Q)/floorplan_check_fails.log

# The quadrant's supply feed points for sign-off, where the top's TopMetal2 straps cross its
# TopMetal1 pins. The output is committed; rerun after a change to either grid or outline.
quadrant-feeds: $(T)/floorplan.done
	FEEDS_TOP=$(T_RESULTS)/2_floorplan.odb FEEDS_OUT=signoff/puv_quadrant.feeds.toml \
	  $(OPENROAD) scripts/quadrant_feeds.tcl

# CI: the quadrant through placement, its flow checks and its floorplan check
ci-flow: flow-checks-quadrant floorplan-check-quadrant floorplan-check-fails

# cell counts at first synthesis, with and without the buffers and ties that synthesis leaves
cell-counts: $(BUILD)/cell_counts.txt
$(BUILD)/cell_counts.txt: $(Q)/synth.done $(T)/synth.done
	{ printf "%-14s %8s %8s %6s %13s %8s %6s\n" level cells buffers ties without_both flops gates; \
	  for level in puv_quadrant puv_top; do \
	    awk -v level=$$level '$$3 ~ /^sg13g2_/ { cells += $$1 } $$3 ~ /^sg13g2_buf_/ { buffers += $$1 } \
	      $$3 ~ /^sg13g2_tie/ { ties += $$1 } $$3 ~ /^sg13g2_(s?df|dll|dlh)/ { flops += $$1 } $$3 ~ /gcp_/ { gates += $$1 } \
	      END { printf "%-14s %8d %8d %6d %13d %8d %6d\n", level, cells, buffers, ties, cells - buffers - ties, flops, gates }' \
	      $(BUILD)/$$level/reports/ihp-sg13g2/$$level/base/synth_stat.txt; \
	  done; } > $@
	cat $@

# placed timing at the slow corner in functional mode
timing: $(Q)/place.done $(T)/place.done
	REPORT_DB=$(Q_RESULTS)/3_place.odb REPORT_SDC=constraints/puv_quadrant/func.sdc REPORT_LIBS="$(CELLS_slow) $(SRAM_slow)" \
	  REPORT_OUT=$(Q)/timing_func_slow.rpt $(OPENROAD) flow/lib/report.tcl > $(Q)/timing.log 2>&1
	REPORT_DB=$(T_RESULTS)/3_place.odb REPORT_SDC=constraints/puv_top/func.sdc \
	  REPORT_LIBS="$(CELLS_slow) $(Q)/views/puv_quadrant_slow.lib" \
	  REPORT_OUT=$(T)/timing_func_slow.rpt $(OPENROAD) flow/lib/report.tcl > $(T)/timing.log 2>&1
	head -4 $(Q)/timing_func_slow.rpt $(T)/timing_func_slow.rpt

# pictures of the routed levels, from their final DEF
define picture
	klayout -zz -r flow/lib/picture.py -rd layout=$(2) -rd lefs="$(3)" -rd macros="$(4)" \
	  -rd png=$(BUILD)/$(1)_routed.png -rd width=800
endef

pictures: $(Q)/eco.done $(T)/antenna.done
	$(call picture,puv_quadrant,$(Q_ECO)/6_final.def,$(LEFS) $(SRAM_DIR)/lef/$(SRAM).lef,$(SRAM))
	$(call picture,puv_top,$(T_ECO)/6_final.def,$(LEFS) $(Q)/views/puv_quadrant.lef,puv_quadrant)

FORCE:

# continuous integration and the protocol models
include $(sort $(wildcard mk/*.mk))
include model/model.mk

# Metal4 area at the quadrant's wire piece (1022.30, 2.79) in every placed copy, through the whole
# hierarchy: the kit's extra rules (M4.d) flag it in sign-off's copy of the top, which keeps the
# quadrant's metal there without its via landing (runs/closure.rst, "Seventh closure pass").
METAL_AREA_POINT := puv_quadrant 1022.40 3.00
.PHONY: metal-area-top metal-area-fails
metal-area-top: $(Q)/eco.done $(T)/antenna.done
	$(PYTHON_EXE) scripts/metal_area_at.py $(Q_ECO)/6_final.gds $(METAL_AREA_POINT)
	$(PYTHON_EXE) scripts/metal_area_at.py $(T_ECO)/6_final.gds $(METAL_AREA_POINT)

# Antenna ratios in the top's GDS with the strict copy of the kit's antenna deck, which gives a
# driver no credit: the kit's deck credits a quadrant's driver that reaches its pin only through
# a higher metal ('signoff help closing'; scripts/antenna_strict.py). About 40 minutes.
ANTENNA_DECK_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_OUT := $(BUILD)/antenna
ANTENNA_THREADS ?= 4
.PHONY: antenna-strict-top antenna-strict-fails
antenna-strict-top: $(T)/antenna.done
	mkdir -p $(ANTENNA_OUT)
	sh scripts/antenna_strict_deck.sh $(ANTENNA_DECK_DIR) $(ANTENNA_OUT)/strict.drc
	rm -f $(ANTENNA_OUT)/puv_top.lyrdb
	klayout -b -r $(ANTENNA_OUT)/strict.drc -rd input=$(abspath $(T_ECO)/6_final.gds) -rd topcell=puv_top \
	  -rd threads=$(ANTENNA_THREADS) -rd report=$(abspath $(ANTENNA_OUT)/puv_top.lyrdb) > $(ANTENNA_OUT)/puv_top.log 2>&1
	$(PYTHON_EXE) scripts/antenna_strict.py $(ANTENNA_OUT)/puv_top.lyrdb

# The summary must fail on a report with a gate over the bar, and on one without antenna items.
antenna-strict-fails: scripts/antenna_strict.py tests/cases/antenna_report.py
	mkdir -p build/cases
	$(PYTHON_EXE) tests/cases/antenna_report.py build/cases/antenna_over.lyrdb 221.6
	$(PYTHON_EXE) tests/cases/antenna_report.py build/cases/antenna_within.lyrdb 218.6
	$(PYTHON_EXE) tests/cases/antenna_report.py build/cases/antenna_empty.lyrdb none
	$(PYTHON_EXE) scripts/antenna_strict.py build/cases/antenna_within.lyrdb
	if $(PYTHON_EXE) scripts/antenna_strict.py build/cases/antenna_over.lyrdb; then \
	  echo "antenna-strict-fails: a gate at 221.6 passed"; exit 1; fi
	if $(PYTHON_EXE) scripts/antenna_strict.py build/cases/antenna_empty.lyrdb; then \
	  echo "antenna-strict-fails: a report without antenna items passed"; exit 1; fi
	@echo "antenna-strict-fails: PASS (a gate over the bar and an empty report fail)"

# The check must fail on the wire piece alone (0.114 um2).
metal-area-fails: scripts/metal_area_at.py tests/cases/metal_area_isolated.py
	mkdir -p build/cases
	$(PYTHON_EXE) tests/cases/metal_area_isolated.py build/cases/metal_area_isolated.gds
	if $(PYTHON_EXE) scripts/metal_area_at.py build/cases/metal_area_isolated.gds $(METAL_AREA_POINT) \
	  > build/cases/metal_area_isolated.log; then echo "the area check passed an isolated wire piece"; exit 1; fi
	grep "^FAIL puv_quadrant at 0,0: 50/0 polygon at (1022.400, 3.000) 0.1140 um2" build/cases/metal_area_isolated.log
