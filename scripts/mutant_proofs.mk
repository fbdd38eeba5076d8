# ==========================================================================
# mutant_proofs.mk : formal proofs behind the tile's mutant survivors
# ==========================================================================

.PHONY: mutant-proofs mutant-proofs-bad

MUTANT_PROOFS := $(BUILD)/mutant_proofs

# The proof files name their sources from tests/cases, so sby runs there.
MUTANT_RUN    = cd tests/cases && sby -f -d $(CURDIR)/$$folder

# case and the assertion that its bad task must fail
MUTANT_CASES  := intake:held_taken slot:last_slot_active \
                 leaf:taken_read_enabled chain:state_equal

# ================================================================ proofs
# Every case runs before the verdict. Only the status PASS passes, so a
# failed or undecided induction, a time-out and an error all fail.
mutant-proofs:
	@mkdir -p $(MUTANT_PROOFS)
	@failed=0; \
	for entry in $(MUTANT_CASES); do \
	    case=$${entry%%:*}; \
	    folder=$(MUTANT_PROOFS)/$${case}_proof; \
	    ( $(MUTANT_RUN) $${case}_proof.sby proof ) > $$folder.log 2>&1; \
	    status=$$(cut -d' ' -f1 $$folder/status 2>/dev/null); \
	    seconds=$$(cut -d' ' -f3 $$folder/status 2>/dev/null); \
	    echo "mutant proof $$case: $${status:-ERROR} ($${seconds:-?} s)"; \
	    [ "$$status" = PASS ] || { grep -h "summary:" $$folder.log; failed=1; }; \
	done; \
	exit $$failed

# ============================================================ bad inputs
# Each bad task widens the inputs or the claim past what holds, and must
# fail on its own assertion with a trace.
mutant-proofs-bad:
	@mkdir -p $(MUTANT_PROOFS)
	@failed=0; \
	for entry in $(MUTANT_CASES); do \
	    case=$${entry%%:*}; \
	    assertion=$${entry#*:}; \
	    folder=$(MUTANT_PROOFS)/$${case}_bad; \
	    ( $(MUTANT_RUN) $${case}_proof.sby bad ) > $$folder.log 2>&1; \
	    status=$$(cut -d' ' -f1 $$folder/status 2>/dev/null); \
	    if [ "$$status" = FAIL ] && grep -q "failed assertion .*\.$$assertion " $$folder.log; then \
	        echo "mutant proof $$case: failed on $$assertion, as it must"; \
	    else \
	        echo "mutant proof $$case: $${status:-ERROR} on the bad task, wanted FAIL on $$assertion"; \
	        failed=1; \
	    fi; \
	done; \
	exit $$failed
