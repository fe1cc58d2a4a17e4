# Continuous integration, the README's test command: the bench, its mutants and coverage at both
# levels, the quadrant's flow through placement with its checks, and the early sign-off runs.

CI := build/ci
CI_FLOW := $(CI)/flow
CI_Q_RESULTS := $(CI_FLOW)/puv_quadrant/results/ihp-sg13g2/puv_quadrant/base
SIGNOFF_CORES := 4

.PHONY: ci ci-function ci-layout ci-early-top

ci:
	$(MAKE) --no-print-directory -j2 ci-function ci-layout

ci-function:
	signoff run signoff/puv_quadrant.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) \
	  --out $(CI)/function/puv_quadrant
	signoff run signoff/puv_top.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) \
	  --out $(CI)/function/puv_top

ci-layout:
	$(MAKE) --no-print-directory BUILD=$(CI_FLOW) ci-flow
	signoff run signoff/puv_quadrant.toml --early $(CI_Q_RESULTS)/3_place.odb --out $(CI)/early/puv_quadrant
	$(MAKE) --no-print-directory ci-early-top

# The top is not placed in CI, so its early run reads a netlist synthesised with the
# quadrants as black boxes.
ci-early-top:
	mkdir -p $(CI)/top_netlist
	TMPDIR=/tmp PUV_TOP_FILES="$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")" \
	  PUV_NETLIST=$(CI)/top_netlist/puv_top.v yosys -q -l $(CI)/top_netlist/yosys.log -c flow/puv_top/synth_early.tcl
	signoff run signoff/puv_top.toml --early $(CI)/top_netlist/puv_top.v --out $(CI)/early/puv_top
