# testbench and model cases at every tap count
BENCH_TAPS := 2 3 4
BENCH_CASES := tests/cases/model_case
BENCH_SEED := 1
BENCH_DIR ?= build/bench_taps
# folder the runs start in, which holds tests/cases
BENCH_ROOT ?= $(CURDIR)
BENCH_JOBS ?= 4
BENCH_RUNS ?= model workload gaps latency_tables clamp load_during_traffic

BENCH_DESIGN := $(shell python3 -c 'import json; design = json.load(open("design.json")); \
  print(design["defines"]["REBINNER_TAPS"], design["clocks"][0]["period_ns"], " ".join(design["files"]))')
BENCH_BUILD_TAPS := $(word 1,$(BENCH_DESIGN))
BENCH_PERIOD_NS := $(word 2,$(BENCH_DESIGN))
BENCH_RTL := $(wordlist 3,$(words $(BENCH_DESIGN)),$(BENCH_DESIGN))

# the signoff bench runs at the build's tap count, and bench-taps at the others
BENCH_OTHER_TAPS := $(filter-out $(BENCH_BUILD_TAPS),$(BENCH_TAPS))

BENCH_KIT := $(PDK_ROOT)/sky130A/libs.ref
BENCH_CELLS := $(BENCH_KIT)/sky130_fd_sc_hd/verilog/primitives.v $(BENCH_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
BENCH_SRAMS := $(addprefix $(BENCH_DIR)/models/,sky130_sram_2kbyte_1rw1r_32x512_8.v sky130_sram_1kbyte_1rw1r_32x256_8.v)

.PHONY: bench-taps model-cases model-check
.PHONY: $(addprefix bench-taps-,$(BENCH_OTHER_TAPS)) $(addprefix model-check-,$(BENCH_TAPS))

# model cases
model-cases:
	for taps in $(BENCH_TAPS); do \
	  python3 model/rebinner_model.py vectors $(BENCH_CASES)/taps_$$taps --seed $(BENCH_SEED) --taps $$taps || exit 1; \
	done

model-check: $(addprefix model-check-,$(BENCH_TAPS))

$(addprefix model-check-,$(BENCH_TAPS)): model-check-%:
	python3 model/rebinner_model.py check $(BENCH_CASES)/taps_$* --taps $*

# sram models
# the kit's models print every access unless VERBOSE is 0
$(BENCH_DIR)/models/%.v: $(BENCH_KIT)/sky130_sram_macros/verilog/%.v
	mkdir -p $(@D)
	sed 's/VERBOSE *= *1/VERBOSE = 0/' $< > $@

# bench build
$(BENCH_DIR)/taps_%/obj/bench: $(BENCH_RTL) tb/rebinner_tb.sv design.json $(BENCH_CELLS) $(BENCH_SRAMS)
	test -n "$(BENCH_RTL)"
	mkdir -p $(BENCH_DIR)/taps_$*
	verilator --binary --timing --timescale 1ns/1ps -j $(BENCH_JOBS) \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -DREBINNER_TAPS=$* \
	  --top-module rebinner_tb --Mdir $(@D) -o bench \
	  $(BENCH_CELLS) $(BENCH_SRAMS) $(BENCH_RTL) tb/rebinner_tb.sv > $(BENCH_DIR)/taps_$*/build.log 2>&1 \
	  || { tail -n 20 $(BENCH_DIR)/taps_$*/build.log; exit 1; }

# bench runs
# a run passes when it exits with status 0, its last line apart from Verilator's report is
# BENCH PASS, and no line holds BENCH FAIL or error
bench-taps: $(addprefix bench-taps-,$(BENCH_OTHER_TAPS))

$(addprefix bench-taps-,$(BENCH_OTHER_TAPS)): bench-taps-%: $(BENCH_DIR)/taps_%/obj/bench
	@binary=$(abspath $<); failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(abspath $(BENCH_DIR))/taps_$*/$$run.log; \
	  status=0; \
	  (cd $(BENCH_ROOT) && $$binary +verilator+seed+1 +test=$$run +period_ns=$(BENCH_PERIOD_NS)) > $$log 2>&1 || status=$$?; \
	  last=$$(grep -v -e '^- ' -e '^$$' $$log | tail -n 1); \
	  seconds=$$(sed -n 's/.*walltime \([0-9.]*\) s.*/\1/p' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -i -e 'BENCH FAIL' -e 'error' $$log; then \
	    echo "PASS TAPS $* test=$$run ($$seconds s)"; \
	  else \
	    echo "FAIL TAPS $* test=$$run (exit $$status, last line '$$last'), see $$log"; \
	    grep -i -m 8 -e 'BENCH FAIL' -e 'error' $$log; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
