# MUTANT PROOFS
# Each proof must end PROVED, and each bad case REFUTED; an undecided or
# crashed run fails the target. They run side by side under make -j.
PROOF_DIR := build/proofs
PROOF_SCRIPT := tests/mutants/proofs/prove.py
PROOF_JOBS ?= 8
MUTANT_PROOFS := command-solve array results issue-idle issue-solver issue-row issue-error issue-other gate core \
	solver solver-rows solver-held command-estimate command-filter idle-drain idle-reset idle-step
MUTANT_PROOFS_BAD := command-bad array-bad results-bad issue-false gate-bad core-bad solver-bad solver-rows-bad \
	solver-held-bad idle-drain-bad idle-reset-bad idle-false

.PHONY: mutant-proofs mutant-proofs-bad ci-proofs $(MUTANT_PROOFS:%=proof-%) $(MUTANT_PROOFS_BAD:%=proof-%)

mutant-proofs:
	$(MAKE) --no-print-directory -j $(PROOF_JOBS) $(MUTANT_PROOFS:%=proof-%)

mutant-proofs-bad:
	$(MAKE) --no-print-directory -j $(PROOF_JOBS) $(MUTANT_PROOFS_BAD:%=proof-%)

# Thirty solver runs at once outgrew the machine's memory once other work
# ran beside them, so CI runs twelve at a time.
ci-proofs:
	$(MAKE) --no-print-directory -j 12 $(MUTANT_PROOFS:%=proof-%) $(MUTANT_PROOFS_BAD:%=proof-%)

$(MUTANT_PROOFS:%=proof-%): proof-%:
	python3 $(PROOF_SCRIPT) $* --out $(PROOF_DIR)/$* --expect PROVED

$(MUTANT_PROOFS_BAD:%=proof-%): proof-%:
	python3 $(PROOF_SCRIPT) $* --out $(PROOF_DIR)/$* --expect REFUTED
