# Netlist simulations of both levels in Icarus: scan shift, four-state reset and MBIST, each
# with a bad input that it must fail on

NETLIST := build/netlist
NETLIST_OPENROAD := PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -threads 2 -exit
NETLIST_TIMEOUT := 1800
NETLIST_CELL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
NETLIST_SRAM_CORE := $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
NETLIST_MODELS := tb/netlist/cells.v $(NETLIST_CELL_DIR)/sg13g2_stdcell.v $(NETLIST_CELL_DIR)/sg13g2_udp.v \
	$(SRAM_DIR)/verilog/$(SRAM).v
NETLIST_Q := $(NETLIST)/puv_quadrant
NETLIST_T := $(NETLIST)/puv_top

.PHONY: netlist-checks netlist-checks-quadrant netlist-checks-top \
	netlist-scan-quadrant netlist-scan-top netlist-scan-swap-fails netlist-scan-break-fails \
	netlist-xcheck-quadrant netlist-xcheck-top netlist-xcheck-fails \
	netlist-mbist-top netlist-mbist-fails netlist-mbist-rtl

# A level's final netlist once the flow has written it, else its latest database. The newest
# file wins, so a final netlist that a later flow run has overtaken is not read. The targets
# depend on these files alone, so they run on whatever the flow has left.
NETLIST_STAGES := 6_final 5_route 5_1_grt 4_cts 3_place
newest = $(if $(1),$(firstword $(shell ls -t $(1))))
netlist_database = $(call newest,$(wildcard $(addprefix $(1)/,$(addsuffix .odb,$(NETLIST_STAGES)))))
netlist_source = $(call newest,$(wildcard $(1)/6_final.v) $(call netlist_database,$(1)))
# The ECO stage's final netlist and database come first where they exist.
Q_NETLIST_SOURCE := $(or $(wildcard $(Q_ECO)/6_final.v),$(call netlist_source,$(Q_RESULTS)))
T_NETLIST_SOURCE := $(or $(wildcard $(T_ECO)/6_final.v),$(call netlist_source,$(T_RESULTS)))
Q_NETLIST_DATABASE := $(or $(wildcard $(Q_ECO)/6_final.odb),$(call netlist_database,$(Q_RESULTS)))

# Netlist for Icarus: $(1) netlist or database, $(2) patch on the database, $(3) chain listing.
# Every flop instance is renamed to its delayed wrapper in tb/netlist/cells.v.
define sim_netlist
	@test -n "$(1)" || { echo "$@: the flow has left no netlist or database of this level"; exit 1; }
	mkdir -p $(@D)
	if [[ "$(1)" == *.v && -z "$(2)" ]]; then cp $(1) $@.raw; else \
	  NETLIST_DB=$(1) NETLIST_PATCH=$(2) NETLIST_CHAINS=$(3) NETLIST_OUT=$@.raw \
	    $(NETLIST_OPENROAD) tb/netlist/write_netlist.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }; fi
	sed -E 's/^ sg13g2_(s?df[a-z]+_[12]) / netlist_\1 /' $@.raw > $@
	rm $@.raw
	! grep -qE '^ sg13g2_s?df' $@
	echo "$(1)$(if $(2), with $(2))" > $@.source
endef

# A listing newer than the netlist's source comes from a flow run that has not finished.
define same_run
	@test ! $(1)/scan_chains.txt -nt $(2) || { echo "$(1)/scan_chains.txt is newer than $(2): the flow is still running"; exit 1; }
endef

# Icarus run: $(1) run folder, $(2) bench and options, $(3) files, the level's own netlist first
define netlist_run
	mkdir -p $(1)
	iverilog -g2012 -DFUNCTIONAL -Itb/netlist -o $(1)/sim.vvp -s $(2) $(3) \
	  -DSCAN_PORTS=$$(( $$(sed -n 's/^ input \[\([0-9]*\):0\] scan_in;/\1/p' $(firstword $(filter %netlist.v,$(3)))) + 1 )) \
	  > $(1)/compile.log 2>&1 \
	  || { grep -v "sorry: ifnone" $(1)/compile.log | head -20; exit 1; }
	start=$$(date +%s); timeout $(NETLIST_TIMEOUT) vvp -n $(1)/sim.vvp > $(1)/sim.log 2>&1; status=$$?; \
	  grep -v '\$$finish called' $(1)/sim.log | tail -n 40; \
	  for file in $(filter %netlist.v,$(3)); do echo "$$file from $$(cat $$file.source)"; done; \
	  echo "runtime $$(( $$(date +%s) - start )) s, vvp exit $$status, log $(1)/sim.log"; \
	  test $$status -eq 0
endef

# netlists and chain listings
$(NETLIST_Q)/netlist.v: $(Q_NETLIST_SOURCE) tb/netlist/write_netlist.tcl
	$(call sim_netlist,$(Q_NETLIST_SOURCE))

$(NETLIST_T)/netlist.v: $(T_NETLIST_SOURCE) tb/netlist/write_netlist.tcl
	$(call sim_netlist,$(T_NETLIST_SOURCE))

$(NETLIST_Q)/scan_chains.svh: $(Q_RESULTS)/scan_chains.txt tb/netlist/scan_probes.tcl
	mkdir -p $(@D)
	tclsh tb/netlist/scan_probes.tcl $@ $< dut 0

# Quadrant Q's chain k leaves the top at scan_in[4Q + k] and scan_out[4Q + k].
$(NETLIST_T)/scan_chains.svh: $(Q_RESULTS)/scan_chains.txt $(T_RESULTS)/scan_chains.txt tb/netlist/scan_probes.tcl
	mkdir -p $(@D)
	tclsh tb/netlist/scan_probes.tcl $@ $(Q_RESULTS)/scan_chains.txt dut.u_quad0 0 $(Q_RESULTS)/scan_chains.txt dut.u_quad1 4 \
	  $(Q_RESULTS)/scan_chains.txt dut.u_quad2 8 $(Q_RESULTS)/scan_chains.txt dut.u_quad3 12 $(T_RESULTS)/scan_chains.txt dut 0

# bad inputs
$(NETLIST_Q)/scan_swap/netlist.v: $(Q_NETLIST_DATABASE) tests/cases/netlist_scan_swap.tcl $(Q_RESULTS)/scan_chains.txt tb/netlist/write_netlist.tcl
	$(call sim_netlist,$(Q_NETLIST_DATABASE),tests/cases/netlist_scan_swap.tcl,$(Q_RESULTS)/scan_chains.txt)

$(NETLIST_Q)/scan_break/netlist.v: $(Q_NETLIST_DATABASE) tests/cases/netlist_scan_break.tcl $(Q_RESULTS)/scan_chains.txt tb/netlist/write_netlist.tcl
	$(call sim_netlist,$(Q_NETLIST_DATABASE),tests/cases/netlist_scan_break.tcl,$(Q_RESULTS)/scan_chains.txt)

$(NETLIST_Q)/no_reset/netlist.v: $(Q_NETLIST_DATABASE) tests/cases/netlist_xcheck_no_reset.tcl tb/netlist/write_netlist.tcl
	$(call sim_netlist,$(Q_NETLIST_DATABASE),tests/cases/netlist_xcheck_no_reset.tcl)

$(NETLIST)/stuck_bit/sram_core.v: $(NETLIST_SRAM_CORE) tests/cases/netlist_mbist_stuck_bit.sed
	mkdir -p $(@D)
	sed -f tests/cases/netlist_mbist_stuck_bit.sed $< > $@
	test $$(grep -c "P_FORCE_ERROR ? P_ERROR_PATTERN" $@) -eq 2

# scan shift
netlist-scan-quadrant: $(NETLIST_Q)/netlist.v $(NETLIST_Q)/scan_chains.svh
	$(call same_run,$(Q_RESULTS),$(Q_NETLIST_SOURCE))
	$(call netlist_run,$(NETLIST_Q)/scan,netlist_scan_tb -I$(NETLIST_Q),tb/netlist/scan_tb.sv $< $(NETLIST_MODELS) $(NETLIST_SRAM_CORE))
	grep -q "^SCAN PASS" $(NETLIST_Q)/scan/sim.log

netlist-scan-top: $(NETLIST_T)/netlist.v $(NETLIST_Q)/netlist.v $(NETLIST_T)/scan_chains.svh
	$(call same_run,$(Q_RESULTS),$(Q_NETLIST_SOURCE))
	$(call same_run,$(T_RESULTS),$(T_NETLIST_SOURCE))
	$(call netlist_run,$(NETLIST_T)/scan,netlist_scan_tb -DNETLIST_TOP -I$(NETLIST_T),tb/netlist/scan_tb.sv \
	  $(NETLIST_T)/netlist.v $(NETLIST_Q)/netlist.v $(NETLIST_MODELS) $(NETLIST_SRAM_CORE))
	grep -q "^SCAN PASS" $(NETLIST_T)/scan/sim.log

# Two flops that trade places leave length and stream intact: only the flop contents may fail.
netlist-scan-swap-fails: $(NETLIST_Q)/scan_swap/netlist.v $(NETLIST_Q)/scan_chains.svh
	$(call same_run,$(Q_RESULTS),$(Q_NETLIST_DATABASE))
	$(call netlist_run,$(NETLIST_Q)/scan_swap,netlist_scan_tb -I$(NETLIST_Q),tb/netlist/scan_tb.sv $< $(NETLIST_MODELS) $(NETLIST_SRAM_CORE))
	grep -q "^SCAN FAIL .* 0 chains with a wrong length, 0 with wrong bits at scan_out, 1 with flops out of place" \
	  $(NETLIST_Q)/scan_swap/sim.log

netlist-scan-break-fails: $(NETLIST_Q)/scan_break/netlist.v $(NETLIST_Q)/scan_chains.svh
	$(call same_run,$(Q_RESULTS),$(Q_NETLIST_DATABASE))
	$(call netlist_run,$(NETLIST_Q)/scan_break,netlist_scan_tb -I$(NETLIST_Q),tb/netlist/scan_tb.sv $< $(NETLIST_MODELS) $(NETLIST_SRAM_CORE))
	grep -q "^SCAN FAIL .* 1 chains with a wrong length, 1 with wrong bits at scan_out" $(NETLIST_Q)/scan_break/sim.log

# four-state reset
netlist-xcheck-quadrant: $(NETLIST_Q)/netlist.v
	$(call netlist_run,$(NETLIST_Q)/xcheck,netlist_xcheck_tb,tb/netlist/xcheck_tb.sv $< $(NETLIST_MODELS) $(NETLIST_SRAM_CORE))
	grep -q "^XCHECK PASS" $(NETLIST_Q)/xcheck/sim.log

netlist-xcheck-top: $(NETLIST_T)/netlist.v $(NETLIST_Q)/netlist.v
	$(call netlist_run,$(NETLIST_T)/xcheck,netlist_xcheck_tb -DNETLIST_TOP,tb/netlist/xcheck_tb.sv \
	  $(NETLIST_T)/netlist.v $(NETLIST_Q)/netlist.v $(NETLIST_MODELS) $(NETLIST_SRAM_CORE))
	grep -q "^XCHECK PASS" $(NETLIST_T)/xcheck/sim.log

netlist-xcheck-fails: $(NETLIST_Q)/no_reset/netlist.v
	$(call netlist_run,$(NETLIST_Q)/no_reset,netlist_xcheck_tb,tb/netlist/xcheck_tb.sv $< $(NETLIST_MODELS) $(NETLIST_SRAM_CORE))
	grep -q "^mbist_fail unknown in" $(NETLIST_Q)/no_reset/sim.log
	grep -q "^XCHECK FAIL" $(NETLIST_Q)/no_reset/sim.log

# MBIST through the register port, with the kit's macro model
netlist-mbist-top: $(NETLIST_T)/netlist.v $(NETLIST_Q)/netlist.v
	$(call netlist_run,$(NETLIST_T)/mbist,netlist_mbist_tb,tb/netlist/mbist_tb.sv \
	  $(NETLIST_T)/netlist.v $(NETLIST_Q)/netlist.v $(NETLIST_MODELS) $(NETLIST_SRAM_CORE))
	grep -q "^MBIST PASS" $(NETLIST_T)/mbist/sim.log

netlist-mbist-fails: $(NETLIST_T)/netlist.v $(NETLIST_Q)/netlist.v $(NETLIST)/stuck_bit/sram_core.v tests/cases/netlist_mbist_stuck_bit.v
	$(call netlist_run,$(NETLIST_T)/stuck_bit,netlist_mbist_tb -s netlist_mbist_fault,tb/netlist/mbist_tb.sv \
	  tests/cases/netlist_mbist_stuck_bit.v $(NETLIST_T)/netlist.v $(NETLIST_Q)/netlist.v $(NETLIST_MODELS) \
	  $(NETLIST)/stuck_bit/sram_core.v)
	grep -q "^MBIST FAIL .*MBIST_FAIL 0040" $(NETLIST_T)/stuck_bit/sim.log

# The same bench on the RTL, in Verilator, which reads the RTL's packages
netlist-mbist-rtl:
	mkdir -p $(NETLIST)/rtl_mbist
	verilator --binary --timing -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  --timescale 1ns/1ps --build-jobs 2 --Mdir $(NETLIST)/rtl_mbist/obj -Itb/netlist --top-module netlist_mbist_tb \
	  -DSCAN_PORTS=$$(( $$(sed -n 's/.*logic *\[\([0-9]*\):0\] *scan_in,.*/\1/p' rtl/puv_top.sv) + 1 )) \
	  tb/netlist/mbist_tb.sv $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
	  $(NETLIST_CELL_DIR)/sg13g2_stdcell.v $(NETLIST_CELL_DIR)/sg13g2_udp.v $(SRAM_DIR)/verilog/$(SRAM).v $(NETLIST_SRAM_CORE) \
	  > $(NETLIST)/rtl_mbist/build.log 2>&1 || { grep -A3 "%Error" $(NETLIST)/rtl_mbist/build.log | head -20; exit 1; }
	$(NETLIST)/rtl_mbist/obj/Vnetlist_mbist_tb | tee $(NETLIST)/rtl_mbist/sim.log
	grep -q "^MBIST PASS" $(NETLIST)/rtl_mbist/sim.log

netlist-checks-quadrant: netlist-scan-quadrant netlist-xcheck-quadrant netlist-scan-swap-fails \
	netlist-scan-break-fails netlist-xcheck-fails
netlist-checks-top: netlist-scan-top netlist-xcheck-top netlist-mbist-top netlist-mbist-fails
netlist-checks: netlist-checks-quadrant netlist-checks-top
