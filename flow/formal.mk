# Mutant proofs

FORMAL_DIR := build/formal
FORMAL_PROOFS := mxu_idle mxu_rerun
FORMAL_CASES := mxu_idle_early_pop:idle_claim mxu_rerun_free_slot:rerun_claim

# Prove the claims behind the top's mutants 23 and 108, then reach the
# covers that show the slice doing the work the claims are about. A run
# passes only when sby reports PASS; a failed, undecided or timed-out proof
# fails.
.PHONY: mutant-proofs
mutant-proofs: formal-tools
	@failed=""; \
	for proof in $(FORMAL_PROOFS); do \
	  echo "mutant-proofs: $$proof: proving by k-induction"; \
	  start=$$(date +%s); \
	  status=0; \
	  (cd tests/formal && sby -f -d $(CURDIR)/$(FORMAL_DIR)/$$proof $$proof.sby) > $(FORMAL_DIR)/$$proof.log 2>&1 || status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  grep -E 'summary: (engine|successful|  failed)' $(FORMAL_DIR)/$$proof.log | sed 's/^.*summary: /  /'; \
	  if [ $$status -eq 0 ] && grep -q 'DONE (PASS, rc=0)' $(FORMAL_DIR)/$$proof.log; then \
	    echo "mutant-proofs: $$proof: PASS after $$seconds s"; \
	  else \
	    echo "mutant-proofs: $$proof: FAIL, sby exit $$status after $$seconds s (see $(FORMAL_DIR)/$$proof.log)"; \
	    failed="$$failed $$proof"; \
	  fi; \
	done; \
	echo "mutant-proofs: mxu_control_cover: reaching a rerun beside a computing result and a full drain"; \
	status=0; \
	(cd tests/formal && sby -f -d $(CURDIR)/$(FORMAL_DIR)/mxu_control_cover mxu_control_cover.sby) \
	  > $(FORMAL_DIR)/mxu_control_cover.log 2>&1 || status=$$?; \
	grep -E 'summary:   reached' $(FORMAL_DIR)/mxu_control_cover.log | sed 's/^.*summary: /  /'; \
	if [ $$status -eq 0 ] && grep -q 'DONE (PASS, rc=0)' $(FORMAL_DIR)/mxu_control_cover.log; then \
	  echo "mutant-proofs: mxu_control_cover: PASS, every cover reached"; \
	else \
	  echo "mutant-proofs: mxu_control_cover: FAIL, sby exit $$status (see $(FORMAL_DIR)/mxu_control_cover.log)"; \
	  failed="$$failed mxu_control_cover"; \
	fi; \
	if [ -n "$$failed" ]; then echo "mutant-proofs: not passed:$$failed"; exit 1; fi; \
	echo "mutant-proofs: both claims proved and every cover reached"

# Run each claim on a mutant copy of one slice file, where it must fail
# with a counterexample from reset.
.PHONY: mutant-proofs-cases
mutant-proofs-cases: formal-tools
	@tclsh tests/cases/formal/gen_mutants.tcl rtl $(FORMAL_DIR)/cases
	@failed=""; \
	for item in $(FORMAL_CASES); do \
	  case_name=$${item%%:*}; \
	  claim=$${item##*:}; \
	  echo "mutant-proofs-cases: $$case_name: searching for a counterexample to $$claim"; \
	  status=0; \
	  (cd tests/cases/formal && sby -f -d $(CURDIR)/$(FORMAL_DIR)/cases/$$case_name $$case_name.sby) \
	    > $(FORMAL_DIR)/cases/$$case_name.log 2>&1 || status=$$?; \
	  grep -E 'summary:   failed' $(FORMAL_DIR)/cases/$$case_name.log | sed 's/^.*summary: /  /'; \
	  if [ $$status -eq 2 ] && grep -q "failed assertion mxu_control_props.$$claim " $(FORMAL_DIR)/cases/$$case_name.log; then \
	    echo "mutant-proofs-cases: $$case_name: PASS, $$claim failed as expected"; \
	  else \
	    echo "mutant-proofs-cases: $$case_name: FAIL, expected $$claim to fail, got sby exit $$status (see $(FORMAL_DIR)/cases/$$case_name.log)"; \
	    failed="$$failed $$case_name"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then exit 1; fi; \
	echo "mutant-proofs-cases: every claim failed on its mutant"

# Check for the solver tools.
.PHONY: formal-tools
formal-tools:
	@for tool in sby yosys yosys-smtbmc yices-smt2 tclsh; do \
	  command -v $$tool > /dev/null || { echo "mutant-proofs: $$tool is not installed"; exit 1; }; \
	done
	@mkdir -p $(FORMAL_DIR)/cases
