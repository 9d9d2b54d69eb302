CHECK_RESULTS ?= $(if $(RESULTS_DIR),$(RESULTS_DIR),build/flow/results)
CHECK_DIR ?= build/checks
CHECK_THREADS ?= 4
FINAL_ODB ?= $(CHECK_RESULTS)/6_final.odb
FINAL_GDS ?= $(CHECK_RESULTS)/6_final.gds
CLOCK_TREE_SPEF ?=
SCAN_NETLIST ?= $(CHECK_RESULTS)/6_final.v
SYNTH_NETLIST ?= $(CHECK_RESULTS)/1_synth.v
SYNTH_ODB ?= $(CHECK_RESULTS)/1_synth.odb
FLOORPLAN_ODB ?= $(CHECK_RESULTS)/2_1_floorplan.odb
PLACED_ODB ?= $(CHECK_RESULTS)/3_2_spares.odb
SIGNOFF_REPORT ?= build/signoff/rebinner/report.json
BENCH_LOG ?=

CHECK_OPENROAD := openroad -no_init -exit -threads $(CHECK_THREADS)
FAULT_DIR := $(CHECK_DIR)/faults
TARGET_FIGURES := $(if $(BENCH_LOG),BENCH_LOG=$(BENCH_LOG),REPORT=$(SIGNOFF_REPORT))

.PHONY: checks check-manufacturability check-clock-tree check-scan check-four-state check-targets
.PHONY: check-macro-rules fault-macro-rules
.PHONY: check-multiplier check-faults fault-manufacturability fault-clock-tree fault-scan fault-four-state
.PHONY: fault-targets fault-ir-share fault-multiplier fault-route-checks fault-bench-taps fault-outline fault-outline
.PHONY: fault-spare-scan fault-spare-netlist fault-spare-floorplan fault-spare-clusters fault-status-flag

checks: check-manufacturability check-clock-tree check-scan check-four-state check-multiplier check-macro-rules \
  check-targets

$(CHECK_DIR) $(FAULT_DIR):
	mkdir -p $@

check-manufacturability: | $(CHECK_DIR)
	set -o pipefail; ODB=$(FINAL_ODB) $(CHECK_OPENROAD) scripts/check_manufacturability.tcl 2>&1 \
	  | tee $(CHECK_DIR)/manufacturability.log

check-clock-tree: | $(CHECK_DIR)
	set -o pipefail; ODB=$(FINAL_ODB) SPEF=$(CLOCK_TREE_SPEF) SCRATCH=$(CHECK_DIR)/clock_tree \
	  $(CHECK_OPENROAD) scripts/check_clock_tree.tcl 2>&1 | tee $(CHECK_DIR)/clock_tree.log

check-scan: | $(CHECK_DIR)
	scripts/scan_shift_sim $(SCAN_NETLIST) --work $(CHECK_DIR)/scan_shift

# the kit's deck over each SRAM with the macro's own layout, which the sign-off command leaves out
check-macro-rules: | $(CHECK_DIR)
	set -o pipefail; python3 scripts/check_macro_rules.py $(FINAL_GDS) --work $(CHECK_DIR)/macro_rules \
	  --threads $(CHECK_THREADS) 2>&1 | tee $(CHECK_DIR)/macro_rules.log

check-four-state: | $(CHECK_DIR)
	scripts/four_state_sim --work $(CHECK_DIR)/four_state_rtl
	scripts/four_state_sim --netlist $(SYNTH_NETLIST) --work $(CHECK_DIR)/four_state_netlist

# every shape of the lanes' carry-save multiplier against the product, on corner and random operands
check-multiplier: | $(CHECK_DIR)
	mkdir -p $(CHECK_DIR)/multiplier
	iverilog -g2012 -o $(CHECK_DIR)/multiplier/sim tb/carry_save_multiplier_tb.sv rtl/carry_save_multiplier.sv
	set -o pipefail; vvp -n $(CHECK_DIR)/multiplier/sim | tee $(CHECK_DIR)/multiplier/sim.log
	grep -q '^PASS multiplier' $(CHECK_DIR)/multiplier/sim.log

check-targets: | $(CHECK_DIR)
	set -o pipefail; SYNTH_ODB=$(SYNTH_ODB) FLOORPLAN_ODB=$(FLOORPLAN_ODB) $(TARGET_FIGURES) \
	  $(CHECK_OPENROAD) scripts/check_targets.tcl 2>&1 | tee $(CHECK_DIR)/targets.log

# fault demonstrations
# each one plants a fault in a copy and passes only when its check fails on it for that reason.
# where the good database already fails, the planted fault must still worsen its own figure.
check-faults: fault-manufacturability fault-clock-tree fault-scan fault-four-state fault-targets fault-ir-share \
  fault-multiplier fault-status-flag fault-route-checks fault-bench-taps fault-outline fault-spare-scan \
  fault-spare-netlist fault-spare-floorplan fault-spare-clusters fault-macro-rules

# every rule must count more offenders on the damaged database than on the good one
fault-manufacturability: | $(FAULT_DIR)
	set -o pipefail; ODB=$(FINAL_ODB) BAD_ODB=$(FAULT_DIR)/manufacturability.odb CLOCK_PORT=clk \
	  $(CHECK_OPENROAD) tests/cases/damage_manufacturability.tcl 2>&1 | grep '^damage:'
	ODB=$(FINAL_ODB) $(CHECK_OPENROAD) scripts/check_manufacturability.tcl \
	  > $(FAULT_DIR)/manufacturability_good.log 2>&1 || true
	! ODB=$(FAULT_DIR)/manufacturability.odb $(CHECK_OPENROAD) scripts/check_manufacturability.tcl \
	  > $(FAULT_DIR)/manufacturability_bad.log 2>&1
	grep '^offenders:' $(FAULT_DIR)/manufacturability_good.log $(FAULT_DIR)/manufacturability_bad.log
	awk '/^offenders:/ { for (i = 3; i <= NF; i += 2) if (FNR == NR) { known = 1; good[i] = $$i } \
	  else { seen = 1; if ($$i <= good[i]) { print "no new " $$(i - 1) " offender"; missed = 1 } } } \
	  END { exit missed || !seen || !known }' $(FAULT_DIR)/manufacturability_good.log $(FAULT_DIR)/manufacturability_bad.log
	@echo "PASS fault manufacturability: each planted fault is counted"

# the damaged database keeps the good one's parasitics, since a swapped cell no longer matches
# its routed pins and extraction would leave those nets bare
FAULT_SPEF = $(or $(CLOCK_TREE_SPEF),$(FAULT_DIR)/clock_tree_good/clock_tree_max.spef)
fault-clock-tree: | $(FAULT_DIR)
	set -o pipefail; ODB=$(FINAL_ODB) BAD_ODB=$(FAULT_DIR)/clock_tree.odb \
	  $(CHECK_OPENROAD) tests/cases/damage_clock_tree.tcl 2>&1 | grep '^damage:'
	ODB=$(FINAL_ODB) SPEF=$(CLOCK_TREE_SPEF) SCRATCH=$(FAULT_DIR)/clock_tree_good \
	  $(CHECK_OPENROAD) scripts/check_clock_tree.tcl > $(FAULT_DIR)/clock_tree_good.log 2>&1 || true
	! ODB=$(FAULT_DIR)/clock_tree.odb SPEF=$(FAULT_SPEF) \
	  $(CHECK_OPENROAD) scripts/check_clock_tree.tcl > $(FAULT_DIR)/clock_tree.log 2>&1
	grep -h '^insertion delay' $(FAULT_DIR)/clock_tree_good.log $(FAULT_DIR)/clock_tree.log
	grep -q '^FAIL skew' $(FAULT_DIR)/clock_tree.log
	awk '/^insertion delay/ { skew[++runs] = $$8 } END { exit runs != 2 || skew[2] <= skew[1] + 0.05 }' \
	  $(FAULT_DIR)/clock_tree_good.log $(FAULT_DIR)/clock_tree.log
	@echo "PASS fault clock tree: a delay cell in one clk leaf fails the skew limit"

fault-scan: | $(FAULT_DIR)
	python3 tests/cases/break_scan_chain.py $(SCAN_NETLIST) $(FAULT_DIR)/scan_enable.v --pin SCE
	! scripts/scan_shift_sim $(FAULT_DIR)/scan_enable.v --work $(FAULT_DIR)/scan_enable \
	  > $(FAULT_DIR)/scan_enable.log 2>&1
	grep -E '^chain 3: .* wrong' $(FAULT_DIR)/scan_enable.log
	python3 tests/cases/break_scan_chain.py $(SCAN_NETLIST) $(FAULT_DIR)/scan_data.v --pin SCD
	! scripts/scan_shift_sim $(FAULT_DIR)/scan_data.v --work $(FAULT_DIR)/scan_data \
	  > $(FAULT_DIR)/scan_data.log 2>&1
	grep -E '^FAIL scan shift: chain 3 has 0 successors' $(FAULT_DIR)/scan_data.log
	@echo "PASS fault scan: chain 3 fails with a scan enable tied low and with its scan data cut"

# spare flip-flops
# one spare flip-flop takes a clk leaf and drives an input of a spare gate, but joins no chain. Each
# chain check must then count it as a register off every chain.
SPARE_FLOP = spare_00_flop_0
fault-spare-scan: | $(FAULT_DIR)
	python3 tests/cases/use_spare_flop.py $(SCAN_NETLIST) $(FAULT_DIR)/spare_flop.v --flop $(SPARE_FLOP)
	! scripts/scan_shift_sim $(FAULT_DIR)/spare_flop.v --work $(FAULT_DIR)/spare_flop \
	  > $(FAULT_DIR)/spare_flop.log 2>&1
	grep '^unused spare flip-flops left out' $(FAULT_DIR)/spare_flop.log
	grep '^FAIL scan shift: flip-flops off every chain, such as $(SPARE_FLOP)$$' $(FAULT_DIR)/spare_flop.log
	@echo "PASS fault spare scan: a clocked and loaded spare flip-flop on no chain fails the scan shift check"

fault-spare-netlist: | $(FAULT_DIR)
	mkdir -p $(FAULT_DIR)/spare_netlist
	set -o pipefail; ODB=$(FINAL_ODB) BAD_ODB=$(FAULT_DIR)/spare_netlist/6_final.odb SPARE_FLOP=$(SPARE_FLOP) \
	  $(CHECK_OPENROAD) tests/cases/use_spare_flop.tcl 2>&1 | grep '^damage:'
	! RESULTS_DIR=$(FAULT_DIR)/spare_netlist HANDOFF_DIR=$(FAULT_DIR)/spare_netlist \
	  $(CHECK_OPENROAD) flow/handoff/netlist.tcl > $(FAULT_DIR)/spare_netlist.log 2>&1
	grep '^unused spare flip-flops left out' $(FAULT_DIR)/spare_netlist.log
	grep 'flip-flops on no chain: 1, such as $(SPARE_FLOP)$$' $(FAULT_DIR)/spare_netlist.log
	@echo "PASS fault spare netlist: a clocked and loaded spare flip-flop on no chain fails the hand-off netlist"

fault-spare-floorplan: | $(FAULT_DIR)
	set -o pipefail; ODB=$(PLACED_ODB) BAD_ODB=$(FAULT_DIR)/spare_floorplan.odb SPARE_FLOP=$(SPARE_FLOP) \
	  $(CHECK_OPENROAD) tests/cases/use_spare_flop.tcl 2>&1 | grep '^damage:'
	! SYNTH_DB=$(SYNTH_ODB) FLOORPLAN_DB=$(FLOORPLAN_ODB) PLACED_DB=$(FAULT_DIR)/spare_floorplan.odb \
	  $(CHECK_OPENROAD) scripts/check_floorplan.tcl > $(FAULT_DIR)/spare_floorplan.log 2>&1
	grep '^FAIL scan chains .*off every chain besides them: 1 $(SPARE_FLOP)$$' $(FAULT_DIR)/spare_floorplan.log
	@echo "PASS fault spare floorplan: a clocked and loaded spare flip-flop on no chain fails the floorplan check"

# the floorplan check's spare items on one cluster removed, one cell removed, one gate released
# from dont_touch and one cell unplaced
fault-spare-clusters: | $(FAULT_DIR)
	set -o pipefail; ODB=$(PLACED_ODB) BAD_ODB=$(FAULT_DIR)/spare_clusters.odb \
	  $(CHECK_OPENROAD) tests/cases/damage_spares.tcl 2>&1 | grep '^damage:'
	! SYNTH_DB=$(SYNTH_ODB) FLOORPLAN_DB=$(FLOORPLAN_ODB) PLACED_DB=$(FAULT_DIR)/spare_clusters.odb \
	  $(CHECK_OPENROAD) scripts/check_floorplan.tcl > $(FAULT_DIR)/spare_clusters.log 2>&1
	grep '^FAIL spare clusters .*clusters not numbered 00 to .*spare_00 xor2 2 of 3' $(FAULT_DIR)/spare_clusters.log
	grep '^FAIL spare cells .* 1 unplaced, 1 gates or ties not dont_touch spare_02_inv_0, spare_01_nand2_0$$' \
	  $(FAULT_DIR)/spare_clusters.log
	grep -E '^FAIL spare reach .*beyond 150 um: [1-9]' $(FAULT_DIR)/spare_clusters.log
	@echo "PASS fault spare clusters: a missing cluster and cell, a free gate and an unplaced cell each fail"

fault-four-state: | $(FAULT_DIR)
	! scripts/four_state_sim --patch tests/cases/four_state_unreset.patch --work $(FAULT_DIR)/four_state \
	  > $(FAULT_DIR)/four_state.log 2>&1
	grep -m 3 -E '^(patched|X at .* ring_out x)' $(FAULT_DIR)/four_state.log
	grep -q 'samples with an unknown control output' $(FAULT_DIR)/four_state.log
	@echo "PASS fault four-state: ring_out is unknown once its register loses the reset"

# the build's L = 13 + TAPS, and a bench log one cycle past it
BUILD_LATENCY = $(shell python3 -c 'import json; print(13 + json.load(open("design.json"))["defines"]["REBINNER_TAPS"])')
FAULT_LATENCY = $(shell echo $$(( $(BUILD_LATENCY) + 1 )))
fault-targets: | $(FAULT_DIR)
	test -n "$(FAULT_LATENCY)"
	printf 'FIGURE tile_cycles 2048\nFIGURE latency_cycles %s\nBENCH PASS\n' $(FAULT_LATENCY) \
	  > $(FAULT_DIR)/latency_$(FAULT_LATENCY).log
	! SYNTH_ODB=$(SYNTH_ODB) FLOORPLAN_ODB=$(FLOORPLAN_ODB) BENCH_LOG=$(FAULT_DIR)/latency_$(FAULT_LATENCY).log \
	  $(CHECK_OPENROAD) scripts/check_targets.tcl > $(FAULT_DIR)/targets.log 2>&1
	grep "^FAIL latency: L = $(FAULT_LATENCY) cycles" $(FAULT_DIR)/targets.log
	@echo "PASS fault targets: a latency of $(FAULT_LATENCY) cycles fails"

# a floorplan one site wider than the outline of the synthesized netlist
fault-outline: | $(FAULT_DIR)
	test -n "$(BUILD_LATENCY)"
	printf 'FIGURE tile_cycles 2048\nFIGURE latency_cycles %s\nBENCH PASS\n' $(BUILD_LATENCY) > $(FAULT_DIR)/latency_good.log
	set -o pipefail; FLOORPLAN_ODB=$(FLOORPLAN_ODB) BAD_ODB=$(FAULT_DIR)/outline.odb \
	  $(CHECK_OPENROAD) tests/cases/widen_die.tcl 2>&1 | grep '^damage:'
	! SYNTH_ODB=$(SYNTH_ODB) FLOORPLAN_ODB=$(FAULT_DIR)/outline.odb BENCH_LOG=$(FAULT_DIR)/latency_good.log \
	  $(CHECK_OPENROAD) scripts/check_targets.tcl > $(FAULT_DIR)/outline.log 2>&1
	grep '^FAIL derived_outline' $(FAULT_DIR)/outline.log
	@echo "PASS fault outline: a die one site wider than the derived outline fails"

fault-ir-share: | $(FAULT_DIR)
	! SYNTH_ODB=$(SYNTH_ODB) FLOORPLAN_ODB=$(FLOORPLAN_ODB) REPORT=tests/cases/ir_drop_0p8.json \
	  $(CHECK_OPENROAD) scripts/check_targets.tcl > $(FAULT_DIR)/ir_share.log 2>&1
	grep '^FAIL ir_share' $(FAULT_DIR)/ir_share.log
	@echo "PASS fault ir share: a drop of 0.8% fails"

fault-multiplier: | $(FAULT_DIR)
	rm -rf $(FAULT_DIR)/multiplier
	mkdir -p $(FAULT_DIR)/multiplier/rtl
	cp rtl/carry_save_multiplier.sv $(FAULT_DIR)/multiplier/rtl/
	patch -d $(FAULT_DIR)/multiplier -p1 < tests/cases/multiplier_carry_bit.patch
	iverilog -g2012 -o $(FAULT_DIR)/multiplier/sim tb/carry_save_multiplier_tb.sv $(FAULT_DIR)/multiplier/rtl/carry_save_multiplier.sv
	! vvp -n $(FAULT_DIR)/multiplier/sim > $(FAULT_DIR)/multiplier/sim.log
	grep '^FAIL multiplier' $(FAULT_DIR)/multiplier/sim.log
	@echo "PASS fault multiplier: bit 0 of one carry word's a & b inverted fails"

# release 3.1's status flag, read_active alone, on the status_end run
STATUS_FLAG_DIR = $(FAULT_DIR)/status_flag
fault-status-flag: | $(FAULT_DIR)
	rm -rf $(STATUS_FLAG_DIR)
	mkdir -p $(STATUS_FLAG_DIR)
	cp -r rtl $(STATUS_FLAG_DIR)/
	patch -d $(STATUS_FLAG_DIR) -p1 < tests/cases/status_flag_unmended.patch
	$(MAKE) --no-print-directory $(STATUS_FLAG_DIR)/taps_$(BENCH_BUILD_TAPS)/obj/bench BENCH_DIR=$(STATUS_FLAG_DIR) \
	  BENCH_RTL="$(addprefix $(STATUS_FLAG_DIR)/,$(BENCH_RTL))"
	# the bench exits 0 after BENCH FAIL, so its log decides
	$(STATUS_FLAG_DIR)/taps_$(BENCH_BUILD_TAPS)/obj/bench +verilator+seed+1 +test=status_end \
	  +ring_period_ns=$(BENCH_PERIOD_NS) +period_ns=$(BENCH_PERIOD_NS) > $(STATUS_FLAG_DIR)/status_end.log 2>&1 || true
	grep '^BENCH FAIL' $(STATUS_FLAG_DIR)/status_end.log
	grep -E '^ERROR .*status_end read [0-9]+: STATUS\[11\] 0 with out_valid high' $(STATUS_FLAG_DIR)/status_end.log
	@echo "PASS fault status flag: STATUS[11] of read_active alone reads 0 at a tile's last output beat"

# the ECO's wiring checks pass on the final database and stop on it once one net has lost its wires
fault-route-checks: | $(FAULT_DIR)
	set -o pipefail; ODB=$(FINAL_ODB) $(CHECK_OPENROAD) tests/cases/unroute_net.tcl 2>&1 \
	  | tee $(FAULT_DIR)/route_checks.log
	grep -q '^check_routed on the good database: pass' $(FAULT_DIR)/route_checks.log
	grep -q '^check_routed on the damaged database: fail (the damaged database left nets without wires' \
	  $(FAULT_DIR)/route_checks.log
	grep -q '^check_trunk_wiring on the damaged database: fail (the damaged database took the wiring' \
	  $(FAULT_DIR)/route_checks.log
	@echo "PASS fault route checks: a net without its wires stops both checks"

# the short model run at the first of the other tap counts, with one expected beat zeroed
FAULT_BENCH_TAPS = $(firstword $(BENCH_OTHER_TAPS))
fault-bench-taps: | $(FAULT_DIR)
	test -n "$(FAULT_BENCH_TAPS)"
	rm -rf $(FAULT_DIR)/bench_taps
	mkdir -p $(FAULT_DIR)/bench_taps/root/tests
	cp -r tests/cases $(FAULT_DIR)/bench_taps/root/tests/
	sed -i '2s/.*/00000000/' $(FAULT_DIR)/bench_taps/root/tests/cases/model_case/taps_$(FAULT_BENCH_TAPS)/expected.hex
	! $(MAKE) --no-print-directory bench-taps-$(FAULT_BENCH_TAPS) BENCH_RUNS=model BENCH_DIR=$(FAULT_DIR)/bench_taps \
	  BENCH_ROOT=$(abspath $(FAULT_DIR))/bench_taps/root > $(FAULT_DIR)/bench_taps.log 2>&1
	grep -E '^FAIL TAPS $(FAULT_BENCH_TAPS) test=model' $(FAULT_DIR)/bench_taps.log
	grep -q '1 beats differ from expected.hex' $(FAULT_DIR)/bench_taps.log
	@echo "PASS fault bench taps: one wrong expected beat fails the model run at $(FAULT_BENCH_TAPS) taps"

# one via3 cut planted 0.08 um off a via3 of the first SRAM, as the grid's vias on the SRAM supply
# pins once were
fault-macro-rules: | $(FAULT_DIR)
	set -o pipefail; python3 tests/cases/plant_macro_via.py $(FINAL_GDS) $(FAULT_DIR)/macro_via.gds | grep '^damage:'
	! python3 scripts/check_macro_rules.py $(FAULT_DIR)/macro_via.gds --work $(FAULT_DIR)/macro_rules \
	  --threads $(CHECK_THREADS) > $(FAULT_DIR)/macro_rules.log 2>&1
	grep -E '^rule via3.1: [0-9]+ markers' $(FAULT_DIR)/macro_rules.log
	grep '^FAIL macro rules' $(FAULT_DIR)/macro_rules.log
	@echo "PASS fault macro rules: a via3 cut off the pitch of an SRAM's own via3 fails"
