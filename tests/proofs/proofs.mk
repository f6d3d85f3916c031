PROOF_DIR = build/proofs
PROOFS = router_closed walk_halt core_refill_mirror \
  shadow_reset_interface shadow_reset_retire shadow_reset_reads shadow_reset_core

.PHONY: proofs $(addprefix proof-,$(PROOFS))

# Mutant 96 of the top (refill.sv, data_here of bank 1 in a primary copy without its valid and
# walk terms) is equivalent by three unbounded proofs that compose: router_closed shows that the
# router sends a channel no request within two cycles of its fault_recovery, walk_halt that on
# this condition a copy is halted, takes no request and starts no walk while it walks and in the
# clear after it, and core_refill_mirror that on those three conditions a primary core with the
# mutant refill beside its own hands on the same values wherever the core uses them. A proof
# passes only on PASS, so an undecided one fails its target.
#
# Mutant 17 of the partition (sync_cell.sv, the release stage of the shadow's reset synchronizer
# without its reset) rests on four unbounded proofs, whose composition is argued in the runs
# record and not checked by a tool. shadow_reset_interface shows on the mutant partition that a
# retire reaching the shadow is its own credit three cycles earlier with no flush or shadow reset
# since, that a flush follows a cycle of halt and that the walk and its clear run under halt.
# shadow_reset_retire shows that on this interface the shadow never retires a word of an empty bank
# in its write pointer's first lap after a reset, and shadow_reset_reads that it then reads only
# words written since the reset. shadow_reset_core shows that two shadow cores from the same reset
# state give the same outputs and drive their SRAMs alike, whatever their flops without a reset
# hold, as long as the words they read are alike. Resets are taken per cycle (async2sync), which
# the specification's minimum reset of 4 cycles with the clock running allows.
proofs: $(addprefix proof-,$(PROOFS))

$(PROOF_DIR)/refill_mirror/gate: tests/proofs/mutant_copy.py $(wildcard rtl/*.sv)
	python3 tests/proofs/mutant_copy.py refill_mirror $(PROOF_DIR)/refill_mirror

$(PROOF_DIR)/shadow_reset_copy/gate: tests/proofs/mutant_copy.py $(wildcard rtl/*.sv)
	python3 tests/proofs/mutant_copy.py shadow_reset $(PROOF_DIR)/shadow_reset_copy

proof-shadow_reset_interface: $(PROOF_DIR)/shadow_reset_copy/gate

$(addprefix proof-,$(PROOFS)): proof-%: $(PROOF_DIR)/refill_mirror/gate
	@mkdir -p $(PROOF_DIR)/$*
	sby -f -d $(PROOF_DIR)/$*/run tests/proofs/$*.sby > $(PROOF_DIR)/$*/sby.log 2>&1; \
	  tail -n 4 $(PROOF_DIR)/$*/sby.log; grep -q "DONE (PASS" $(PROOF_DIR)/$*/sby.log

# The same proofs on the release 1.2 RTL, each as the task release12 of its SBY file. Release 1.2
# files each SRAM word with a parity bit, aligns the queues at a checked walk end and, after a
# port A difference, passes the primary's walk credits whatever their bank, so the mirror, the
# shadow core harnesses and the partition's interface property take those in.
PROOF_DIR_R12 = $(PROOF_DIR)/release12
RELEASE12_RTL = build/release12/rtl

.PHONY: proofs-r12 $(addprefix proof-r12-,$(PROOFS))

proofs-r12: $(addprefix proof-r12-,$(PROOFS))

$(PROOF_DIR_R12)/refill_mirror/gate: tests/proofs/mutant_copy.py release12-rtl
	python3 tests/proofs/mutant_copy.py refill_mirror $(PROOF_DIR_R12)/refill_mirror --rtl $(RELEASE12_RTL)

$(PROOF_DIR_R12)/shadow_reset_copy/gate: tests/proofs/mutant_copy.py release12-rtl
	python3 tests/proofs/mutant_copy.py shadow_reset $(PROOF_DIR_R12)/shadow_reset_copy --rtl $(RELEASE12_RTL)

proof-r12-shadow_reset_interface: $(PROOF_DIR_R12)/shadow_reset_copy/gate

$(addprefix proof-r12-,$(PROOFS)): proof-r12-%: $(PROOF_DIR_R12)/refill_mirror/gate
	@mkdir -p $(PROOF_DIR_R12)/$*
	sby -f -d $(PROOF_DIR_R12)/$*/run tests/proofs/$*.sby release12 > $(PROOF_DIR_R12)/$*/sby.log 2>&1; \
	  tail -n 4 $(PROOF_DIR_R12)/$*/sby.log; grep -q "DONE (PASS" $(PROOF_DIR_R12)/$*/sby.log
