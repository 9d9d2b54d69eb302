# verification, ci and sign-off
# Included by the Makefile after the flow stages. signoff writes under build/signoff/NAME unless a
# run is given its own folder, and it empties that folder first.
SIGNOFF_CONFIG := signoff/rebinner.toml
SIGNOFF_DIR := build/signoff

.PHONY: model bench mutants early ci signoff

model: model-check
	python3 model/rebinner_model.py selftest

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_DIR)/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/function

early: $(RESULTS_DIR)/3_2_spares.odb
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS_DIR)/3_2_spares.odb --out $(SIGNOFF_DIR)/early

ci: model mutants bench-taps check-multiplier ci-place early

# the whole sign-off: the command on the final database in both modes, its figures recorded in
# runs/signoff.csv, and beside it the project's own checks and their fault demonstrations, which
# read the flow's own slow-corner extraction. The targets check reads the command's report, so it
# runs last. Every part runs whatever the verdict of another, and the target fails if any fails.
.PHONY: signoff-command own-checks
signoff: gds
	status=0; \
	$(MAKE) -k -j 2 signoff-command own-checks CLOCK_TREE_SPEF=$(RESULTS_DIR)/6_final_slow.spef || status=1; \
	$(MAKE) check-targets || status=1; \
	exit $$status

signoff-command:
	signoff run $(SIGNOFF_CONFIG) --record --out $(SIGNOFF_DIR)/rebinner

own-checks:
	$(MAKE) -k check-manufacturability check-clock-tree check-scan check-four-state check-multiplier \
	  check-macro-rules bench-taps check-faults
