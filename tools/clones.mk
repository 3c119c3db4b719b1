# Proof that the clone stage keeps the function, and a copy with a wrong data input that it must fail
CLONE_PROOF_RUN = tools/eqcheck_clones.sh
CLONE_PROOF_WORK = $(FLOW_BUILD)/clone-proof

.PHONY: clone-proof clone-proof-fails
clone-proof: $(CLONE_DB)
	@$(CLONE_PROOF_RUN) $(FLOW_BUILD)/8_place_detail.v $(FLOW_BUILD)/9_clone.v $(CLONE_PROOF_WORK)

clone-proof-fails: $(CLONE_DB)
	@python3 -B tests/cases/bad_clone.py $(FLOW_BUILD)/9_clone.v $(CLONE_PROOF_WORK)-fault.v
	@status=0; $(CLONE_PROOF_RUN) $(FLOW_BUILD)/8_place_detail.v $(CLONE_PROOF_WORK)-fault.v $(CLONE_PROOF_WORK)-fault \
	    > $(CLONE_PROOF_WORK)-fault.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ]; then echo "clone proof: fails on a copy with a wrong data input, as it must"; \
	else tail -5 $(CLONE_PROOF_WORK)-fault.log; echo "clone proof: the wrong copy was not caught ($$status)"; exit 1; fi
