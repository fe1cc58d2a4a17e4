# Flat timing of puv_top with its four quadrants, and the share of flops behind clock gates

TIMING_DIR := build/timing
TIMING_STA := sta -no_init -no_splash -threads 1 -exit
TIMING_OPENROAD := PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -no_splash -threads 2 -exit

.PHONY: flat-timing flat-timing-placed flat-timing-fails clock-gating clock-gating-synth \
	clock-gating-fails

# inputs: each level's final netlist and its extraction at each corner, as the whole sign-off
# run of that level wrote them (the flow's own SPEF names nets that its netlist leaves out)
FLAT_TOP_NETLIST ?= build/signoff/puv_top/layout/final.v
FLAT_QUADRANT_NETLIST ?= build/signoff/puv_quadrant/layout/final.v
FLAT_TOP_SPEF_slow ?= build/signoff/puv_top/parasitics/slow_1p08V_125C.spef
FLAT_TOP_SPEF_fast ?= build/signoff/puv_top/parasitics/fast_1p32V_m40C.spef
FLAT_QUADRANT_SPEF_slow ?= build/signoff/puv_quadrant/parasitics/slow_1p08V_125C.spef
FLAT_QUADRANT_SPEF_fast ?= build/signoff/puv_quadrant/parasitics/fast_1p32V_m40C.spef
FLAT_SDC_DIR ?= constraints/puv_top
FLAT_CLOCKS ?= propagated
FLAT_OUT ?= $(TIMING_DIR)/flat
FLAT_MODES := func mbist shift
FLAT_CORNERS := slow fast
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)-$(corner)))

# one sta session for each mode and corner
define flat_session
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(CELLS_$(2)) $(SRAM_$(2))" \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_QUADRANT_NETLIST=$(FLAT_QUADRANT_NETLIST) \
	  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) FLAT_QUADRANT_SPEF=$(FLAT_QUADRANT_SPEF_$(2)) \
	  FLAT_SDC=$(3) FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_PATHS=$(4).paths $(5) \
	  $(TIMING_STA) scripts/flat_timing.tcl > $(4).log 2>&1
endef

# A session that fails still leaves its log, so that every row reaches the table.
$(addprefix flat-session-,$(FLAT_SESSIONS)): flat-session-%:
	@mkdir -p $(FLAT_OUT)
	$(call flat_session,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(FLAT_SDC_DIR)/$(word 1,$(subst -, ,$*)).sdc,$(FLAT_OUT)/$*) || true

flat-timing:
	rm -f $(foreach session,$(FLAT_SESSIONS),$(FLAT_OUT)/$(session).log)
	$(MAKE) --no-print-directory -j2 $(addprefix flat-session-,$(FLAT_SESSIONS))
	@{ printf "%-6s %-5s %-18s %9s %10s %9s %10s\n" mode corner paths setup_ns setup_tns hold_ns hold_tns; \
	  for session in $(FLAT_SESSIONS); do grep -E "^$${session%-*} +$${session#*-} " $(FLAT_OUT)/$$session.log; done; \
	  echo; \
	  for session in $(FLAT_SESSIONS); do grep -h "^FAIL" $(FLAT_OUT)/$$session.log | head -8 | sed "s/^/$$session: /"; done; \
	  failed=""; \
	  for session in $(FLAT_SESSIONS); do \
	    grep -q "^Flat timing .*: PASS" $(FLAT_OUT)/$$session.log || failed="$$failed $$session"; \
	  done; \
	  if [ -z "$$failed" ]; then echo "Flat timing: PASS, $(words $(FLAT_SESSIONS)) sessions"; \
	  else echo "Flat timing: FAIL in$$failed"; fi; } | tee $(FLAT_OUT)/summary.txt
	@grep -q "^Flat timing: PASS" $(FLAT_OUT)/summary.txt

# Placed levels before the final files exist: netlists written from the placed databases and
# parasitics estimated from placement, with ideal clocks since neither level has a tree yet.
define flat_placed_export
read_liberty $(CELLS_slow)
read_liberty $(SRAM_slow)
read_db $$::env(EXPORT_DB)
source $(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $$::env(EXPORT_SPEF)
write_verilog $$::env(EXPORT_NETLIST)
endef

TIMING_PLACED := $(TIMING_DIR)/placed
flat-timing-placed: $(Q_RESULTS)/3_place.odb $(T_RESULTS)/3_place.odb
	mkdir -p $(TIMING_PLACED)
	$(file > $(TIMING_PLACED)/export.tcl,$(flat_placed_export))
	for level in puv_quadrant puv_top; do \
	  results=$(BUILD)/$$level/results/ihp-sg13g2/$$level/base; \
	  EXPORT_DB=$$results/3_place.odb EXPORT_SPEF=$(TIMING_PLACED)/$$level.spef EXPORT_NETLIST=$(TIMING_PLACED)/$$level.v \
	    $(TIMING_OPENROAD) $(TIMING_PLACED)/export.tcl > $(TIMING_PLACED)/$$level.log 2>&1 || exit 1; \
	done
	$(MAKE) --no-print-directory flat-timing FLAT_OUT=$(TIMING_PLACED)/flat FLAT_CLOCKS=ideal \
	  FLAT_TOP_NETLIST=$(TIMING_PLACED)/puv_top.v FLAT_QUADRANT_NETLIST=$(TIMING_PLACED)/puv_quadrant.v \
	  FLAT_TOP_SPEF=$(TIMING_PLACED)/puv_top.spef FLAT_QUADRANT_SPEF=$(TIMING_PLACED)/puv_quadrant.spef

# The check must fail on a quadrant left without parasitics, and on core_clk at 5 ns in shift
# mode, where the 40 ns shift clock otherwise leaves every path a wide setup margin.
TIMING_CASES := $(TIMING_DIR)/cases
flat-timing-fails:
	mkdir -p $(TIMING_CASES)
	tclsh tests/cases/flat_quadrant_spef_stripped.tcl $(FLAT_QUADRANT_SPEF_slow) $(TIMING_CASES)/quadrant_no_nets.spef
	if $(call flat_session,func,slow,$(FLAT_SDC_DIR)/func.sdc,$(TIMING_CASES)/missing_spef,\
	  FLAT_QUADRANT_SPEFS="u_quad3 $(TIMING_CASES)/quadrant_no_nets.spef"); then \
	  echo "flat timing passed a quadrant without parasitics"; exit 1; fi
	grep "^FAIL .* loaded nets have no parasitics" $(TIMING_CASES)/missing_spef.log
	tclsh tests/cases/flat_tight_clock.tcl $(FLAT_SDC_DIR)/shift.sdc $(TIMING_CASES)/shift_tight.sdc
	if $(call flat_session,shift,slow,$(TIMING_CASES)/shift_tight.sdc,$(TIMING_CASES)/tight_clock); then \
	  echo "flat timing passed core_clk at 5 ns"; exit 1; fi
	grep "^FAIL clock core_clk setup slack" $(TIMING_CASES)/tight_clock.log

# clock gating
# Flops behind clock gates, the specification's limit in percent
GATING_MIN_PCT := 92
GATING_TOP_NETLIST ?= $(FLAT_TOP_NETLIST)
GATING_QUADRANT_NETLIST ?= $(FLAT_QUADRANT_NETLIST)
# reset synchronisers and the register port's handshake synchronisers, by register name
GATING_SYNCHRONISERS := *u_reset_sync.* *u_core_reset.* *u_reg_reset.* *u_request_sync.* *u_ack_sync.*

define gating_check
	GATING_TOP=puv_top GATING_MIN_PCT=$(GATING_MIN_PCT) GATING_LIBS="$(CELLS_slow) $(SRAM_slow)" \
	  GATING_NETLISTS="$(1) $(2)" GATING_SYNCHRONISERS="$(GATING_SYNCHRONISERS)" \
	  $(TIMING_STA) scripts/clock_gating.tcl > $(3) 2>&1
endef

clock-gating:
	mkdir -p $(TIMING_DIR)
	$(call gating_check,$(GATING_TOP_NETLIST),$(GATING_QUADRANT_NETLIST),$(TIMING_DIR)/clock_gating.log) \
	  || { cat $(TIMING_DIR)/clock_gating.log; exit 1; }
	cat $(TIMING_DIR)/clock_gating.log

# early figure: the quadrant's synthesised netlist and the top's netlist from CI
clock-gating-synth:
	$(MAKE) --no-print-directory clock-gating GATING_TOP_NETLIST=$(CI)/top_netlist/puv_top.v \
	  GATING_QUADRANT_NETLIST=$(Q_RESULTS)/1_2_yosys.v

# The check must fail on a quadrant whose histogram count gate is bypassed.
clock-gating-fails:
	mkdir -p $(TIMING_CASES)
	tclsh tests/cases/gating_bypassed_gate.tcl $(GATING_QUADRANT_NETLIST) $(TIMING_CASES)/quadrant_bypassed.v
	if $(call gating_check,$(GATING_TOP_NETLIST),$(TIMING_CASES)/quadrant_bypassed.v,$(TIMING_CASES)/clock_gating.log); then \
	  echo "the clock-gating check passed a bypassed gate"; exit 1; fi
	grep "^Clock gating: FAIL, " $(TIMING_CASES)/clock_gating.log

# Correlation of the flow's parasitic estimates with sign-off's extraction, on the quadrant's
# routed database before its ECO: slack of every endpoint and wire capacitance of the nets with
# the 200 worst slews, after the tree (placement estimate), at global route and routed
CORR_DIR := build/timing/correlation
CORR_Q_RESULTS ?= $(Q_RESULTS)
CORR_ENV = PUV_ROOT=$(PUV_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) CORR_SDC=constraints/puv_quadrant/flow.sdc \
	CORR_LIBS="$(CELLS_slow) $(SRAM_slow)" MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	CORR_ROUTE_TCL=flow/puv_quadrant/route.tcl

.PHONY: correlation
correlation: $(CORR_Q_RESULTS)/6_final.odb
	rm -rf $(CORR_DIR) && mkdir -p $(CORR_DIR)
	signoff run signoff/puv_quadrant.toml -D variant=base --only parasitics --out $(CORR_DIR)/signoff
	$(CORR_ENV) CORR_DB=$(CORR_Q_RESULTS)/6_final.odb CORR_RC=spef \
	  CORR_SPEF=$(CORR_DIR)/signoff/parasitics/slow_1p08V_125C.spef CORR_OUT=$(CORR_DIR)/signoff \
	  $(TIMING_OPENROAD) scripts/correlate.tcl > $(CORR_DIR)/signoff.log 2>&1
	cut -f1 $(CORR_DIR)/signoff.nets.tsv > $(CORR_DIR)/nets.txt
	$(CORR_ENV) CORR_DB=$(CORR_Q_RESULTS)/4_cts.odb CORR_RC=place CORR_NETS=$(CORR_DIR)/nets.txt \
	  CORR_OUT=$(CORR_DIR)/cts $(TIMING_OPENROAD) scripts/correlate.tcl > $(CORR_DIR)/cts.log 2>&1
	$(CORR_ENV) CORR_DB=$(CORR_Q_RESULTS)/5_1_grt.odb CORR_RC=grt CORR_NETS=$(CORR_DIR)/nets.txt \
	  CORR_OUT=$(CORR_DIR)/grt $(TIMING_OPENROAD) scripts/correlate.tcl > $(CORR_DIR)/grt.log 2>&1
	python3 scripts/correlation_table.py $(CORR_DIR) signoff cts grt

# The top's clock tree after its tree stage: quadrant clock pins against the top's registers,
# the registers' spread and the clock buffers (scripts/clock_tree_report.tcl), at slow on
# placement estimates. CLOCK_TREE_DB names another tree stage's database to compare.
CLOCK_TREE_DB ?= $(T_RESULTS)/4_cts.odb
.PHONY: clock-tree-report
clock-tree-report:
	mkdir -p $(TIMING_DIR)
	DB=$(CLOCK_TREE_DB) SDC=$(basename $(CLOCK_TREE_DB)).sdc VIEWS=$(Q)/views \
	  $(TIMING_OPENROAD) scripts/clock_tree_report.tcl > $(TIMING_DIR)/clock_tree.log 2>&1 \
	  || { tail -20 $(TIMING_DIR)/clock_tree.log; exit 1; }
	grep -E "^(quadrant|top|clock buffers)|^(Clock|Total) " $(TIMING_DIR)/clock_tree.log
