# Hand-off views of both levels for chip integration, and the whole sign-off run

HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_OPENROAD := PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -threads 4 -exit
HANDOFF_LEVELS := puv_quadrant puv_top
HANDOFF_MODES := func mbist shift
HANDOFF_CORNERS := slow typ fast
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_typ := typ_1p20V_25C
SIGNOFF_CORNER_fast := fast_1p32V_m40C

# The ECO stage's layouts by default; HANDOFF_TOP_VARIANT=base takes the top's routed database
# before its ECO.
HANDOFF_QUADRANT_VARIANT ?= eco
HANDOFF_TOP_VARIANT ?= eco
HANDOFF_VARIANT_puv_quadrant := $(HANDOFF_QUADRANT_VARIANT)
HANDOFF_VARIANT_puv_top := $(HANDOFF_TOP_VARIANT)
HANDOFF_RESULTS_puv_quadrant := $(Q)/results/ihp-sg13g2/puv_quadrant/$(HANDOFF_QUADRANT_VARIANT)
HANDOFF_RESULTS_puv_top := $(T)/results/ihp-sg13g2/puv_top/$(HANDOFF_TOP_VARIANT)

# Parasitics are sign-off's extraction of each final database, from a run of sign-off's
# parasitics check in a folder of its own. HANDOFF_PARASITICS_<level> may name the parasitics
# folder of a whole sign-off run of the same database instead.
HANDOFF_PARASITICS_puv_quadrant ?= $(HANDOFF_WORK)/extraction/puv_quadrant/parasitics
HANDOFF_PARASITICS_puv_top ?= $(HANDOFF_WORK)/extraction/puv_top/parasitics

handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v .pg.v .def _scan.txt \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(SIGNOFF_CORNER_$(corner)).spef) \
	$(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level)))
TOP_VIEWS := puv_top.lef $(foreach corner,$(HANDOFF_CORNERS),puv_top_$(corner).lib)

.PHONY: handoff handoff-views handoff-scan-fails views-commit pin-table signoff release

handoff: eco-top
	$(MAKE) --no-print-directory handoff-views

handoff-views: $(HANDOFF_DIR)/MANIFEST

$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_FILES) scripts/handoff/manifest.sh
	scripts/handoff/manifest.sh $(HANDOFF_DIR) > $@.new
	mv $@.new $@
	cat $@

define handoff_level
# $(1): extraction, GDS, netlists and DEF, mode constraints and scan chains
$(HANDOFF_WORK)/extraction/$(1)/parasitics/slow_1p08V_125C.spef \
$(HANDOFF_WORK)/extraction/$(1)/parasitics/typ_1p20V_25C.spef \
$(HANDOFF_WORK)/extraction/$(1)/parasitics/fast_1p32V_m40C.spef &: $(HANDOFF_RESULTS_$(1))/6_final.odb
	signoff run signoff/$(1).toml -D variant=$(HANDOFF_VARIANT_$(1)) --only parasitics \
	  --out $(HANDOFF_WORK)/extraction/$(1)

$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF_DIR)/$(1)/$(1)_$(SIGNOFF_CORNER_$(corner)).spef: $(HANDOFF_PARASITICS_$(1))/$(SIGNOFF_CORNER_$(corner)).spef \
		$(HANDOFF_RESULTS_$(1))/6_final.odb
	@mkdir -p $$(@D)
	@test $$< -nt $(HANDOFF_RESULTS_$(1))/6_final.odb \
	  || { echo "$$< is older than $(HANDOFF_RESULTS_$(1))/6_final.odb"; exit 1; }
	cp $$< $$@
)

$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_RESULTS_$(1))/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1).pg.v $(HANDOFF_DIR)/$(1)/$(1).def &: \
		$(HANDOFF_RESULTS_$(1))/6_final.odb scripts/handoff/layout.tcl
	@mkdir -p $$(@D) $(HANDOFF_WORK)
	LAYOUT_DB=$$< LAYOUT_OUT=$(HANDOFF_DIR)/$(1)/$(1) LAYOUT_TOP=$(1) \
	  $(HANDOFF_OPENROAD) scripts/handoff/layout.tcl > $(HANDOFF_WORK)/$(1)_layout.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/$(1)_layout.log; exit 1; }

$(foreach mode,$(HANDOFF_MODES),
$(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc: constraints/$(1)/$(mode).sdc $(wildcard constraints/$(1)/*.sdc) scripts/handoff/inline_sdc.tcl
	@mkdir -p $$(@D)
	tclsh scripts/handoff/inline_sdc.tcl $$< $$@
)
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# A chain through a quadrant lists the quadrant's own flops, from its listing.
$(HANDOFF_DIR)/puv_quadrant/puv_quadrant_scan.txt: $(HANDOFF_RESULTS_puv_quadrant)/6_final.odb scripts/handoff/scan_chains.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	SCAN_DB=$< SCAN_OUT=$@ $(HANDOFF_OPENROAD) scripts/handoff/scan_chains.tcl > $(HANDOFF_WORK)/puv_quadrant_scan.log 2>&1 \
	  || { grep -B2 "FAIL\|Error" $(HANDOFF_WORK)/puv_quadrant_scan.log; rm -f $@; exit 1; }
	grep "^Scan chain" $(HANDOFF_WORK)/puv_quadrant_scan.log

$(HANDOFF_DIR)/puv_top/puv_top_scan.txt: $(HANDOFF_RESULTS_puv_top)/6_final.odb $(HANDOFF_DIR)/puv_quadrant/puv_quadrant_scan.txt \
		scripts/handoff/scan_chains.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	SCAN_DB=$< SCAN_OUT=$@ SCAN_BLOCKS="puv_quadrant $(HANDOFF_DIR)/puv_quadrant/puv_quadrant_scan.txt" \
	  $(HANDOFF_OPENROAD) scripts/handoff/scan_chains.tcl > $(HANDOFF_WORK)/puv_top_scan.log 2>&1 \
	  || { grep -B2 "FAIL\|Error" $(HANDOFF_WORK)/puv_top_scan.log; rm -f $@; exit 1; }
	grep "^Scan chain" $(HANDOFF_WORK)/puv_top_scan.log

# The tracer must stop at a chain whose scan input is left open in its middle.
handoff-scan-fails: $(HANDOFF_RESULTS_puv_quadrant)/6_final.odb $(Q_RESULTS)/scan_chains.txt scripts/handoff/scan_chains.tcl
	@mkdir -p $(HANDOFF_WORK)/cases
	if SCAN_DB=$< SCAN_OUT=$(HANDOFF_WORK)/cases/scan_break.txt SCAN_PATCH=tests/cases/netlist_scan_break.tcl \
	  NETLIST_CHAINS=$(Q_RESULTS)/scan_chains.txt $(HANDOFF_OPENROAD) scripts/handoff/scan_chains.tcl \
	  > $(HANDOFF_WORK)/cases/scan_break.log 2>&1; then \
	  echo "the scan tracer passed a broken chain"; exit 1; fi
	grep "^FAIL chain from scan_in\[2\]: 0 chain elements" $(HANDOFF_WORK)/cases/scan_break.log

# Views of the quadrant are the ones that the top was built and signed off on (views-quadrant).
# The top's Liberty views have the timing groups of each pin put in one order
# (scripts/handoff/lib_order.py): write_timing_model writes the two clocks' groups of scan_en in
# an order that changed between two builds of the same layout, and sign-off's rebuilt check
# compares the groups in their order.
# The top's are written here in the same way, one session a corner, from its implementation
# SDC without driving cells or derates and from the hand-off's parasitics of that corner.
define view_header
	{ printf '%s\n' '$(1) Generated by $(2) from the routed $(3). Do not edit.$(if $(4), $(4))'; cat $(5); } > $(6)
endef

$(HANDOFF_DIR)/puv_quadrant/puv_quadrant.lef: $(Q)/views/puv_quadrant.lef
	@mkdir -p $(@D)
	$(call view_header,#,make views-quadrant (flow/lib/views.tcl) for make handoff-views,puv_quadrant,,$<,$@)

define quadrant_view
$(HANDOFF_DIR)/puv_quadrant/puv_quadrant_$(1).lib: $(Q)/views/puv_quadrant_$(1).lib
	@mkdir -p $$(@D)
	$$(call view_header,/*,make views-quadrant (flow/lib/views.tcl) for make handoff-views,puv_quadrant at the $(1) corner,*/,$$<,$$@)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call quadrant_view,$(corner))))

define top_view
$(HANDOFF_DIR)/puv_top/puv_top_$(1).lib: $(HANDOFF_RESULTS_puv_top)/6_final.odb \
		$(HANDOFF_DIR)/puv_top/puv_top_$(SIGNOFF_CORNER_$(1)).spef $(Q)/views/puv_quadrant_$(1).lib \
		flow/lib/views.tcl $(wildcard constraints/puv_top/*.sdc) scripts/handoff/lib_order.py
	@mkdir -p $$(@D) $(HANDOFF_WORK)/views
	VIEW_CORNER=$(1) VIEW_LIBS="$(CELLS_$(1)) $(Q)/views/puv_quadrant_$(1).lib" VIEW_DB=$$< \
	  VIEW_SPEF=$(HANDOFF_DIR)/puv_top/puv_top_$(SIGNOFF_CORNER_$(1)).spef VIEW_SDC=constraints/puv_top/flow.sdc \
	  VIEW_OUT=$(HANDOFF_WORK)/views/puv_top_$(1) $(if $(filter slow,$(1)),VIEW_LEF=$(HANDOFF_WORK)/views/puv_top.lef) \
	  $(HANDOFF_OPENROAD) flow/lib/views.tcl > $(HANDOFF_WORK)/views/$(1).log 2>&1 \
	  || { grep -B2 -A4 "Error" $(HANDOFF_WORK)/views/$(1).log | head -20; exit 1; }
	python3 scripts/handoff/lib_order.py $(HANDOFF_WORK)/views/puv_top_$(1).lib $(HANDOFF_WORK)/views/puv_top_$(1).ordered.lib
	$$(call view_header,/*,make handoff-views (flow/lib/views.tcl and scripts/handoff/lib_order.py),puv_top at the $(1) corner,*/,$(HANDOFF_WORK)/views/puv_top_$(1).ordered.lib,$$@)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call top_view,$(corner))))

# The abstract comes from the slow corner's session.
$(HANDOFF_DIR)/puv_top/puv_top.lef: $(HANDOFF_DIR)/puv_top/puv_top_slow.lib
	$(call view_header,#,make handoff-views (flow/lib/views.tcl),puv_top,,$(HANDOFF_WORK)/views/puv_top.lef,$@)

# Committed copies of the top's views for integration, and the pin table of the integration
# notes from the same abstract. Sign-off's rebuilt check compares them with build/handoff.
views-commit: $(addprefix $(HANDOFF_DIR)/puv_top/,$(TOP_VIEWS))
	mkdir -p views/puv_top
	cp $^ views/puv_top/
	$(MAKE) --no-print-directory pin-table

PIN_TABLE_LEF ?= views/puv_top/puv_top.lef
pin-table:
	tclsh scripts/handoff/pin_table.tcl $(PIN_TABLE_LEF) doc/integration_pins.rst

# Whole sign-off from a clean checkout: every level built to its ECO, the hand-off that the
# top's rebuilt check reads, both levels' runs and then the project's own checks. Every step
# runs whatever failed before it, and the target fails at the end unless every level gives
# SIGNOFF PASS and every own check passes. Lines that call make stay apart from the sign-off
# runs, so that make -n prints those runs without starting them.
SIGNOFF_LOGS := build/signoff_logs
SIGNOFF_FAILED := $(SIGNOFF_LOGS)/failed
SIGNOFF_OWN_CHECKS := flat-timing clock-gating power-ratios ir-drop netlist-checks floorplan-check-final metal-area-top antenna-strict-top

signoff:
	mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_FAILED); \
	  $(MAKE) --no-print-directory eco-quadrant eco-top 2>&1 | tee $(SIGNOFF_LOGS)/build.log || echo build >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory handoff-views 2>&1 | tee $(SIGNOFF_LOGS)/handoff.log || echo handoff >> $(SIGNOFF_FAILED)
	signoff run signoff/puv_quadrant.toml --record 2>&1 | tee $(SIGNOFF_LOGS)/puv_quadrant.log; \
	  tail -n 1 $(SIGNOFF_LOGS)/puv_quadrant.log | grep -q "^SIGNOFF PASS" || echo puv_quadrant >> $(SIGNOFF_FAILED)
	signoff run signoff/puv_top.toml --record 2>&1 | tee $(SIGNOFF_LOGS)/puv_top.log; \
	  tail -n 1 $(SIGNOFF_LOGS)/puv_top.log | grep -q "^SIGNOFF PASS" || echo puv_top >> $(SIGNOFF_FAILED)
	for check in $(SIGNOFF_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check 2>&1 | tee $(SIGNOFF_LOGS)/$$check.log || echo $$check >> $(SIGNOFF_FAILED); \
	done
	@echo; echo "Verdicts"; \
	for level in $(HANDOFF_LEVELS); do printf "  %-22s %s\n" $$level "$$(tail -n 1 $(SIGNOFF_LOGS)/$$level.log)"; done; \
	for step in build handoff $(SIGNOFF_OWN_CHECKS); do \
	  printf "  %-22s %s\n" $$step "$$(grep -qx $$step $(SIGNOFF_FAILED) 2>/dev/null && echo FAIL || echo PASS)"; \
	done; \
	if [ -s $(SIGNOFF_FAILED) ]; then echo "make signoff: FAIL in $$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; exit 1; fi; \
	echo "make signoff: PASS"

# release bars of both levels, on the layouts that make signoff judged
release:
	@mkdir -p $(SIGNOFF_LOGS)
	@failed=""; \
	for level in $(HANDOFF_LEVELS); do \
	  signoff run signoff/$$level.toml --release 2>&1 | tee $(SIGNOFF_LOGS)/$$level.release.log || failed="$$failed $$level"; \
	done; \
	echo; for level in $(HANDOFF_LEVELS); do printf "  %-22s %s\n" $$level "$$(tail -n 1 $(SIGNOFF_LOGS)/$$level.release.log)"; done; \
	if [ -n "$$failed" ]; then echo "make release: FAIL in$$failed"; exit 1; fi
