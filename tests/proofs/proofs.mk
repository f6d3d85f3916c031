PROOF_DIR = build/proofs
PROOFS = router_closed walk_halt core_refill_mirror

.PHONY: proofs $(addprefix proof-,$(PROOFS))

# Mutant 96 of the top (refill.sv, data_here of bank 1 in a primary copy without its valid and
# walk terms) is equivalent by three unbounded proofs that compose: router_closed shows that the
# router sends a channel no request within two cycles of its fault_recovery, walk_halt that on
# this condition a copy is halted, takes no request and starts no walk while it walks and in the
# clear after it, and core_refill_mirror that on those three conditions a primary core with the
# mutant refill beside its own hands on the same values wherever the core uses them. A proof
# passes only on PASS, so an undecided one fails its target.
proofs: $(addprefix proof-,$(PROOFS))

$(PROOF_DIR)/refill_mirror/gate: tests/proofs/mutant_copy.py $(wildcard rtl/*.sv)
	python3 tests/proofs/mutant_copy.py refill_mirror $(PROOF_DIR)/refill_mirror

$(addprefix proof-,$(PROOFS)): proof-%: $(PROOF_DIR)/refill_mirror/gate
	@mkdir -p $(PROOF_DIR)/$*
	sby -f -d $(PROOF_DIR)/$*/run tests/proofs/$*.sby > $(PROOF_DIR)/$*/sby.log 2>&1; \
	  tail -n 4 $(PROOF_DIR)/$*/sby.log; grep -q "DONE (PASS" $(PROOF_DIR)/$*/sby.log
