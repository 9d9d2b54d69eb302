# hand-off views
# included by the Makefile after the flow and sign-off targets. The views are made from the final
# database, GDS and SPEF that make signoff leaves in RESULTS_DIR. They name those files in their
# recipes and not as prerequisites, so that packing the views never starts a flow stage.
HANDOFF_DIR ?= build/handoff
HANDOFF := $(abspath $(HANDOFF_DIR))
HANDOFF_LOGS := $(HANDOFF)/logs
FINAL_FILES := 6_final.odb 6_final.gds 6_final_slow.spef 6_final_fast.spef

.PHONY: handoff handoff-inputs handoff-gds handoff-netlist handoff-lef handoff-liberty handoff-read-back
.PHONY: handoff-spef handoff-sdc handoff-pin-order handoff-rules fault-liberty-derates
.PHONY: handoff-liberty-ss handoff-liberty-ff handoff-sdc-func handoff-sdc-shift integration-notes
.PHONY: handoff-reset-endpoints handoff-reset-endpoints-func handoff-reset-endpoints-shift fault-reset-endpoints

handoff: handoff-gds handoff-netlist handoff-lef handoff-liberty handoff-spef handoff-sdc \
  handoff-pin-order handoff-rules handoff-reset-endpoints handoff-read-back fault-liberty-derates \
  fault-reset-endpoints

handoff-inputs:
	@mkdir -p $(HANDOFF_LOGS)
	@for file in $(addprefix $(RESULTS_DIR)/,$(FINAL_FILES)); do \
	  test -s $$file || { echo "missing $$file, which make signoff writes"; exit 1; }; \
	done

# gds
# the final stage streams the routed database with its fill and tap cells and the kit's layouts.
handoff-gds: handoff-inputs
	cp $(RESULTS_DIR)/6_final.gds $(HANDOFF)/$(DESIGN_NAME).gds

# scan netlist, with and without supply pins, and the traced chains
handoff-netlist: handoff-inputs
	HANDOFF_DIR=$(HANDOFF) $(OPENROAD) flow/handoff/netlist.tcl 2>&1 | tee $(HANDOFF_LOGS)/netlist.log

# lef abstract
handoff-lef: handoff-inputs
	HANDOFF_DIR=$(HANDOFF) $(OPENROAD) flow/handoff/abstract.tcl 2>&1 | tee $(HANDOFF_LOGS)/abstract.log

# liberty, one corner a session
handoff-liberty: handoff-liberty-ss handoff-liberty-ff
handoff-liberty-ss handoff-liberty-ff: handoff-liberty-%: handoff-inputs
	CORNER=$* HANDOFF_DIR=$(HANDOFF) $(OPENROAD) flow/handoff/liberty.tcl 2>&1 \
	  | tee $(HANDOFF_LOGS)/liberty_$*.log

handoff-read-back: handoff-lef handoff-liberty
	HANDOFF_DIR=$(HANDOFF) $(OPENROAD) flow/handoff/read_back.tcl 2>&1 | tee $(HANDOFF_LOGS)/read_back.log

# reset endpoints
# every pin that each reset port reaches in each mode, with its checks and whether the reset bound
# covers it
handoff-reset-endpoints: handoff-reset-endpoints-func handoff-reset-endpoints-shift
handoff-reset-endpoints-func handoff-reset-endpoints-shift: handoff-reset-endpoints-%: handoff-inputs
	MODE=$* HANDOFF_DIR=$(HANDOFF) $(OPENROAD) flow/handoff/reset_endpoints.tcl 2>&1 \
	  | tee $(HANDOFF_LOGS)/reset_endpoints_$*.log

# a slow-corner model written without the derates must fail the read-back's bound
HANDOFF_FAULTS := $(HANDOFF)/faults
fault-liberty-derates: handoff-read-back
	mkdir -p $(HANDOFF_FAULTS)/liberty
	cp $(HANDOFF)/rebinner.lef $(HANDOFF)/rebinner_ff.lib $(HANDOFF)/ports_ss.rpt $(HANDOFF)/ports_ff.rpt \
	  $(HANDOFF_FAULTS)/liberty/
	BAD_LIB=$(HANDOFF_FAULTS)/liberty/rebinner_ss.lib $(OPENROAD) tests/cases/model_without_derates.tcl \
	  > $(HANDOFF_FAULTS)/liberty_bad.log 2>&1
	! HANDOFF_DIR=$(HANDOFF_FAULTS)/liberty $(OPENROAD) flow/handoff/read_back.tcl > $(HANDOFF_FAULTS)/read_back_bad.log 2>&1
	grep -q 'derated port checks more than 0.25 ns optimistic' $(HANDOFF_FAULTS)/read_back_bad.log
	grep -E '^  (in|ring)_[a-z_]+(\[[0-9]+\])? ss setup ' $(HANDOFF_FAULTS)/liberty/read_back.rpt \
	  | cut -d' ' -f3 | sort > $(HANDOFF_FAULTS)/over_bound.txt
	# a port that the block's own views already put over the bound does not count for the fault
	{ grep -E '^  [a-z_]+(\[[0-9]+\])? ss setup ' $(HANDOFF)/read_back.rpt || true; } | cut -d' ' -f3 | sort \
	  | comm -23 $(HANDOFF_FAULTS)/over_bound.txt - | grep .
	@echo "PASS fault liberty derates: a slow-corner model written without the derates fails the read-back"
	# the good slow-corner model with the ring_rst_n arc 0.5 ns too easy must fail the read-back on that
	# port alone
	mkdir -p $(HANDOFF_FAULTS)/reset_arc
	cp $(HANDOFF)/rebinner.lef $(HANDOFF)/rebinner_ff.lib $(HANDOFF)/ports_ss.rpt $(HANDOFF)/ports_ff.rpt \
	  $(HANDOFF_FAULTS)/reset_arc/
	GOOD_LIB=$(HANDOFF)/rebinner_ss.lib BAD_LIB=$(HANDOFF_FAULTS)/reset_arc/rebinner_ss.lib \
	  $(OPENROAD) tests/cases/model_reset_arc_easy.tcl > $(HANDOFF_FAULTS)/reset_arc_bad.log 2>&1
	! HANDOFF_DIR=$(HANDOFF_FAULTS)/reset_arc $(OPENROAD) flow/handoff/read_back.tcl \
	  > $(HANDOFF_FAULTS)/read_back_reset_arc.log 2>&1
	grep -q 'derated port checks more than 0.25 ns optimistic' $(HANDOFF_FAULTS)/read_back_reset_arc.log
	grep -E '^  [a-z_]+(\[[0-9]+\])? (ss|ff) (setup|hold) ' $(HANDOFF_FAULTS)/reset_arc/read_back.rpt \
	  | cut -d' ' -f3-5 | sort > $(HANDOFF_FAULTS)/reset_arc_over_bound.txt
	{ grep -E '^  [a-z_]+(\[[0-9]+\])? (ss|ff) (setup|hold) ' $(HANDOFF)/read_back.rpt || true; } \
	  | cut -d' ' -f3-5 | sort | comm -23 $(HANDOFF_FAULTS)/reset_arc_over_bound.txt - \
	  > $(HANDOFF_FAULTS)/reset_arc_new.txt
	test "$$(cat $(HANDOFF_FAULTS)/reset_arc_new.txt)" = "ring_rst_n ss setup"
	@echo "PASS fault liberty reset arc: a ring_rst_n arc 0.5 ns too easy fails the read-back on ring_rst_n alone"

# a reset bound made a false path, and func with test_mode at 1, must each fail the endpoint check
RESET_FAULTS := $(HANDOFF_FAULTS)/reset_endpoints
fault-reset-endpoints: handoff-reset-endpoints-func
	mkdir -p $(RESET_FAULTS)
	sed 's/^set_max_delay -ignore_clock_latency 10.0 -from \[get_ports ring_rst_n\]$$/set_false_path -from [get_ports ring_rst_n]/' \
	  constraints/func.sdc > $(RESET_FAULTS)/unbounded.sdc
	! cmp -s constraints/func.sdc $(RESET_FAULTS)/unbounded.sdc
	! MODE=func RESET_SDC=$(RESET_FAULTS)/unbounded.sdc HANDOFF_DIR=$(RESET_FAULTS)/unbounded \
	  $(OPENROAD) flow/handoff/reset_endpoints.tcl > $(RESET_FAULTS)/unbounded.log 2>&1
	grep -q '^ring_rst_n reaches .*/RESET_B (recovery/removal) outside its bound$$' $(RESET_FAULTS)/unbounded.log
	sed 's/^  set_case_analysis 0 \[get_ports {scan_en test_mode}\]$$/  set_case_analysis 0 [get_ports scan_en]\n  set_case_analysis 1 [get_ports test_mode]/' \
	  constraints/func.sdc > $(RESET_FAULTS)/bypass.sdc
	! cmp -s constraints/func.sdc $(RESET_FAULTS)/bypass.sdc
	! MODE=func RESET_SDC=$(RESET_FAULTS)/bypass.sdc HANDOFF_DIR=$(RESET_FAULTS)/bypass \
	  $(OPENROAD) flow/handoff/reset_endpoints.tcl > $(RESET_FAULTS)/bypass.log 2>&1
	grep -q 'is not a recovery check$$' $(RESET_FAULTS)/bypass.log
	@echo "PASS fault reset endpoints: an unbounded reset and the bypass in func both fail the endpoint check"

# parasitics of the final stage's extraction
handoff-spef: handoff-inputs
	cp $(RESULTS_DIR)/6_final_slow.spef $(HANDOFF)/$(DESIGN_NAME)_ss.spef
	cp $(RESULTS_DIR)/6_final_fast.spef $(HANDOFF)/$(DESIGN_NAME)_ff.spef

# constraints by mode, written out against the routed block
handoff-sdc: handoff-sdc-func handoff-sdc-shift
handoff-sdc-func handoff-sdc-shift: handoff-sdc-%: handoff-inputs
	MODE=$* HANDOFF_DIR=$(HANDOFF) $(OPENROAD) flow/handoff/constraints.tcl 2>&1 | tee $(HANDOFF_LOGS)/sdc_$*.log

handoff-pin-order: handoff-inputs
	cp constraints/pin_order.csv $(HANDOFF)/$(DESIGN_NAME)_pin_order.csv

# rule check
# the report goes out with its verdict, pass or fail. A report without a verdict line means that the
# check did not run to the end, and fails the target.
handoff-rules: handoff-inputs
	mkdir -p $(HANDOFF)/rule_check
	cp scripts/check_manufacturability.tcl scripts/reserved_tracks.tcl $(HANDOFF)/rule_check/
	ODB=$(RESULTS_DIR)/6_final.odb $(OPENROAD) scripts/check_manufacturability.tcl \
	  > $(HANDOFF)/rule_check/manufacturability.rpt 2>&1 || true
	grep '^offenders:' $(HANDOFF)/rule_check/manufacturability.rpt
	grep -E '^(PASS|FAIL) manufacturability$$' $(HANDOFF)/rule_check/manufacturability.rpt

# integration notes
# the scan shift figures exist only in the log of make signoff, so RUN_LOG must name it. The pin
# moves are read against the pin order of PREVIOUS_RELEASE.
PREVIOUS_RELEASE ?= release-3.2
RELEASE_COMMIT ?= $(shell git rev-parse --short=7 HEAD)
integration-notes:
	test -s "$(RUN_LOG)" || { echo "RUN_LOG must name the log of make signoff"; exit 1; }
	git show $(PREVIOUS_RELEASE):constraints/pin_order.csv > $(HANDOFF)/previous_pin_order.csv
	sh scripts/integration/figures.sh $(abspath $(FLOW_DIR)) $(HANDOFF) $(CURDIR) \
	  $(HANDOFF)/previous_pin_order.csv $(HANDOFF)/integration_figures $(abspath $(RUN_LOG))
	python3 scripts/integration/fill_figures.py $(HANDOFF)/integration_figures.json doc/integration.rst.in \
	  doc/integration.rst release_commit=$(RELEASE_COMMIT)
	python3 -m docutils --halt=warning doc/integration.rst /dev/null
